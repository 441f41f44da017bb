# Standard-cell area in the SRAM pin channels of each lane tile, by unit, without filler cells

if {![info exists ::env(CHANNEL_ODB)] || ![file readable $::env(CHANNEL_ODB)]} {
  puts "FAIL channel-use: CHANNEL_ODB is not set or not readable"
  exit 1
}
read_db $::env(CHANNEL_ODB)
set block [ord::get_db_block]

# SRAM boxes by lane and pair
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]
      && [regexp {g_lane\\?\[([0-9]+)\\?\].*g_pair\\?\[([0-9]+)\\?\]} [$inst getName] -> lane pair]} {
    dict set srams $lane $pair [$inst getBBox]
  }
}
if {[dict size $srams] != 4} {
  puts "FAIL channel-use: found SRAMs of [dict size $srams] lanes, expected 4"
  exit 1
}

# Channels between pairs 0 and 1 and between pairs 2 and 3
set channels {}
foreach lane {0 1 2 3} {
  foreach {left right} {0 1 2 3} {
    set left_box [dict get $srams $lane $left]
    set right_box [dict get $srams $lane $right]
    lappend channels [list $lane "$left-$right" [$left_box xMax] [$right_box xMin] \
      [expr {min([$left_box yMin], [$right_box yMin])}] [expr {max([$left_box yMax], [$right_box yMax])}]]
  }
}

# Unit of a cell, from its instance name
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  foreach {pattern unit} {
    {\.u_write\.} "write stage"
    {\.u_sram\.} "SRAM wrapper"
    {\.g_run\[} "run heads"
    {\.u_tree_} "merge trees"
    {^g_link\[} "link units"
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  if {[regexp {^(hold|rebuffer|split|wire|input|output|place|clkbuf|clkload|max_cap|max_length|sram_clock)} $name]} {
    return "repair and clock buffers"
  }
  if {[regexp {^(TAP|PHY)} $name]} {
    return "taps"
  }
  return "other"
}

# Synthesis leaves combinational cells without a hierarchical name, so each takes the unit of
# the first named cell that it drives.
proc unit_of_cell {inst {depth 0}} {
  global cell_units
  set key [$inst getName]
  if {[info exists cell_units($key)]} {
    return $cell_units($key)
  }
  set unit [unit_of $key]
  if {$unit eq "other" && [regexp {^_[0-9]+_$} $key] && $depth < 8} {
    set cell_units($key) "other"
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          set unit [unit_of_cell [$load getInst] [expr {$depth + 1}]]
          if {$unit ne "other"} {
            break
          }
        }
      }
    }
  }
  set cell_units($key) $unit
  return $unit
}

set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set units {}
set totals [dict create]
set channel_area 0.0
foreach channel $channels {
  lassign $channel lane pairs x1 x2 y1 y2
  set channel_area [expr {$channel_area + ($x2 - $x1) * double($y2 - $y1) / $dbu2}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach channel $channels {
    lassign $channel lane pairs x1 x2 y1 y2
    if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
      set unit [unit_of_cell $inst]
      if {$unit ni $units} {
        lappend units $unit
      }
      dict set totals $unit [expr {[dict exists $totals $unit] ? [dict get $totals $unit] : 0.0}]
      dict set totals $unit [expr {[dict get $totals $unit] + [$master getWidth] * double([$master getHeight]) / $dbu2}]
      break
    }
  }
}

puts [format "channels: %d, %.1f um2 in all, %.1f um2 each" [llength $channels] $channel_area \
  [expr {$channel_area / [llength $channels]}]]
set used 0.0
foreach unit [lsort $units] {
  set area [dict get $totals $unit]
  set used [expr {$used + $area}]
  puts [format "  %-26s %8.1f um2  %5.1f%%" $unit $area [expr {100.0 * $area / $channel_area}]]
}
puts [format "  %-26s %8.1f um2  %5.1f%%" "all cells" $used [expr {100.0 * $used / $channel_area}]]
