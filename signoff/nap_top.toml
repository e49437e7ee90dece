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
