include = "signoff/ctx_bank.limits.toml"
design = "designs/ctx_bank.json"
patience = 2

[files]
synth = "build/ctx_bank/1_synth.v"
odb = "build/ctx_bank/6_final.odb"
gds = "build/ctx_bank/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in the scan flops and stitches the chains after synthesis; the RTL ties scan_out low"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ctx_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctx_bank_shift.sdc"]

# PORT BUDGETS
# Every partition port is registered on both sides of the boundary; the derivation is in the specification.
[[timing.port]]
name = ["rst_n", "req_*", "rsp_*", "miss_*"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
