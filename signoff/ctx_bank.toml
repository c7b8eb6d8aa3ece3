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

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ctx_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctx_bank_shift.sdc"]
