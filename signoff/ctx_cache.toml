include = "signoff/ctx_cache.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ctx_cache/1_synth.v"
odb = "build/ctx_cache/6_final.odb"
gds = "build/ctx_cache/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "ctx_bank"
lef = "build/ctx_bank/views/ctx_bank.lef"
gds = "build/ctx_bank/6_final.gds"
lib = { slow = "build/ctx_bank/views/ctx_bank_SS.lib", typical = "build/ctx_bank/views/ctx_bank_TT.lib", fast = "build/ctx_bank/views/ctx_bank_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in the scan flops and stitches the chains after synthesis; the RTL ties scan_out low"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ctx_cache_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctx_cache_shift.sdc"]

# PORT BUDGETS IN SHIFT AND OF THE SCAN PORTS
[[timing.port]]
name = ["scan_in", "scan_out"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["rx_*", "ack_*", "tx_*", "cmd_*"]
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
