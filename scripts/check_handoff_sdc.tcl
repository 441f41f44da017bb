# Hand-off SDC against the committed constraints, one mode and corner per session
#
# CHECK_SDC=committed times constraints/menkib_srt_CHECK_MODE.sdc as sign-off does and writes its slacks
# to CHECK_FIGURES. Any other CHECK_SDC is a hand-off SDC, read as plain SDC and compared with the figures.

set tolerance 0.5
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "?"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "?"}]

# A failure of any step is a failure of the check
proc fail {message} {
  global mode corner
  puts "FAIL $mode $corner: $message"
  exit 1
}

if {[catch {
  source $::env(CHECK_VARS)
  set figures $::env(CHECK_FIGURES)
  set sdc $::env(CHECK_SDC)
  if {$mode ni {func shift} || $corner ni {SS FF}} {
    error "CHECK_MODE must be func or shift and CHECK_CORNER SS or FF"
  }

  if {$sdc ne "committed"} {
    if {![file exists $sdc]} {
      error "$sdc is missing"
    }

    # Plain SDC commands only
    set commands {
      create_clock create_generated_clock current_design set_case_analysis set_clock_groups set_clock_latency
      set_clock_uncertainty set_disable_timing set_driving_cell set_false_path set_input_delay set_load
      set_max_delay set_min_delay set_multicycle_path set_operating_conditions set_output_delay
      set_propagated_clock set_timing_derate set_units
    }
    set file [open $sdc]
    set number 0
    while {[gets $file line] >= 0} {
      incr number
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      if {[lindex [split [string trim $line]] 0] ni $commands} {
        error "$sdc:$number is not a plain SDC command: $line"
      }
    }
    close $file
  }

  # One corner's libraries, with sign-off's copies of the sequential ones
  set libraries [expr {$corner eq "SS" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  set copies 0
  foreach library $libraries {
    set copy $::env(CHECK_LIBERTY)$library
    if {[file exists $copy]} {
      set library $copy
      incr copies
    }
    read_liberty $library
  }
  if {$copies == 0} {
    error "no library of sign-off's under $::env(CHECK_LIBERTY)"
  }
  read_db $::env(CHECK_ODB)
  read_spef $::env(CHECK_SPEF)

  # Constraints
  if {$sdc eq "committed"} {
    set ::clock_tree_built 1
    read_sdc constraints/menkib_srt_$mode.sdc
    set_propagated_clock [all_clocks]
  } else {
    read_sdc $sdc
    if {[namespace exists ::clock_arrival]} {
      error "$sdc loads sign-off's Tcl"
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # A net that was timed before set_load keeps its reduced model until the parasitics are read again.
  read_spef $::env(CHECK_SPEF)
} message]} {
  fail "can't load the block and constraints: $message"
}

# Worst slack of a group of paths, or "none" where the group has no path
proc worst {delay args} {
  set worst none
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne "none"} {
    set worst [format %.3f $worst]
  }
  return $worst
}

# Slacks
set groups {
  clk_to_clk {-from {get_clocks clk} -to {get_clocks clk}}
  reg_clk_to_reg_clk {-from {get_clocks reg_clk} -to {get_clocks reg_clk}}
  clk_to_reg_clk {-from {get_clocks clk} -to {get_clocks reg_clk}}
  reg_clk_to_clk {-from {get_clocks reg_clk} -to {get_clocks clk}}
  links {-from {get_ports {link*_data[*] link*_valid link*_sof link*_tag[*]}}}
  lanes {-to {get_ports {lane*_data[*] lane*_valid lane*_sof}}}
  event_sync {-from {get_ports evt_sync}}
  register_inputs {-from {get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}}}
  register_outputs {-to {get_ports {reg_ack reg_rdata[*]}}}
  scan_inputs {-from {get_ports {scan_in[*]}}}
  scan_outputs {-to {get_ports {scan_out[*]}}}
  resets {-from {get_ports {rst_n reg_rst_n}}}
}
set found {}
if {[catch {
  dict set found setup [format %.3f [sta::worst_slack -max]]
  dict set found hold [format %.3f [sta::worst_slack -min]]
  dict for {name selection} $groups {
    set arguments {}
    foreach {option command} $selection {
      lappend arguments $option [eval $command]
    }
    dict set found setup_$name [worst max {*}$arguments]
    dict set found hold_$name [worst min {*}$arguments]
  }
} message]} {
  fail "can't time the block: $message"
}

# Committed figures
if {$sdc eq "committed"} {
  set file [open $figures w]
  dict for {name value} $found {
    puts $file "$name $value"
  }
  close $file
  puts "committed $mode $corner: setup [dict get $found setup] ps, hold [dict get $found hold] ps, written to $figures"
  exit 0
}

# Comparison
if {![file exists $figures]} {
  fail "$figures is missing: time the committed constraints first"
}
if {[catch {
  set file [open $figures]
  set reference [dict create {*}[read $file]]
  close $file
} message]} {
  fail "can't read $figures: $message"
}
if {[lsort [dict keys $reference]] ne [lsort [dict keys $found]]} {
  fail "$figures holds other groups than this check"
}
set differences {}
dict for {name committed} $reference {
  set handoff [dict get $found $name]
  if {$committed eq "none" || $handoff eq "none"} {
    set same [expr {$committed eq $handoff}]
  } else {
    set same [expr {abs($handoff - $committed) <= $tolerance}]
  }
  puts [format "  %-28s committed %10s  hand-off %10s%s" $name $committed $handoff [expr {$same ? "" : "  differs"}]]
  if {!$same} {
    lappend differences $name
  }
}

set summary "$mode $corner: setup committed [dict get $reference setup] hand-off [dict get $found setup], hold committed [dict get $reference hold] hand-off [dict get $found hold] (ps)"
if {[llength $differences]} {
  puts "FAIL $summary, more than $tolerance ps apart in [join $differences {, }]"
  exit 1
}
puts "PASS $summary"
