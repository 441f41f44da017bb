# Sign-off configuration for release 1.2: release 1.0 with the link-enable change and the register-port
# repair, built by the whole flow (eco/release_1_2.mk)

include = "signoff/menkib_srt.limits.toml"
name = "menkib_srt_1_2"
design = "eco/design_1_2.json"

# The final block is the routed one after the repair stage.
[vars]
flow = "build/release_1_2/flow/results/asap7/menkib_srt/base"
results = "build/release_1_2/flow/results/asap7/menkib_srt/eco"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/menkib_srt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/menkib_srt_shift.sdc"]

# Port budgets beyond the specification's functional ones

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["link*"]
modes = ["shift"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["lane*"]
modes = ["shift"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["evt_sync"]
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# Port environment, as written in the SDC

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# SRAM

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement"

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs: rst_n through a two-flop synchronizer on clk (u_core_reset_sync) and a second on reg_clk (u_port_core_reset_sync, for the register port's record of an acknowledged request); reg_rst_n through one on reg_clk (u_reg_reset_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_port.req_to_core*", "u_regs.ack_core*"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_port.we_held*", "u_port.addr_held*", "u_port.wdata_held*", "u_regs.rdata_core*"]
reason = "write enable, address and write data are held while the synchronized request is seen, and read data while the synchronized acknowledge is seen"

# Structure

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map has no writable bit above 15; the port keeps its 32-bit width for the chip's register bus"

# Hand-off views, written by make release-1.2-views before the signoff run

[[rebuilt]]
committed = "views/menkib_srt.lef"
built = "build/release_1_2/views/menkib_srt.lef"

[[rebuilt]]
committed = "views/menkib_srt_slow.lib"
built = "build/release_1_2/views/menkib_srt_slow.lib"

[[rebuilt]]
committed = "views/menkib_srt_typical.lib"
built = "build/release_1_2/views/menkib_srt_typical.lib"

[[rebuilt]]
committed = "views/menkib_srt_fast.lib"
built = "build/release_1_2/views/menkib_srt_fast.lib"

[[rebuilt]]
committed = "views/menkib_srt_func_slow.sdc"
built = "build/release_1_2/views/menkib_srt_func_slow.sdc"

[[rebuilt]]
committed = "views/menkib_srt_func_fast.sdc"
built = "build/release_1_2/views/menkib_srt_func_fast.sdc"

[[rebuilt]]
committed = "views/menkib_srt_shift_slow.sdc"
built = "build/release_1_2/views/menkib_srt_shift_slow.sdc"

[[rebuilt]]
committed = "views/menkib_srt_shift_fast.sdc"
built = "build/release_1_2/views/menkib_srt_shift_fast.sdc"

[[rebuilt]]
committed = "views/menkib_srt.pin_order"
built = "build/release_1_2/views/menkib_srt.pin_order"
