# Threshold-voltage swaps chosen by flow/scripts/eco.tcl, applied to the spliced block of release 1.1
# Each line of ECO_SWAPS names a cell and its new master, a variant of the same layout; no wire moves.

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set stream [open $::env(ECO_SWAPS)]
set swapped 0
foreach line [split [string trim [read $stream]] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2} {
    error "ECO swaps: unparsed line '$line'"
  }
  lassign $line name master_name
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO swaps: cannot swap $name to $master_name"
  }
  set old [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $old "" old_base] != 1 || [regsub {_ASAP7_75t_(L|R|SL)$} $master_name "" new_base] != 1
      || $old_base ne $new_base} {
    error "ECO swaps: $name from $old to $master_name is not a threshold-voltage swap"
  }
  $inst swapMaster $master
  incr swapped
}
close $stream
puts "ECO swaps applied: $swapped"
write_db $::env(ECO_OUT)
