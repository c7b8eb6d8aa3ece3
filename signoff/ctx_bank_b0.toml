include = "signoff/ctx_bank.limits.toml"
name = "ctx_bank-b0"
design = "designs/ctx_bank.json"
patience = 2

# B0 ECO ON THE FROZEN PARTITION
[files]
synth = "build/ctx_bank/1_synth.v"
odb = "build/ctx_bank_b0/6_final.odb"
gds = "build/ctx_bank_b0/6_final.gds"

# The round may resize, swap Vt, add buffers and move standard cells, so placement and the netlist are not
# held whole.
[frozen]
start = "build/ctx_bank/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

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
vars = { CLK_PERIOD_PS = "1069.5" }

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

# POWER
# The workload runs the core clock at the B0 period, as the power check asks.
[power]
workload = "test=workload +period_ns=1.0695"

# B0 GOALS
[[goal]]
figure = "period_ns"
max = 1.0695                       # 935 MHz
