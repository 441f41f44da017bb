# Written by scripts/handoff_sdc.tcl from constraints/menkib_srt_func.sdc; do not edit
# menkib_srt functional mode at the fast corner, routed block with its clock tree (ps, fF)

set_units -time ps -capacitance fF

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Scan enable
# Held low in this mode, so only the functional input of each scan flop is timed.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
# The pins meet a channel of placed repeaters, modelled as a BUFx4 driving a short wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

# Timing derates
# Cells and wires vary by 5% either way. The SRAM has a typical view only, so it gets 10%.
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets
# Each budget counts from the clock at the block's registers, taken at the register nearest the mean
# clock arrival, and not from the clock port. The delays below are those budgets written against the clock
# ports. An input delay adds the latency of that register and an output delay subtracts it, the late
# latency for -max and the early one for -min. The latency differs between corners, so every corner has
# its own file. Clock latency at this corner (ps):
#   clock       mean   early    late  register
#   clk        185.7   172.2   199.2  g_lane[0].u_lane.u_tree_even.g_middle[1].g_input[0].u_fifo.popped[5]$_SDFF_PP0_/CLK
#   reg_clk     78.4    73.5    84.6  u_port.addr_held[1]$_DFFE_PP_/CLK

# Links, 450 ps
set_input_delay -max 649.2 -clock clk [get_ports {link*_data[*] link*_valid link*_sof link*_tag[*]}]
set_input_delay -min 172.2 -clock clk [get_ports {link*_data[*] link*_valid link*_sof link*_tag[*]}]

# Lanes, 550 ps
set_output_delay -max 350.8 -clock clk [get_ports {lane*_data[*] lane*_valid lane*_sof}]
set_output_delay -min -172.2 -clock clk [get_ports {lane*_data[*] lane*_valid lane*_sof}]

# Event sync, 400 ps
set_input_delay -max 599.2 -clock clk [get_ports {evt_sync}]
set_input_delay -min 172.2 -clock clk [get_ports {evt_sync}]

# Register port, 4000 ps
set_input_delay -max 4084.6 -clock reg_clk [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay -min 73.5 -clock reg_clk [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay -max 3915.4 -clock reg_clk [get_ports {reg_ack reg_rdata[*]}]
set_output_delay -min -73.5 -clock reg_clk [get_ports {reg_ack reg_rdata[*]}]

# Scan chains, 400 ps
# Chains 0 to 14 shift on clk and chain 15 on reg_clk.
set_input_delay -max 599.2 -clock clk [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay -min 172.2 -clock clk [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay -max 200.8 -clock clk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay -min -172.2 -clock clk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay -max 484.6 -clock reg_clk [get_ports {scan_in[15]}]
set_input_delay -min 73.5 -clock reg_clk [get_ports {scan_in[15]}]
set_output_delay -max 315.4 -clock reg_clk [get_ports {scan_out[15]}]
set_output_delay -min -73.5 -clock reg_clk [get_ports {scan_out[15]}]

# Register port crossings
# Request and acknowledge pass two-flop synchronizers, and address, write data and read data are held by
# the four-phase handshake. Every path between the clocks is bounded to one core period so that the held
# data settle before the synchronized request or acknowledge samples them. Hold is not checked between the
# unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Resets
# Both resets are asynchronous inputs, each taken through a two-flop synchronizer in its own domain. The
# bound keeps their wires short, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
