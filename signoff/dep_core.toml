include = "signoff/dep_core.limits.toml"
name = "dep_core-$variant"
design = "design.json"

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/dep_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dep_core_shift.sdc"]

[files]
synth = "build/dep_core/synth.v"
odb = "build/dep_core/6_final.odb"
gds = "build/dep_core/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/fakeram7_64x256.sv"]

[[macro]]
name = "dep_slice"
lef = "build/dep_slice/views/dep_slice.lef"
gds = "build/dep_slice/6_final.gds"
lib = { slow = "build/dep_slice/views/dep_slice_slow.lib", typical = "build/dep_slice/views/dep_slice_typ.lib", fast = "build/dep_slice/views/dep_slice_fast.lib" }

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["sample*", "reg_req", "reg_we", "reg_addr*", "reg_wdata*", "rst_n", "reg_rst_n", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["basis*", "reg_ack", "reg_rdata*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]
