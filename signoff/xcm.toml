# Top level with the spine and the eight bank partitions as macros
include = ["signoff/xcm.limits.toml", "signoff/xcm.timing.toml", "signoff/xcm.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/xcm/synth.v"
odb = "build/xcm/final.odb"
gds = "build/xcm/final.gds"

[[macro]]
name = "xcm_bank"
lef = "build/xcm_bank/xcm_bank.lef"
gds = "build/xcm_bank/final.gds"
lib = { slow = "build/xcm_bank/xcm_bank_slow.lib", typical = "build/xcm_bank/xcm_bank_typical.lib", fast = "build/xcm_bank/xcm_bank_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]
