# Design rules of the ECO route, spliced into the patched block
# The route stage holds most unchanged nets as special wiring, which the router checks for shorts and
# plain spacing only, so the routed wiring is read into the patched block, where every wire is a plain
# wire, and the router's own rule check runs over each 35 um tile that a routed net crosses. The report
# lists every violation there, those of release 1.0 included.
#
# The check over a whole tile also reports violations that are not there: cut into its own work boxes,
# it takes the cut ends of a wire for line ends (run 19: end-of-line and spacing markers on one net,
# beside a scan flop, that a check of a 2 um box around them does not find). So each violation that
# names a routed net or a new cell is checked again in its own box, 1 um larger on each side, and the
# second report (ECO_RECHECK_OUT) holds what that finds; link_enable_touch.py counts it.
#
# Environment: ECO_IN (patched block), ECO_NETS (routed nets), ECO_WIRES (their wiring), ECO_CELLS (new
# cells), ECO_CHECK_OUT, ECO_RECHECK_OUT.

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set stream [open $::env(ECO_NETS)]
set rerouted [split [string trim [read $stream]] "\n"]
close $stream
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO check: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
read_def -floorplan_initialize $::env(ECO_WIRES)

# Tiles crossed by the routed nets
set tile [expr {35 * $units}]
set die [$block getDieArea]
set tiles [dict create]
# A net's wire is taken to stay within 2 um of the box of its pins.
set margin [expr {2 * $units}]
foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "ECO check: $name has no wire"
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set x_low [expr {max(0, [tcl::mathfunc::min {*}$xs] - $margin) / $tile}]
  set x_high [expr {min([$die xMax] - 1, [tcl::mathfunc::max {*}$xs] + $margin) / $tile}]
  set y_low [expr {max(0, [tcl::mathfunc::min {*}$ys] - $margin) / $tile}]
  set y_high [expr {min([$die yMax] - 1, [tcl::mathfunc::max {*}$ys] + $margin) / $tile}]
  for {set x $x_low} {$x <= $x_high} {incr x} {
    for {set y $y_low} {$y <= $y_high} {incr y} {
      dict set tiles "$x $y" 1
    }
  }
}

set report $::env(ECO_CHECK_OUT)
set all [open $report w]
foreach key [lsort [dict keys $tiles]] {
  lassign $key x y
  set x1 [expr {$x * $tile}]
  set y1 [expr {$y * $tile}]
  set x2 [expr {min(($x + 1) * $tile, [$die xMax])}]
  set y2 [expr {min(($y + 1) * $tile, [$die yMax])}]
  drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $report.tile -marker_name eco_check
  set stream [open $report.tile]
  puts -nonewline $all [read $stream]
  close $stream
}
close $all
file delete $report.tile
puts "ECO check: [dict size $tiles] tiles checked"

# Each violation that touches the route, again in its own box
proc read_set {path} {
  set stream [open $path]
  set names [dict create]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      dict set names [lindex [split $line] 0] 1
    }
  }
  close $stream
  return $names
}
set routed_set [read_set $::env(ECO_NETS)]
set cell_set [read_set $::env(ECO_CELLS)]
set stream [open $report]
set lines [split [read $stream] "\n"]
close $stream
set boxes [dict create]
set touching 0
set entries 0
set sources ""
foreach line $lines {
  if {[string match "violation type:*" $line]} {
    incr entries
    set sources ""
  } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
  } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    set touches 0
    foreach item [split $sources] {
      if {[string match "net:*" $item] && [dict exists $routed_set [string range $item 4 end]]} {
        set touches 1
      }
      if {[string match "inst:*" $item] && [dict exists $cell_set [string range $item 5 end]]} {
        set touches 1
      }
    }
    if {$touches} {
      incr touching
      set box [list [expr {max(0, round(($x1 - 1) * $units))}] [expr {max(0, round(($y1 - 1) * $units))}] \
                   [expr {min([$die xMax], round(($x2 + 1) * $units))}] [expr {min([$die yMax], round(($y2 + 1) * $units))}]]
      dict set boxes $box 1
    }
  } elseif {[string trim $line] ne ""} {
    error "ECO check: unparsed line in $report: $line"
  }
}
set recheck $::env(ECO_RECHECK_OUT)
set all [open $recheck w]
foreach box [dict keys $boxes] {
  drt::check_drc -box $box -output_file $recheck.box -marker_name eco_recheck
  set stream [open $recheck.box]
  puts -nonewline $all [read $stream]
  close $stream
}
close $all
file delete $recheck.box
puts "ECO check: $entries violations in the tiles, $touching touch the route, [dict size $boxes] boxes checked again"
