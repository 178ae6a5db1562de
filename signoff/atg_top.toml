include = "signoff/atg_top.limits.toml"
design = "designs/atg_top.json"
patience = 4

[files]
synth = "build/flow_top/synth.v"
odb = "build/flow_top/final.odb"
gds = "build/flow_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/atg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atg_top.shift.sdc"]

# PARTITION AND MEMORIES
[[macro]]
name = "atg_bank"
lef = "build/flow_bank/atg_bank.lef"
gds = "build/flow_bank/final.gds"
lib = { slow = "build/flow_bank/atg_bank.slow.lib", fast = "build/flow_bank/atg_bank.fast.lib", typical = "build/flow_bank/atg_bank.typical.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets from the chip, each through its own two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers in shift mode"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"

# PORT BUDGETS
# The specification gives none for the scan pins in func, where they are static: a token 100 ps
# outside keeps the chain ends from binding the functional clock.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0
