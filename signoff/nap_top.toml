include = "signoff/nap_top.limits.toml"
design = "design.json"

[files]
synth = "build/nap_top/1_synth.v"
odb = "build/nap_top/6_final.odb"
gds = "build/nap_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/nap_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/nap_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "nap_port"
lef = "build/nap_top/views/nap_port.lef"
gds = "build/nap_port/6_final.gds"
lib = { slow = "build/nap_top/views/nap_port_slow.lib", typical = "build/nap_top/views/nap_port_typical.lib", fast = "build/nap_top/views/nap_port_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL drives scan_out low"

# PORT BUDGETS
# Beyond the specification's link, fabric and register budgets: the phase
# output, the scan ports in functional mode, and every port in shift.
[[timing.port]]
name = "div4_sync"
modes = ["func"]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["noc_rst_n"]
modes = ["func"]
reason = "asynchronous NoC reset, synchronised on noc_clk in u_rst_ctl"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "register-side reset, synchronised on the register clock in u_rst_ctl"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.xfer_req"]
reason = "four-phase request, synchronised on clk_div2"

[[crossing]]
scheme = "qualified"
from = ["u_regport.xfer_write", "u_regport.xfer_port", "u_regport.xfer_table", "u_regport.xfer_offset", "u_regport.xfer_wdata"]
reason = "request fields held while the request is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.noc_ready", "u_regport.noc_busy", "u_regport.noc_done"]
reason = "status and acknowledge, synchronised on the register clock"

[[crossing]]
scheme = "qualified"
from = ["u_regport.noc_rdata", "u_regport.noc_error"]
reason = "result held while the acknowledge is high"

# SCAN LOCKUPS
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "nap_port_regs"
text = ["default: ;"]
reason = "only CTRL, ROUTE and CREDIT_CTRL are writable, and every other register write is refused before the update"

[[coverage.exclude]]
module = "nap_tbl_ctl"
text = ["end else if (rgt_wait != 3'd7) begin"]
reason = "register requests start only after the table clear, so a request that has waited 7 cycles is always taken in the next and the count never holds at 7"
