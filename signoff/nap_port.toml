include = "signoff/nap_port.limits.toml"
design = "designs/nap_port.json"

[files]
synth = "build/nap_port/1_synth.v"
odb = "build/nap_port/6_final.odb"
gds = "build/nap_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/nap_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/nap_port.shift.sdc"]

# PORT BUDGETS
# The partition's budgets follow from the top's: 50 ps of top wiring on the links,
# 100 ps on the fabric ports, and half of the 1 ns boundary cycle on each side of the top.

[[timing.port]]
name = "link_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fab_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.1]
output_ns = [0.0, 2.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "buf_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tbl_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rbus_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_in"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "port_id*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "port_ready"
modes = ["func", "shift"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_mode"
modes = ["func", "shift"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "noc_clk"
driver = "BUFx2_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL drives scan_out low"

# SCAN LOCKUPS
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another"

# DESIGN FACTS
[[allow]]
what = "constant_output"
names = ["tbl_wr_data[45]", "tbl_wr_data[46]", "tbl_wr_data[47]", "tbl_wr_data[48]", "tbl_wr_data[49]",
  "tbl_wr_data[50]", "tbl_wr_data[51]", "tbl_wr_data[52]", "tbl_wr_data[53]", "tbl_wr_data[54]",
  "tbl_wr_data[55]", "tbl_wr_data[56]", "tbl_wr_data[57]", "tbl_wr_data[58]", "tbl_wr_data[59]",
  "tbl_wr_data[60]", "tbl_wr_data[61]", "tbl_wr_data[62]", "tbl_wr_data[63]"]
reason = "table entry bits 63 to 45 are reserved and always written as zero"

[[allow]]
what = "unread_input"
names = ["link_rx_bytes"]
reason = "the header carries the last beat's TKEEP, so the receive side needs no byte count from the link"
