# Timing and slew repair on the routed block, by threshold-voltage swaps only
# The flow repairs against estimated parasitics, and the extracted ones leave a few paths and slews
# just over. The L, R and SL variants of a cell share one layout, so a swap needs no new routing and
# the extracted parasitics stay valid. A detailed route of the whole block with new cells in it
# needed more than the machine's 48 GB. The result is a list of swaps, 6_0_swaps.txt.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source [file join [file dirname [info script]] corner_report.tcl]
set eco_dir $::env(ECO_RESULTS)
file mkdir $eco_dir

# Extracted parasitics, as in the final report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/6_0_timing.spef
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_dir/6_0_timing.spef
  }
}
read_parasitics

# The committed constraints, read again on this database. The flow's 6_final.sdc holds the input and
# output delays' reference registers as they were chosen after the clock tree, on estimated
# parasitics; sign-off chooses them afresh on the extracted block, one corner a session. With the
# frozen choice, this stage read hold at the input ports 2.4 to 3.9 ps better than sign-off did (run 12).
# With the choice made here over both corners, the routed block of run 12 read hold 0.93 ps at the
# fast corner and 2.54 ps at the slow one, against sign-off's 1.10 and 1.65: the hold margin below
# covers that difference. The parasitics are read again once the loads are set, as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(MENKIB_FLOW_SDC)
set_propagated_clock [all_clocks]
read_parasitics

proc report_state {stage} {
  puts "ECO slack and limits $stage the swaps"
  report_corners
  report_check_types -max_slew -max_capacitance -violators -max_count 40
}
report_state before

# Margins in ps, the same as the flow's
set setup_margin 2.0
set hold_margin 5.0

proc variant {cell vt} {
  set master [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" other] || $other eq $master} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */$other]] == 0} {
    return ""
  }
  return $other
}

proc swap {cell vt reason} {
  set other [variant $cell $vt]
  if {$other eq ""} {
    return 0
  }
  set name [get_full_name $cell]
  puts "ECO swap $name [get_property $cell ref_name] -> $other ($reason)"
  lappend ::swaps [list $name [get_property $cell ref_name] $cell]
  replace_cell $cell $other
  return 1
}

proc is_logic {cell} {
  set name [get_full_name $cell]
  if {[regexp {^(clkbuf|clkload|delaybuf|sram_clock)} $name]} {
    return 0
  }
  set master [get_property $cell ref_name]
  return [expr {![regexp {^(fakeregfile|DFF|SDF|ICG|DHL|DLL|ASYNC)} $master]}]
}

proc worst {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

# Hold is repaired at both corners: the fast corner has the least delay, but the slow corner's clock
# tree skew is larger, and a rebuild of the block once kept a miss of 2.3 ps at the slow corner only.
set hold_scenes {fast slow}
proc worst_hold {} {
  return [tcl::mathfunc::min {*}[lmap scene $::hold_scenes {worst $scene min}]]
}

# Hold paths under a slack limit, one scene at a time: the path objects of one search are freed by the
# next, so each scene's paths are read before the next scene is searched.
proc hold_paths {scene slack_max count} {
  return [find_timing_paths -scenes $scene -path_delay min -group_path_count $count \
            -endpoint_path_count 1 -slack_max $slack_max]
}

set swaps {}

# Setup at the slow corner: the logic cells of each path under the margin go to SLVT. Path objects
# do not survive a netlist change, so each round collects its cells first.
for {set round 0} {$round < 6 && [worst slow max] < $setup_margin} {incr round} {
  set cells [dict create]
  foreach path_end [find_timing_paths -scenes slow -path_delay max -group_path_count 20 \
                      -endpoint_path_count 1 -slack_max $setup_margin] {
    set slack [format %.1f [sta::time_sta_ui [$path_end slack]]]
    foreach pin [[$path_end path] pins] {
      foreach cell [get_cells -quiet -of_objects $pin] {
        if {[get_full_name $cell] ne "" && [is_logic $cell]} {
          dict set cells [get_full_name $cell] [list $cell $slack]
        }
      }
    }
  }
  set changed 0
  dict for {name entry} $cells {
    incr changed [swap [lindex $entry 0] SL "setup [lindex $entry 1] ps"]
  }
  if {$changed == 0} {
    break
  }
}

# Slew: the driver of each pin over its limit goes to SLVT.
set report $eco_dir/6_0_slew.rpt
report_check_types -max_slew -violators -max_count 1000 > $report
set stream [open $report]
set drivers {}
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "ECO: pin $pin_name of the slew report not found"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set cell [lindex [get_cells -quiet -of_objects $driver] 0]
    if {$cell ne "" && [get_full_name $cell] ni [lmap other $drivers {get_full_name $other}]} {
      lappend drivers $cell
    }
  }
}
close $stream
foreach cell $drivers {
  swap $cell SL "slew"
}

# The RVT register has a longer hold time of its own, so its data and scan inputs are checked too.
proc input_hold {cell} {
  set slack 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set pin_slack [get_property $pin slack_min]
    if {$pin_slack ne "" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  return $slack
}

# Hold at both corners: the launching register (or the first logic cell after an input port) of each
# path under the margin goes to a slower Vt, and back where that costs its setup. Swaps for setup and
# slew come first, since they speed up some short paths too.
# Each round takes up to 300 paths a corner; run 13 ended its four rounds of 100 at 2.6 ps (slow) and
# 3.5 ps (fast), under the margin.
for {set round 0} {$round < 8 && [worst_hold] < $hold_margin} {incr round} {
  set starts [dict create]
  set found 0
  foreach scene $hold_scenes {
    foreach path_end [hold_paths $scene $hold_margin 300] {
      incr found
      # The first cell from the start that is not RVT yet: the launching register, or on a path from
      # an input port the first logic cell after the port (the rebuild of run 11 missed at the slow
      # corner on the scan input buffer of chain 1), or the next one where that is RVT already (run 12
      # left 1.1 ps at link0_data[51], whose first buffer was RVT). The endpoint's own register is
      # never taken.
      set pins [[$path_end path] pins]
      set end_cell [lindex [get_cells -quiet -of_objects [lindex $pins 0]] 0]
      set end_name [expr {$end_cell eq "" ? "" : [get_full_name $end_cell]}]
      foreach pin [lreverse $pins] {
        set start [lindex [get_cells -quiet -of_objects $pin] 0]
        if {$start eq ""} {
          continue
        }
        if {[get_full_name $start] eq $end_name} {
          break
        }
        if {([regexp {^(DFF|SDF)} [get_property $start ref_name]] || [is_logic $start]) && [variant $start R] ne ""} {
          dict set starts [get_full_name $start] [list $start [format %.1f [sta::time_sta_ui [$path_end slack]]]]
          break
        }
      }
    }
  }
  set changed 0
  dict for {name entry} $starts {
    lassign $entry start slack
    set master [get_property $start ref_name]
    set own_before [input_hold $start]
    if {[swap $start R "hold $slack ps"]} {
      set own_after [input_hold $start]
      if {[worst slow max] < 0} {
        puts "ECO swap $name back to $master: setup"
        replace_cell $start $master
      } elseif {$own_after < 0 && $own_after < $own_before} {
        puts "ECO swap $name back to $master: its own hold time"
        replace_cell $start $master
      } else {
        incr changed
      }
    }
  }
  puts [format "ECO hold round %d: %d paths under %.1f ps, %d cells to slow, %d kept; worst hold now %.1f ps" \
          $round $found $hold_margin [dict size $starts] $changed [worst_hold]]
  if {$changed == 0} {
    break
  }
}

# A register input that is still under the margin gets the SLVT register, whose hold time is
# shorter, where that leaves the block's worst hold slack no worse. Run 13's last paths under the
# margin had an RVT cell at every stage already, so the step above could not slow them further.
for {set round 0} {$round < 4 && [worst_hold] < $hold_margin} {incr round} {
  set ends [dict create]
  foreach scene $hold_scenes {
    foreach path_end [hold_paths $scene $hold_margin 20] {
      set end [lindex [get_cells -quiet -of_objects [lindex [[$path_end path] pins] 0]] 0]
      if {$end ne "" && [regexp {^(DFF|SDF)} [get_property $end ref_name]]} {
        dict set ends [get_full_name $end] [list $end [format %.1f [sta::time_sta_ui [$path_end slack]]]]
      }
    }
  }
  set changed 0
  dict for {name entry} $ends {
    lassign $entry end slack
    set master [get_property $end ref_name]
    set before [worst_hold]
    if {[swap $end SL "own hold time, $slack ps"]} {
      if {[worst_hold] < $before || [worst slow max] < 0} {
        puts "ECO swap $name back to $master: hold or setup elsewhere"
        replace_cell $end $master
      } else {
        incr changed
      }
    }
  }
  puts [format "ECO endpoint round %d: %d registers, %d kept; worst hold now %.1f ps" \
          $round [dict size $ends] $changed [worst_hold]]
  if {$changed == 0} {
    break
  }
}

# A register input still under the margin, with no cell left to slow on its path and no SLVT register
# that helps, gets its clock earlier: the clock buffer that drives its clock pin goes to SLVT, where
# that leaves the block's worst hold slack no worse and setup within its margin. In run 13 the path
# from scan_in[1] to the first register of chain 1, whose clock arrives 75 ps after the mean that
# the port budget counts from, stayed at 2.6 ps at the slow corner.
proc clock_driver {register} {
  foreach pin [get_pins -quiet -of_objects $register -filter "is_clock==1"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set cell [lindex [get_cells -quiet -of_objects $driver] 0]
      if {$cell ne "" && [regexp {^clkbuf} [get_full_name $cell]]} {
        return $cell
      }
    }
  }
  return ""
}
for {set round 0} {$round < 4 && [worst_hold] < $hold_margin} {incr round} {
  set drivers [dict create]
  foreach scene $hold_scenes {
    foreach path_end [hold_paths $scene $hold_margin 20] {
      set end [lindex [get_cells -quiet -of_objects [lindex [[$path_end path] pins] 0]] 0]
      if {$end eq "" || ![regexp {^(DFF|SDF)} [get_property $end ref_name]]} {
        continue
      }
      set driver [clock_driver $end]
      if {$driver ne ""} {
        dict set drivers [get_full_name $driver] [list $driver [format %.1f [sta::time_sta_ui [$path_end slack]]]]
      }
    }
  }
  set changed 0
  dict for {name entry} $drivers {
    lassign $entry driver slack
    set master [get_property $driver ref_name]
    set before [worst_hold]
    if {[swap $driver SL "earlier clock for hold, $slack ps"]} {
      if {[worst_hold] < $before || [worst slow max] < $setup_margin} {
        puts "ECO swap $name back to $master: hold or setup elsewhere"
        replace_cell $driver $master
      } else {
        incr changed
      }
    }
  }
  puts [format "ECO clock round %d: %d clock buffers, %d kept; worst hold now %.1f ps" \
          $round [dict size $drivers] $changed [worst_hold]]
  if {$changed == 0} {
    break
  }
}

# A write-data pin that still misses hold with an RVT register in front gets its SRAM clocked
# earlier: the last buffers of that SRAM's clock chain go to SLVT, one at a time.
for {set round 0} {$round < 8 && [worst_hold] < 0} {incr round} {
  set chains {}
  foreach scene $hold_scenes {
    foreach path_end [hold_paths $scene 0 20] {
      set end_pin [get_full_name [lindex [[$path_end path] pins] 0]]
      if {[regexp {g_lane\[([0-9]+)\]\.u_lane\.g_pair\[([0-9]+)\]\.u_sram\.u_macro/} $end_pin -> lane pair]} {
        lappend chains "sram_clock_${lane}_$pair"
      }
    }
  }
  set changed 0
  foreach chain [lsort -unique $chains] {
    set buffers [lsort -decreasing -dictionary [get_full_name [get_cells -quiet ${chain}_buffer_*]]]
    foreach buffer $buffers {
      set cell [get_cells $buffer]
      if {[swap $cell SL "SRAM clock for hold"]} {
        incr changed
        break
      }
    }
  }
  if {$changed == 0} {
    break
  }
}

report_state after
foreach scene $hold_scenes {
  puts "ECO worst hold path at $scene"
  report_checks -scenes $scene -path_delay min -fields {slew cap}
}
puts "ECO swaps: [llength $swaps]"
if {[worst slow max] < 0 || [worst_hold] < 0} {
  puts "ECO: slack is still negative after the swaps"
}

# Extraction rewrites the routed wires in an order that streams to the GDS with missing and
# shortened segments, so this database is not written. The swaps go to a list that the next step
# applies to the routed database as it came from the flow.
set stream [open $eco_dir/6_0_swaps.txt w]
foreach entry $swaps {
  lassign $entry name old cell
  set new [get_property $cell ref_name]
  if {$new ne $old} {
    puts $stream "$name $new"
  }
}
close $stream
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_dir/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_dir/5_route.sdc
