# Sign-off configuration for the flat menkib_srt block

include = "signoff/menkib_srt.limits.toml"
design = "design.json"

# The final block is the routed one after the repair stage (make eco).
[vars]
flow = "build/flow/results/asap7/menkib_srt/base"
results = "build/flow/results/asap7/menkib_srt/eco"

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
reason = "asynchronous reset inputs, each taken through a two-flop synchronizer in its own domain"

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

# Hand-off views
# views/ holds the views of release 1.2, which signoff/menkib_srt_1_2.toml holds to the rebuilt ones.
# Release 1.0's views stay in the repository at its commit, 752563c, so this configuration has no
# [[rebuilt]] entries.
