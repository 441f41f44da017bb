# Hand-off SDC of one mode at one corner, in plain SDC, from the committed constraints on the final block

source $::env(VIEW_VARS)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_SPEF_DIR)/[dict get {slow SS fast FF} $corner].spef
set out $::env(VIEW_DIR)
file mkdir $out

# One corner's libraries
# Sign-off's copy of a sequential library replaces the kit's where it exists. The kit's clock gates pass
# no rising edge with SE held at 1, which would leave the gated registers without a clock in shift mode.
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
set copies 0
foreach library $libraries {
  set copy $::env(VIEW_LIBERTY)$library
  if {[file exists $copy]} {
    set library $copy
    incr copies
  }
  read_liberty $library
}
if {$copies == 0} {
  error "no library of sign-off's under $::env(VIEW_LIBERTY)"
}
read_db $::env(VIEW_ODB)
read_spef $spef

# Committed constraints after the tree
set ::clock_tree_built 1
read_sdc constraints/menkib_srt_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The committed constraints ask for clock arrivals, after which a net keeps its reduced model. Read the
# parasitics again so that the port loads reach every net.
read_spef $spef

# Values of the mode
set period [format %g [get_property [get_clocks clk] period]]
if {$::scan_enable ni {0 1}} {
  error "mode $mode leaves the scan enable free, which a hand-off SDC can't"
}

# Clock arrival at the committed reference registers
# The committed budgets name the register nearest the mean clock arrival as -reference_pin. A -max delay
# takes its late arrival and a -min delay its early one.
foreach {clock words} [list clk $::core_clock reg_clk $::register_clock] {
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "the committed budgets of $clock name no reference pin: is the block's clock tree built?"
  }
  set pin [lindex $words 3]
  dict set reference $clock [get_full_name $pin]
  dict set mean $clock [mean_clock_arrival $clock]
  dict set early $clock [get_property $pin arrival_min_rise]
  dict set late $clock [get_property $pin arrival_max_rise]
}

# Port delay with the latency at the reference register
proc port_delay {command clock side budget ports} {
  upvar #0 early early late late
  set latency [dict get [expr {$side eq "max" ? $late : $early}] $clock]
  set delay [expr {$command eq "set_input_delay" ? $budget + $latency : $budget - $latency}]
  return "$command -$side [format %.1f $delay] -clock $clock \[get_ports {$ports}\]"
}

proc port_delays {command clock budget ports} {
  return "[port_delay $command $clock max $budget $ports]\n[port_delay $command $clock min 0 $ports]"
}

proc latency_line {clock} {
  upvar #0 mean mean early early late late reference reference
  format "#   %-8s %7.1f %7.1f %7.1f  %s" $clock [dict get $mean $clock] [dict get $early $clock] \
    [dict get $late $clock] [dict get $reference $clock]
}

set mode_title [dict get {func "functional mode" shift "scan shift mode"} $mode]
set mode_case [expr {$::scan_enable ? "Held high in this mode, so only the scan input of each scan flop is timed." \
                                    : "Held low in this mode, so only the functional input of each scan flop is timed."}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  append core_scan_inputs " scan_in\[$chain\]"
  append core_scan_outputs " scan_out\[$chain\]"
}
set core_scan_inputs [string trim $core_scan_inputs]
set core_scan_outputs [string trim $core_scan_outputs]

set file $out/menkib_srt_${mode}_$corner.sdc
set sdc [open $file.tmp w]
puts $sdc "# Written by scripts/handoff_sdc.tcl from constraints/menkib_srt_$mode.sdc; do not edit
# menkib_srt $mode_title at the $corner corner, routed block with its clock tree (ps, fF)

set_units -time ps -capacitance fF

# Clocks
create_clock -name clk -period $period \[get_ports clk\]
create_clock -name reg_clk -period 10000 \[get_ports reg_clk\]
set_clock_uncertainty -setup 30 \[all_clocks\]
set_clock_uncertainty -hold 8 \[all_clocks\]
set_propagated_clock \[all_clocks\]

# Scan enable
# $mode_case
set_case_analysis $::scan_enable \[get_ports scan_en\]

# Port drivers and loads
# The pins meet a channel of placed repeaters, modelled as a BUFx4 driving a short wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y \[all_inputs\]
set_load 4.0 \[all_inputs\]
set_load 4.0 \[all_outputs\]

# Timing derates
# Cells and wires vary by 5% either way. The SRAM has a typical view only, so it gets 10%.
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay \[get_lib_cells */fakeregfile_128x64\]
set_timing_derate -late 1.10 -cell_delay \[get_lib_cells */fakeregfile_128x64\]

# Port budgets
# Each budget counts from the clock at the block's registers, taken at the register nearest the mean
# clock arrival, and not from the clock port. The delays below are those budgets written against the clock
# ports. An input delay adds the latency of that register and an output delay subtracts it, the late
# latency for -max and the early one for -min. The latency differs between corners, so every corner has
# its own file. Clock latency at this corner (ps):
#   clock       mean   early    late  register
[latency_line clk]
[latency_line reg_clk]

# Links, 450 ps
[port_delays set_input_delay clk 450 {link*_data[*] link*_valid link*_sof link*_tag[*]}]

# Lanes, 550 ps
[port_delays set_output_delay clk 550 {lane*_data[*] lane*_valid lane*_sof}]

# Event sync, 400 ps
[port_delays set_input_delay clk 400 evt_sync]

# Register port, 4000 ps
[port_delays set_input_delay reg_clk 4000 {reg_req reg_we reg_addr[*] reg_wdata[*]}]
[port_delays set_output_delay reg_clk 4000 {reg_ack reg_rdata[*]}]

# Scan chains, 400 ps
# Chains 0 to 14 shift on clk and chain 15 on reg_clk.
[port_delays set_input_delay clk 400 $core_scan_inputs]
[port_delays set_output_delay clk 400 $core_scan_outputs]
[port_delays set_input_delay reg_clk 400 {scan_in[15]}]
[port_delays set_output_delay reg_clk 400 {scan_out[15]}]

# Register port crossings
# Request and acknowledge pass two-flop synchronizers, and address, write data and read data are held by
# the four-phase handshake. Every path between the clocks is bounded to one core period so that the held
# data settle before the synchronized request or acknowledge samples them. Hold is not checked between the
# unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from \[get_clocks reg_clk\] -to \[get_clocks clk\]
set_false_path -hold -from \[get_clocks reg_clk\] -to \[get_clocks clk\]
set_max_delay 1000 -ignore_clock_latency -from \[get_clocks clk\] -to \[get_clocks reg_clk\]
set_false_path -hold -from \[get_clocks clk\] -to \[get_clocks reg_clk\]

# Resets
# Both resets are asynchronous inputs, each taken through a two-flop synchronizer in its own domain. The
# bound keeps their wires short, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from \[get_ports {rst_n reg_rst_n}\]
set_false_path -hold -from \[get_ports {rst_n reg_rst_n}\]"
close $sdc
file rename -force $file.tmp $file
puts "wrote $file"
