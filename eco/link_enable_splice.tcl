# Wiring of the changed nets spliced into the patched block, then fill in the gaps that the new cells left

source $::env(ECO_VARS)
read_db $::env(ECO_IN)
set block [ord::get_db_block]

set stream [open $::env(ECO_NETS)]
set changed [split [string trim [read $stream]] "\n"]
close $stream
# Nets that the route stage routed again besides the changed ones still have their old wires here.
set replaced 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO splice: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr replaced
  }
}
puts "ECO splice: $replaced held nets routed again"

read_def -floorplan_initialize $::env(ECO_WIRES)

set unrouted 0
foreach name $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    puts "ECO splice: $name has no wire"
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "ECO splice: $unrouted nets have no wire"
}
puts "ECO splice: [llength $changed] nets spliced"

# Fill, with its own prefix so that no name of release 1.0's fill is taken again
filler_placement -prefix LINK_ENABLE_FILL_ $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT)
