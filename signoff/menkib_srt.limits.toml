# Menkib-SRT: the specification's limits for the flat block.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is a ceiling at twice that.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0

# Clocks, by mode. The first entry that matches binds.

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in the functional mode.

[[timing.port]]
name = ["link*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["lane*"]
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["evt_sync"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Latency and throughput, from the testbench's FIGURE lines.

[[goal]]
figure = "bench_max_latency_cycles"
max = 76

[[goal]]
figure = "bench_max_event_span_cycles"
max = 64

[[goal]]
figure = "bench_stubs_per_cycle"
min = 4.0

# Outline, fixed at RTL freeze: the 2:1 die (279.72 x 139.86 um) that 52% starting utilization gives.

[[goal]]
figure = "die_area_um2"
min = 39121
max = 39122
