include = ["signoff/dep_core.eco.limits.toml", "signoff/dep_core.limits.toml"]
name = "dep_core-eco"
design = "design.json"

# The I/O ECO revision is built under eco, and the slice's own ECO run is
# read from slice_report
[vars]
eco = "build/eco"
slice_report = "build/signoff/dep_slice-eco/report.json"

[[mode]]
name = "func"
sdc = ["$eco/constraints/dep_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$eco/constraints/dep_core_shift.sdc"]

[files]
synth = "build/dep_core/synth.v"
odb = "$eco/dep_core/6_final.odb"
gds = "$eco/dep_core/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/fakeram7_64x256.sv"]

[[macro]]
name = "dep_slice"
lef = "$eco/dep_slice/views/dep_slice.lef"
gds = "$eco/dep_slice/6_final.gds"
lib = { slow = "$eco/dep_slice/views/dep_slice_slow.lib", typical = "$eco/dep_slice/views/dep_slice_typ.lib", fast = "$eco/dep_slice/views/dep_slice_fast.lib" }
report = "$slice_report"

# Scan ports carry nothing in func; chains 0 to 15 pass through to the
# slices, whose scan ports take half of the period, so the core's take a
# quarter outside
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.225]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.225]

[[timing.port]]
name = ["sample*", "reg_req", "reg_we", "reg_addr*", "reg_wdata*", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["basis*", "reg_ack", "reg_rdata*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# Scan chains are stitched by location in the layout, after global
# placement. The RTL declares the scan ports and ties scan_out low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# Each reset is asserted asynchronously into its two-flop synchronizer. In
# shift mode the synchronizers are bypassed and only the chains shift.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_stage1", "u_reset_sync.u_stage2"]
modes = ["func"]
reason = "core reset pin, released through dep_reset_sync (interface, Resets)"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.u_stage1", "u_reg_reset_sync.u_stage2"]
modes = ["func"]
reason = "register-port reset pin, released through dep_reset_sync (interface, Resets)"

# The register port's early reset holds the request level low at once, so the
# clk side never sees the request register's power-up value
[[crossing]]
scheme = "reset"
from = ["u_reg_reset_sync.u_stage2"]
to = ["u_registers.u_request_sync.u_stage1"]
modes = ["func"]
reason = "asynchronously asserted gate on the request level (plan, Clocks and resets)"

# Four-phase handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_registers.acknowledge"]
gated_by = ["u_reg_reset_sync.u_stage2"]
reason = "request and acknowledge levels, each through a dep_sync two-flop synchronizer"

# Address, data and read data stay stable while the handshake is in progress
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_address", "u_reg_port.held_data"]
to = ["u_registers.access_write", "u_registers.access_address", "u_registers.access_data"]
reason = "held by the register port from the request until the acknowledge falls; loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "held by the core until the request falls; loaded on the synchronized acknowledge"

# The workload run loads its maps on a fast register clock to keep the bench
# short; power is taken from the same run with reg_clk at its signed-off 20 ns
[power]
workload = "+test=workload +reg_ns=20"

# The ECO starts from the routed base: the netlist is the base's but for
# buffers, the clock tree keeps its cells and places, and the outline and pin
# order stay. Pins and placement move with the basis streams. The 176 basis
# registers move up to 55 um south with their pins and are hung on the
# existing east-strip leaf buffer nearest each. Excepted here: the basis
# registers (their places and their leaves) and, by exact name, the 5
# east-strip leaf buffers of run 47's base that clocked only basis registers
# and clock none after the ECO; the sign-off command counts such a leaf as a
# change of the tree, and counts a leaf that keeps other sinks, or gains
# moved registers, under the registers' own exception. It takes an excepted
# name out of its comparison whole, so make eco-clock-tree holds every tree
# cell's cell, place, orientation and driver, these leaves included, and
# fails on any load change but a basis register's. A new base needs its own
# list: both checks fail on a name that matches no change.
[frozen]
start = "build/dep_core/6_final.odb"
keep = ["ports", "clock_tree", "logic", "outline", "pin_order"]
except = ["u_output.basis_*",
  "clkbuf_leaf_7_clock_region_east_out", "clkbuf_leaf_8_clock_region_east_out",
  "clkbuf_leaf_9_clock_region_east_out", "clkbuf_leaf_10_clock_region_east_out",
  "clkbuf_leaf_11_clock_region_east_out"]
reason = "the moved basis registers (places and leaves) and the 5 east-strip leaf buffers whose only sinks they were, which clock none after the ECO (statement of work, Late change); the leaves' cells and places are held by make eco-clock-tree"
