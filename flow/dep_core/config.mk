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
export SDC_FILE = $(PROJECT_DIR)/constraints/dep_core_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(SLICE_VIEWS)/dep_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(SLICE_VIEWS)/dep_slice_slow.lib

# Scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_KEEP = *u_stage1
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/scan.tcl

# Repair timing once cells are placed, not on the bare netlist at the floorplan
export REMOVE_ABC_BUFFERS = 1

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
# channel or strip, up to half a slice away
export DETAIL_PLACEMENT_ARGS = -max_displacement {1200 400}
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Connect the supplies of added buffers, and repair setup after detailed placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/place.tcl

# Clock tree
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
