# Liberty model of one corner against the flat block

set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set out $::env(CHECK_DIR)
set figures_file $out/block_$corner.txt
set wrapper_file $out/wrapper_$corner.v
file mkdir $out

# Setup and hold must match to 1 ps, because the model stores the flat timer's own numbers.
# Clock-to-output gets 5 ps. The model puts the port load at the driver, without the resistance of the
# wire to the pin, so with the 4 fF load it comes out a few ps early.
# write_timing_model keeps only the longest clock-to-output of each output, so the model's shortest one
# is later than the block's by the spread of that output's paths (up to 30 ps at the slow corner). The
# integration notes give the chip a 35 ps hold margin on the block's outputs for it, and we hold the
# model to that bound here.
set check_tolerance 1.0
set output_tolerance 5.0
set output_min_late 35.0

proc fail {message} {
  puts "FAIL check-liberty $::corner: $message"
  exit 1
}

# Plain port conditions for both sides
# Zero-delay ports on ideal edges at the clock ports, no uncertainty and no derate, as the model is written.
# The clocks are asynchronous, and the resets keep the exceptions of the functional mode.
proc constrain {} {
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name reg_clk -period 10000 [get_ports reg_clk]
  set_propagated_clock [all_clocks]
  set_clock_groups -asynchronous -group clk -group reg_clk
  set_case_analysis 0 [get_ports scan_en]

  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk reg_clk scan_en} && [sta::port_direction $port] eq "input"} {
      lappend data_inputs $port
    }
  }
  foreach clock {clk reg_clk} {
    set_input_delay 0 -clock $clock -add_delay $data_inputs
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
  }
  set_load 4.0 [all_outputs]

  # OpenSTA reads the calling command back as a list to name the SDC line, and a braced word before a
  # bracket breaks that, so the reset ports go in through a variable.
  set resets [get_ports [list rst_n reg_rst_n]]
  set_max_delay 1000 -ignore_clock_latency -from $resets
  set_false_path -hold -from $resets
  return $data_inputs
}

# Figures referred to the block's clock port
# Setup is data arrival less capture latency plus the library setup, and hold the reverse.
proc measure {data_inputs} {
  set figures {}
  foreach port $data_inputs {
    set name [get_name $port]
    # One search per capture clock: the paths under the reset's set_max_delay share one path group
    # whatever clock captures them, so one search a port would keep only the worst of rst_n's two
    # figures (to clk, and to reg_clk through its synchronizer there). Each search frees the paths of
    # the one before, so each is read before the next.
    foreach capture [all_clocks] {
      foreach end [find_timing_paths -from $port -to $capture -path_delay min_max \
        -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} continue
        set clock [get_name [$end target_clk]]
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        if {[$end min_max] eq "max"} {
          set figure setup
          set value [expr {$arrival - $latency + $margin}]
        } else {
          set figure hold
          set value [expr {$latency + $margin - $arrival}]
        }
        keep_worst figures "$name $clock $figure" $value
      }
    }
  }
  # Outputs carry no path exception, so each capture clock is a path group of its own and one search
  # gives the worst path to each.
  foreach port [all_outputs] {
    set name [get_name $port]
    foreach end [find_timing_paths -to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
      if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} continue
      set clock [get_name [$end target_clk]]
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      if {[$end min_max] eq "max"} {
        keep_worst figures "$name $clock output_max" $arrival
      } else {
        keep_worst figures "$name $clock output_min" [expr {-$arrival}]
      }
    }
  }
  # Minimum clock-to-output was kept negated so that one rule takes the worst of each figure.
  dict for {key value} $figures {
    if {[lindex $key 2] eq "output_min"} { dict set figures $key [expr {-$value}] }
  }
  return $figures
}

proc keep_worst {name key value} {
  upvar $name figures
  if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
    dict set figures $key $value
  }
}

# Flat block in openroad, which writes the port figures and a wrapper for the model side
if {$side eq "block"} {
  source $::env(CHECK_VARS)
  switch $corner {
    slow { set libraries $::env(SLOW_LIB_FILES) }
    typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    fast { set libraries $::env(FAST_LIB_FILES) }
    default { fail "CHECK_CORNER must be slow, typical or fast" }
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_db $::env(CHECK_ODB)
  if {![file exists $::env(CHECK_SPEF)]} {
    fail "no parasitics $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)

  set figures [measure [constrain]]
  if {[dict size $figures] == 0} {
    fail "the block gave no port figures"
  }
  set channel [open $figures_file w]
  dict for {key value} $figures {
    puts $channel "$key [format %.3f $value]"
  }
  close $channel

  # Wrapper with one top port for each block port, buses kept whole
  set buses {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set direction [string tolower [$term getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set high [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
      dict set buses $base [list $direction $high]
    } else {
      dict set buses $name [list $direction -1]
    }
  }
  set names [lsort [dict keys $buses]]
  set channel [open $wrapper_file w]
  puts $channel "// Generated by scripts/check_liberty.tcl"
  puts $channel "module menkib_srt_check ([join $names {, }]);"
  foreach name $names {
    lassign [dict get $buses $name] direction high
    set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
    puts $channel "  $direction $range$name;"
  }
  set connections {}
  foreach name $names {
    lappend connections ".$name\($name\)"
  }
  puts $channel "  menkib_srt block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  puts "check-liberty $corner: [dict size $figures] block figures written"
  exit 0
}

# Liberty cell in the wrapper, timed in sta because openroad will not link a design without a technology
if {![file exists $figures_file] || ![file exists $wrapper_file]} {
  fail "run the block side first: $figures_file or $wrapper_file is missing"
}
if {[catch {read_liberty $::env(CHECK_LIB)} message]} {
  fail "the model does not read: $message"
}
read_verilog $wrapper_file
if {[catch {link_design menkib_srt_check} message]} {
  fail "the wrapper does not link to the model: $message"
}
set model_pins {}
foreach pin [get_pins block/*] {
  dict set model_pins [get_full_name $pin] 1
}
foreach port [get_ports *] {
  if {![dict exists $model_pins "block/[get_name $port]"]} {
    fail "the model has no port [get_name $port]"
  }
}
set model [measure [constrain]]

set block {}
set channel [open $figures_file r]
while {[gets $channel line] >= 0} {
  lassign $line port clock figure value
  dict set block "$port $clock $figure" $value
}
close $channel

# Compare port by port, and report by port group
set failures 0
set rows {}
foreach key [lsort [dict keys [dict merge $block $model]]] {
  lassign $key port clock figure
  regsub {\[\d+\]$} $port {} group
  if {![dict exists $model $key]} {
    puts "FAIL check-liberty $corner: $port $figure to $clock is in the block but not in the model"
    incr failures
    continue
  }
  if {![dict exists $block $key]} {
    puts "FAIL check-liberty $corner: $port $figure to $clock is in the model but not in the block"
    incr failures
    continue
  }
  set flat [dict get $block $key]
  set modelled [dict get $model $key]
  set difference [expr {$modelled - $flat}]
  set limit [expr {$figure in {setup hold} ? $check_tolerance : $output_tolerance}]
  if {$figure eq "output_min" && $difference > 0} {
    set limit $output_min_late
  }
  if {abs($difference) > $limit} {
    puts [format "FAIL check-liberty %s: %s %s to %s block %.2f model %.2f difference %.2f ps over %.2f ps" \
      $corner $port $figure $clock $flat $modelled $difference $limit]
    incr failures
  }
  set row "$group $clock $figure"
  if {![dict exists $rows $row]} {
    dict set rows $row [list $flat $modelled $difference 0]
  }
  lassign [dict get $rows $row] worst_flat worst_model worst_difference count
  set worst [expr {$figure eq "output_min" ? "min" : "max"}]
  dict set rows $row [list [tcl::mathfunc::$worst $worst_flat $flat] [tcl::mathfunc::$worst $worst_model $modelled] \
    [expr {abs($difference) > abs($worst_difference) ? $difference : $worst_difference}] [incr count]]
}

puts [format "%-16s %-8s %-11s %5s %10s %10s %10s" group clock figure ports block model difference]
dict for {row values} $rows {
  lassign $row group clock figure
  lassign $values flat modelled difference count
  puts [format "%-16s %-8s %-11s %5d %10.2f %10.2f %10.2f" $group $clock $figure $count $flat $modelled $difference]
}
puts "Block and model give the group's worst figure in ps (the smallest for output_min), and difference the largest model minus block of any one port."

if {$failures} {
  fail "$failures of [dict size [dict merge $block $model]] port figures differ or are missing"
}
puts "PASS check-liberty $corner: [dict size $block] port figures within $check_tolerance ps (setup, hold), $output_tolerance ps (clock to output) and $output_min_late ps late (shortest clock to output)"
