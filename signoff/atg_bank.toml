include = "signoff/atg_bank.limits.toml"
design = "designs/atg_bank.json"

[files]
synth = "build/flow_bank/synth.v"
odb = "build/flow_bank/final.odb"
gds = "build/flow_bank/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/atg_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atg_bank.shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched by the flow after synthesis"
