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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL drives scan_out low"
