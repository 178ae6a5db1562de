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

# BANK BENCH
# The top's bench sees a bank only through the top's ports, so an idle bank output that must read zero
# after a reset (plan, Resets) is checked by a bench of the bank's own
[[extra_bench]]
top = "atg_bank_tb"
files = ["tb/atg_bank_tb.sv"]
plusargs = ["+test=reset_in_flight"]

# Local completions leave in the order of their posts (interface specification, *Bank port timing*),
# whichever of the completion queue and the pending entries holds them
[[extra_bench]]
top = "atg_bank_tb"
files = ["tb/atg_bank_tb.sv"]
plusargs = ["+test=completion_order"]

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["req_out_data[59]", "req_out_data[60]", "req_out_data[61]"]
reason = "the bank field of the global tag is driven as zero in every bank, and the request crossbar inserts the bank's number when it merges the bank's output onto its lane bus"

# PORT BUDGETS
# The plan's share of each cycle outside the bank, which the constraints' input budgets never go below: 700 ps
# on data inputs, 200 ps on the reset, a token 100 ps on the scan inputs in func, and half the shift cycle.
# Functional outputs take what the placements need, at least 150 ps. The constraints carry each pin group's
# budget from the flat timing of the eight placements.
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.150]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0
