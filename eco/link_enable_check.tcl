# Design rules of a route round, spliced into the patched block
# The router checks new wires against held special wiring only for shorts and plain spacing, so the
# round's wiring is read into the patched block, where every wire is a plain wire again, and the
# router's own rule check runs over each 35 um tile that a routed net crosses. The report lists every
# violation there, those of release 1.0 included; link_enable_free.py keeps the ones that touch the
# round's nets or new cells.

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
