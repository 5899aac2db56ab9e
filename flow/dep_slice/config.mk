# dep_slice flow settings

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
BLOCK_DIR := $(PROJECT_DIR)/flow/dep_slice

export PLATFORM = asap7
export DESIGN_NAME = dep_slice
export DESIGN_NICKNAME = dep_slice
export FLOW_LIB = $(PROJECT_DIR)/flow/lib

# Synthesis (the netlist comes from flow/lib/synth.tcl)
export CORNER = WC
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
# The flow's SDC is the functional one with scan_en and test_mode free, so
# that the scan enable is buffered and the shift paths get hold repair
export SDC_FILE = $(PROJECT_DIR)/constraints/dep_slice_flow.sdc
export SLICE_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_KEEP = *u_stage1
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/scan.tcl

# Repair timing once cells are placed, not on the bare netlist at the floorplan
export REMOVE_ABC_BUFFERS = 1

# Repair at both corners, with the SRAMs' typical view in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10

# Floorplan: outline, core margin and macro keep-out
include $(PROJECT_DIR)/flow/outline.mk
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = $(SLICE_MARGIN) $(SLICE_MARGIN) \
  $(call calc,$(SLICE_WIDTH) - $(SLICE_MARGIN)) $(call calc,$(SLICE_HEIGHT) - $(SLICE_MARGIN))
# Cell area is taken to grow 5% from placement to routing (tree, hold buffers
# and repair after the tree) until a routed slice measures it. The floorplan
# check applies it before routing.
export ROUTE_GROWTH = 1.05
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LIB)/macros_fixed.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.35
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Stitch the scan chains on the placed flops, and repair setup after
# detailed placement
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/place.tcl

# Clock tree of BUFx12 buffers. The SRAM clock pins are taken off before the
# tree is built and hung on it afterwards, and timing is repaired after the
# SDC has been read again against the built tree.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/clock_repair.tcl
export SRAM_CLOCK_LEAD = 50
