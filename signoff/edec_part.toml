include = "signoff/edec_part.limits.toml"
design = "designs/edec_part.json"

[files]
synth = "build/flow/part/synth.v"
odb = "build/part/final.odb"
gds = "build/part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/edec_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edec_part_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]
