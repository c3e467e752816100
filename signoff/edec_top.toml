include = "signoff/edec_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/edec_top_func.sdc"]

[[mode]]
name = "func_iso"
sdc = ["constraints/edec_top_func_iso.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edec_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]
