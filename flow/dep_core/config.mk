# dep_core flow settings

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
BLOCK_DIR := $(PROJECT_DIR)/flow/dep_core

export PLATFORM = asap7
export DESIGN_NAME = dep_core
export DESIGN_NICKNAME = dep_core
export FLOW_LIB = $(PROJECT_DIR)/flow/lib

# Synthesis (the netlist comes from flow/lib/synth.tcl, with the slice as a
# black box that the slice's views stand for)
export CORNER = WC
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
# The flow's SDC is the functional one with scan_en and test_mode free, so
# that both get buffer trees and the shift paths get hold repair
export SDC_FILE = $(PROJECT_DIR)/constraints/dep_core_flow.sdc
export CORE_SDC = $(SDC_FILE)
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(SLICE_VIEWS)/dep_slice.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(SLICE_VIEWS)/dep_slice_slow.lib

# Scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_KEEP = *u_stage1
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/scan.tcl

# Repair timing once cells are placed, not on the bare netlist at the floorplan
export REMOVE_ABC_BUFFERS = 1

# Repair at both corners, with each corner's view of the slices and the
# SRAMs' typical view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(SLICE_VIEWS)/dep_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(SLICE_VIEWS)/dep_slice_fast.lib
export HOLD_SLACK_MARGIN = 10

# Floorplan: outline, core margin and macro keep-out
include $(PROJECT_DIR)/flow/outline.mk
export CHANNEL
export NORTH_STRIP
export DIE_AREA = 0 0 $(CORE_WIDTH) $(CORE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) \
  $(call calc,$(CORE_WIDTH) - $(CORE_MARGIN)) $(call calc,$(CORE_HEIGHT) - $(CORE_MARGIN))
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LIB)/macros_fixed.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.50
# Let the legalizer move a buffer that repair left over a slice out to a
# channel or strip, up to half a slice away, in every stage that legalizes
export LEGALIZER_REACH = -max_displacement {1200 400}
export DETAIL_PLACEMENT_ARGS = $(LEGALIZER_REACH)
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/output_buffers.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Hold the sample and basis port registers beside their pins during global
# placement. Then stitch the top's scan chains, check the port registers
# and add the spare cells, and repair setup after detailed placement.
include $(BLOCK_DIR)/ports.mk
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/place.tcl

# Clock tree. Root buffers stand at both clock ports. The core clock's free
# registers are split by region (the north strip above each slice, the east
# strip) and its clock gates into clusters of like size, each behind a buffer
# of its own, and the tree builder builds only the trees below those buffers
# and below each gate (clock.tcl). The regions and clusters are then delayed
# onto one edge, the slices get a trunk with a driver beside each clock pin,
# placed early by the slice's insertion delay, and the SRAM clock pins hang on
# the tree 80 ps early. Port registers that the tree clocks more than 15 ps
# before the top's mean get a buffer ahead of their clock pins. Timing is then
# repaired after the SDC has been read again against the built tree.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 25
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export SLICE_CLOCK_DRIVER = BUFx16f_ASAP7_75t_L
export CLOCK_GATE_CELL = ICGx3_ASAP7_75t_R
# Clock gates per cluster buffer: twelve gates over 60 um gave 66 ps at TT
# after routing (run 28)
export GATE_CLUSTER_SPAN = 30
export GATE_CLUSTER_SIZE = 6
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/clock_repair.tcl
export SRAM_CLOCK_LEAD = 80
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_TOLERANCE = 15
export CLOCK_STEP_TOLERANCE = 8
# Longest wire (um, on the placement) of the slice trunk: the router took
# the trunk's wires up to 1.6 times as long round the crowded tracks above
# the slices, and a root net of 2 x 60 um gave 103.8 ps at SS (run 28)
export CLOCK_TRUNK_SEGMENT = 40
# Longest clock wire that the tree stage repeats. 40 and 60 um put repeaters
# into the tree builder's own level nets and spread the top's registers over
# 102 and 52 ps, against 37 ps at 80 um (run 30)
export CLOCK_WIRE_LENGTH = 80
# Longest wire (um, pin to pin on the placement) of the clock's distribution
# above the tree builder's trees: on run 30's routed core every such wire of
# at most 50 um met 60 ps at TT, and the two that missed were 56 and 101 um
export CLOCK_REPEAT_LENGTH = 50
export CLOCK_LEAF_DISTANCE = 15
# Slew (ps, at SS on the placement's estimate) over which the tree stage
# splits a tree builder's net, and the layer on which it judges leaf wires
export CLOCK_SPLIT_SLEW = 55
export CLOCK_LEAF_LAYER = M3

# Final report: resistances of the M8 and M9 straps, which the platform leaves out
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final.tcl

# GDS: the slice's own layout for its four copies. The platform has no layout
# of fakeram7_64x256, so its cell stays empty.
export ADDITIONAL_GDS = $(SLICE_GDS)
