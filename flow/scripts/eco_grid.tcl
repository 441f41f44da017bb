# Threshold-voltage swaps, hand route edits and denser M8 and M9 supply straps on the routed block
# The SRAMs draw most of the block's current, and the M8 straps between the M9 pins carried it with
# 4.3% of static drop. A second set of M8 and M9 straps halfway between the first halves both the
# distance to a pin and the current in each strap. M8 and M9 carry no signal, so no route changes.

read_db $::env(ECO_GRID_IN)
set block [ord::get_db_block]

# Swaps chosen by eco.tcl
set stream [open $::env(ECO_SWAPS)]
set swapped 0
foreach line [split [string trim [read $stream]] "\n"] {
  lassign $line name master_name
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr swapped
}
close $stream
puts "ECO swaps applied: $swapped"

# Hand route edits (flow/eco_route.txt, written as DEF by eco_route_patch.py): each listed net loses its
# wire and gets the edited one from the DEF; its connections stay.
set stream [open $::env(ECO_ROUTE_DEF)]
set patched {}
set listed ""
foreach line [split [read $stream] "\n"] {
  regexp {^NETS\s+([0-9]+)\s*;} $line -> listed
  if {[regexp {^\s*-\s+(\S+)\s*$} $line -> name]} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "ECO: no routed net $name"
    }
    odb::dbWire_destroy [$net getWire]
    lappend patched $net
  }
}
close $stream
if {$listed eq "" || $listed != [llength $patched]} {
  error "ECO: $::env(ECO_ROUTE_DEF) declares '$listed' nets and lists [llength $patched]"
}
if {$patched ne {}} {
  read_def -floorplan_initialize $::env(ECO_ROUTE_DEF)
}
foreach net $patched {
  if {[$net getWire] eq "NULL"} {
    error "ECO: [$net getName] has no wire after the route edit"
  }
}
puts "ECO route edits applied: [llength $patched] nets"

proc count_shapes {} {
  set counts [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
        dict incr counts $layer
      }
    }
  }
  return $counts
}
puts "ECO grid shapes before: [count_shapes]"

# New straps, each 10.8 um beside one of the first set, as special wires of the same net
set tech [ord::get_db_tech]
set shift [expr {round(10.8 * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set wire [lindex [$net getSWires] 0]
  set new_boxes {}
  foreach box [$wire getWires] {
    if {[$box isVia]} {
      continue
    }
    set layer [$box getTechLayer]
    switch [$layer getName] {
      M8 {
        set y1 [expr {[$box yMin] + $shift}]
        set y2 [expr {[$box yMax] + $shift}]
        if {$y2 < [$die yMax] - $shift / 4} {
          lappend new_boxes [list $layer [$box xMin] $y1 [$box xMax] $y2]
        }
      }
      M9 {
        set x1 [expr {[$box xMin] + $shift}]
        set x2 [expr {[$box xMax] + $shift}]
        if {$x2 < [$die xMax] - $shift / 4} {
          lappend new_boxes [list $layer $x1 [$box yMin] $x2 [$box yMax]]
        }
      }
    }
  }
  foreach new $new_boxes {
    odb::dbSBox_create $wire {*}$new STRIPE
  }
  puts "ECO grid: [llength $new_boxes] new M8 and M9 straps on $name"
}

# Vias from the new straps to M7 and to each other, as in the first grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top_straps -existing
add_pdn_connect -grid top_straps -layers {M7 M8}
add_pdn_connect -grid top_straps -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# The new M9 straps become supply pins like the first set, which pdngen does not add for an
# existing grid.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set port [lindex [$net getBTerms] 0]
  set pinned {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend pinned [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set added 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$shape in $pinned} {
        continue
      }
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin [$box getTechLayer] {*}$shape
      $pin setPlacementStatus FIRM
      lappend pinned $shape
      incr added
    }
  }
  puts "ECO grid: $added new M9 pins on $name"
}

puts "ECO grid shapes after: [count_shapes]"
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(ECO_GRID_OUT)
