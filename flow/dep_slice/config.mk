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
export SDC_FILE = $(PROJECT_DIR)/constraints/dep_slice_func.sdc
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

# Connect the supplies of added buffers, and repair setup after detailed placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/place.tcl

# Clock tree
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
