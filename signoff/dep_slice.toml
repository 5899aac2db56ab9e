include = "signoff/dep_slice.limits.toml"
name = "dep_slice-$variant"
design = "designs/dep_slice.json"

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/dep_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dep_slice_shift.sdc"]

[files]
synth = "build/dep_slice/synth.v"
odb = "build/dep_slice/6_final.odb"
gds = "build/dep_slice/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/fakeram7_64x256.sv"]
