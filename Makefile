# Nagano-DEP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
PYTHON ?= python3
BUILD ?= build
NUM_CORES ?= 8
# Threads of the core's detailed routing, which is most of the core's run:
# pinned like NUM_CORES, since the router's result follows its thread count
CORE_ROUTE_CORES ?= 12

SLICE := $(BUILD)/dep_slice
CORE := $(BUILD)/dep_core

.PHONY: all
all: final-slice views-slice final-core views-core

# RTL files as the design descriptions list them
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_FILES := $(call design_files,designs/dep_slice.json)
CORE_FILES := $(call design_files,design.json)

# Cells: RVT first (flops, taps and clock buffers) and LVT in synthesis, all
# at SS. The flow stages may also swap critical cells to SLVT, which keeps
# SLVT to a small share. ABC's area script maps for delay with area recovery,
# which gave the slice better placed timing than the speed script, for 13%
# more cell area.
SYNTH_VT_LIST ?= RVT LVT
VT_LIST ?= RVT LVT SLVT
ABC_SCRIPT ?= $(FLOW_HOME)/scripts/abc_area.script
SYNTH_LIBS := $(filter-out %FAKE.lib,$(foreach vt,$(SYNTH_VT_LIST),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*)))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib

# Yosys maps flops to DFFHQx4 unless it is barred, and DFFHQx4 has no scan twin.
# The flow stages may use SDFH, which the scan swap brings in.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# Synthesis of one level: $(1) top, $(2) files, $(3) black boxes, $(4) parameters
define synthesize
	$(if $(2),,$(error no RTL files are listed for $(1)))
	@mkdir -p $(@D)
	@echo "synth: $(1) from $(words $(2)) files"
	@DESIGN_NAME=$(1) SYNTH_FILES="$(2)" SYNTH_BLACKBOXES="$(3)" SYNTH_PARAMETERS="$(4)" \
	SYNTH_MACROS="fakeram_256x128 fakeram7_64x256" SYNTH_NETLIST=$@ \
	LIB_FILES="$(SYNTH_LIBS) $(MACRO_LIBS)" DFF_LIB_FILE=$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" CLOCK_PERIOD_PS=900 FLOW_HOME=$(FLOW_HOME) \
	ABC_SCRIPT=$(ABC_SCRIPT) ABC_DRIVER_CELL=BUFx2_ASAP7_75t_R ABC_LOAD_IN_FF=3.898 \
	TIEHI_CELL_AND_PORT="TIEHIx1_ASAP7_75t_R H" TIELO_CELL_AND_PORT="TIELOx1_ASAP7_75t_R L" \
	MIN_BUF_CELL_AND_PORTS="BUFx2_ASAP7_75t_R A Y" \
	yosys -q -l $(@D)/synth.log -c flow/lib/synth.tcl
	@$(PYTHON) flow/lib/synth_summary.py $(@D)/synth_stat.txt
endef

# OpenROAD flow stages, one results folder for each level
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) \
	WORK_HOME=$(abspath $(BUILD))/orfs DONT_USE_CELLS='$(FLOW_DONT_USE)' ASAP7_USE_VT='$(VT_LIST)'
orfs_dirs = RESULTS_DIR=$(abspath $(1)) LOG_DIR=$(abspath $(1))/logs \
	REPORTS_DIR=$(abspath $(1))/reports OBJECTS_DIR=$(abspath $(1))/objects
ORFS_SLICE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dep_slice/config.mk $(call orfs_dirs,$(SLICE))
ORFS_CORE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dep_core/config.mk $(call orfs_dirs,$(CORE)) \
	SLICE_VIEWS=$(abspath $(SLICE))/views SLICE_GDS=$(abspath $(SLICE))/6_final.gds

# Analysis sessions outside the flow stages, at one corner
corner_libs = $(filter-out %FAKE.lib,$(foreach vt,$(VT_LIST),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*)))
OPENROAD = openroad -exit -no_splash -threads $(NUM_CORES)
ANALYSIS = FLOW_LIB=$(CURDIR)/flow/lib PLATFORM_DIR=$(PLATFORM_DIR)

# Worst paths: $(1) folder, $(2) level, $(3) level's extra libraries
define report_paths
	@mkdir -p $(@D)
	$(ANALYSIS) DESIGN_NAME=$(2) DATABASE=$(1)/3_place.odb REPORT=$@ SDC_FILE=constraints/$(2)_func.sdc \
	LIB_FILES="$(call corner_libs,SS) $(3)" $(OPENROAD) flow/lib/report_paths.tcl > $(@D)/place_paths.log
	@head -4 $@
endef

# Picture: $(1) database
define layout_image
	QT_QPA_PLATFORM=offscreen DATABASE=$(1) IMAGE=$@ $(OPENROAD) flow/lib/image.tcl > $(@D)/image.log 2>&1
endef

SLICE_SDC := constraints/common.sdc constraints/dep_slice.sdc constraints/dep_slice_func.sdc
SLICE_FLOW_SDC := constraints/common.sdc constraints/dep_slice.sdc constraints/dep_slice_flow.sdc
CORE_SDC := constraints/common.sdc constraints/dep_core.sdc constraints/dep_core_func.sdc
FLOW_LIB := flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/macros_fixed.tcl

# Slice
.PHONY: synth-slice floorplan-slice place-slice cts-slice grt-slice route-slice final-slice views-slice
synth-slice: $(SLICE)/synth.v
floorplan-slice: $(SLICE)/2_floorplan.odb
place-slice: $(SLICE)/3_place.odb $(SLICE)/reports/place_paths.txt $(SLICE)/place.png
cts-slice: $(SLICE)/4_cts.odb
grt-slice: $(SLICE)/5_1_grt.odb
route-slice: $(SLICE)/5_route.odb
final-slice: $(SLICE)/6_final.odb $(SLICE)/6_final.gds $(SLICE)/route.png
views-slice: $(SLICE)/views/dep_slice.lef

$(SLICE)/synth.v: $(SLICE_FILES) designs/dep_slice.json flow/lib/synth.tcl
	$(call synthesize,dep_slice,$(SLICE_FILES),,)

$(SLICE)/1_synth.odb: $(SLICE)/synth.v $(SLICE_FLOW_SDC) flow/dep_slice/config.mk flow/outline.mk
	$(ORFS_SLICE) do-yosys-canonicalize do-yosys do-1_synth

$(SLICE)/2_floorplan.odb: $(SLICE)/1_synth.odb $(FLOW_LIB) $(addprefix flow/dep_slice/,scan.tcl floorplan.tcl pdn.tcl)
	$(ORFS_SLICE) do-floorplan

$(SLICE)/3_3_place_gp.odb: $(SLICE)/2_floorplan.odb flow/dep_slice/stitch.tcl flow/lib/scan.tcl
	$(ORFS_SLICE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE)/3_place.odb: $(SLICE)/3_3_place_gp.odb flow/dep_slice/place.tcl
	$(ORFS_SLICE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(SLICE)/reports/place_paths.txt: $(SLICE)/3_place.odb flow/lib/report_paths.tcl flow/lib/load.tcl
	$(call report_paths,$(SLICE),dep_slice,$(MACRO_LIBS))

$(SLICE)/place.png: $(SLICE)/3_place.odb flow/lib/image.tcl
	$(call layout_image,$(SLICE)/3_place.odb)

# Clock tree, with timing repaired against the built tree
$(SLICE)/4_cts.odb: $(SLICE)/3_place.odb flow/dep_slice/clock.tcl flow/dep_slice/clock_repair.tcl \
    flow/lib/clock.tcl $(SLICE_FLOW_SDC)
	$(ORFS_SLICE) do-cts

# Global route with repair, then detailed route and fill cells
$(SLICE)/5_1_grt.odb: $(SLICE)/4_cts.odb
	$(ORFS_SLICE) do-5_1_grt

$(SLICE)/5_3_fillcell.odb: $(SLICE)/5_1_grt.odb
	$(ORFS_SLICE) do-5_2_route do-5_3_fillcell

# Routed clock-leaf ECO: registers that the tree builder left far from their
# leaf buffer move to a near leaf, and the touched nets are routed again
$(SLICE)/5_3_clock.odb: $(SLICE)/5_3_fillcell.odb flow/lib/clock_leaves.tcl
	INPUT_DATABASE=$< OUTPUT_DATABASE=$@ CLOCK_LEAF_REACH=25 CLOCK_LEAF_FANOUT=30 PLATFORM_DIR=$(PLATFORM_DIR) \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M5 MIN_CLK_ROUTING_LAYER=M4 \
	  $(OPENROAD) flow/lib/clock_leaves.tcl > $(SLICE)/logs/5_3_clock.log || \
	  { tail -5 $(SLICE)/logs/5_3_clock.log; exit 1; }
	@grep "^clock_leaves:" $(SLICE)/logs/5_3_clock.log | tail -3

# Routed closure ECO: threshold-voltage swaps for the last slew, setup and
# hold misses, chosen on extracted wires at both corners and made in a
# session of their own, which keeps the routing
$(SLICE)/5_route.odb: $(SLICE)/5_3_clock.odb flow/lib/closure.tcl flow/lib/swap_masters.tcl $(SLICE_SDC)
	$(ANALYSIS) INPUT_DATABASE=$< SWAPS=$(SLICE)/reports/closure_swaps.tsv ECO_DIR=$(SLICE)/reports \
	  SDC_FILE=constraints/dep_slice_func.sdc SLOW_LIB_FILES="$(call flow_libs,SS)" FAST_LIB_FILES="$(call flow_libs,FF)" \
	  RCX_RULES=$(RCX_RULES) $(OPENROAD) flow/lib/closure.tcl > $(SLICE)/logs/5_4_closure.log || \
	  { tail -5 $(SLICE)/logs/5_4_closure.log; exit 1; }
	@grep "^closure:" $(SLICE)/logs/5_4_closure.log
	INPUT_DATABASE=$< OUTPUT_DATABASE=$@ SWAPS=$(SLICE)/reports/closure_swaps.tsv \
	  $(OPENROAD) flow/lib/swap_masters.tcl > $(SLICE)/logs/5_4_swap.log
	@grep "^swap:" $(SLICE)/logs/5_4_swap.log
	cp $(SLICE)/5_1_grt.sdc $(SLICE)/5_route.sdc

# Final database and GDS
$(SLICE)/6_final.odb: $(SLICE)/5_route.odb
	$(ORFS_SLICE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(SLICE)/6_final.gds: $(SLICE)/6_final.odb
	$(ORFS_SLICE) do-gds

$(SLICE)/route.png: $(SLICE)/6_final.odb flow/lib/image.tcl
	$(call layout_image,$(SLICE)/6_final.odb)

# Cells of one corner as the flow reads them (the kit's later SIMPLE FF
# library is left out, as the platform leaves it out)
flow_libs = $(filter-out %_250407.lib.gz,$(call corner_libs,$(1))) $(MACRO_LIBS)
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Figures of a slice stage: make report-slice STAGE=4_cts
STAGE ?= 6_final
.PHONY: report-slice
report-slice: $(SLICE)/$(STAGE).odb flow/lib/stage_report.tcl flow/lib/clock.tcl
	$(ANALYSIS) DATABASE=$< SDC_FILE=constraints/dep_slice_func.sdc REPORT=$(SLICE)/reports/stage_$(STAGE).txt \
	  SLOW_LIB_FILES="$(call flow_libs,SS)" FAST_LIB_FILES="$(call flow_libs,FF)" RCX_RULES=$(RCX_RULES) \
	  PARASITICS=$(if $(filter 5_route 6_final,$(STAGE)),extracted,estimated) \
	  $(OPENROAD) flow/lib/stage_report.tcl > $(SLICE)/reports/stage_$(STAGE).log
	@cat $(SLICE)/reports/stage_$(STAGE).txt

# Slice views for the core, from the final slice: one Liberty view and SPEF
# a corner, each written in a session of its own, then the abstract, netlist
# and SDC
define write_view
	$(ANALYSIS) DESIGN_NAME=dep_slice DATABASE=$(SLICE)/6_final.odb SDC_FILE=constraints/dep_slice_func.sdc \
	  LIB_FILES="$(call flow_libs,$(2))" VIEW_CORNER=$(1) VIEW_DIR=$(@D) RCX_RULES=$(RCX_RULES) \
	  $(OPENROAD) flow/lib/views.tcl > $(@D)/views_$(1).log
	@grep "^views:" $(@D)/views_$(1).log
endef

$(SLICE)/views/dep_slice.lef: $(SLICE)/6_final.odb flow/lib/views.tcl flow/lib/abstract.tcl flow/lib/clock.tcl $(SLICE_SDC)
	@mkdir -p $(@D)
	$(call write_view,slow,SS)
	$(call write_view,fast,FF)
	$(call write_view,typ,TT)
	$(ANALYSIS) DESIGN_NAME=dep_slice DATABASE=$(SLICE)/6_final.odb SDC_FILE=constraints/dep_slice_func.sdc \
	  LIB_FILES="$(call flow_libs,SS)" VIEW_DIR=$(@D) \
	  $(OPENROAD) flow/lib/abstract.tcl > $(@D)/abstract.log
	@grep "^views:" $(@D)/abstract.log

# Scan chains as the final slice has them, traced against the stitched order
SCAN_CHECK = $(OPENROAD) flow/lib/check_scan.tcl
SCAN_ARGS = FLOW_LIB=$(CURDIR)/flow/lib CHAINS=$(SLICE)/scan_chains.tsv MAX_LENGTH=1200 SCAN_CLOCK=clk SYNC_FIRST='*u_stage1'
.PHONY: scan-check scan-check-bad
scan-check: $(SLICE)/scan_chains_final.tsv

$(SLICE)/scan_chains_final.tsv: $(SLICE)/6_final.odb flow/lib/check_scan.tcl flow/lib/scan.tcl
	$(SCAN_ARGS) DATABASE=$< TRACED=$@ $(SCAN_CHECK) > $(SLICE)/reports/scan_check.log || \
	  { grep "^scan check" $(SLICE)/reports/scan_check.log; exit 1; }
	@grep "^scan check" $(SLICE)/reports/scan_check.log | tail -3

# The check must fail on a placed slice with two flops swapped, one left off
# its chain and a chain that branches
BAD_SCAN := $(BUILD)/scan_bad/3_place.odb
scan-check-bad: $(SLICE)/3_place.odb flow/lib/check_scan.tcl tests/cases/scan_bad_slice.tcl
	@mkdir -p $(dir $(BAD_SCAN))
	DATABASE=$(SLICE)/3_place.odb CHAINS=$(SLICE)/scan_chains.tsv BAD_DATABASE=$(BAD_SCAN) \
	  $(OPENROAD) tests/cases/scan_bad_slice.tcl > $(dir $(BAD_SCAN))/make.log
	@if $(SCAN_ARGS) DATABASE=$(BAD_SCAN) TRACED=$(dir $(BAD_SCAN))/traced.tsv $(SCAN_CHECK) > $(dir $(BAD_SCAN))/check.log; then \
	  cat $(dir $(BAD_SCAN))/check.log; echo "scan-check-bad: the check passed bad chains"; exit 1; fi
	@grep "scan check: FAIL" $(dir $(BAD_SCAN))/check.log
	@for expected in "chain 0 has the stitched order of .*differs at position 10" "chain 1 runs .*stops at" \
	    "chain 2 runs .*stops at a branch" "every scan flop is on exactly one chain"; do \
	  grep -q "FAIL  $$expected" $(dir $(BAD_SCAN))/check.log || { echo "scan-check-bad: missed '$$expected'"; exit 1; }; done
	@echo "scan-check-bad: the check failed the bad chains as expected"

# Core
.PHONY: synth-core floorplan-core place-core cts-core grt-core route-core final-core views-core
synth-core: $(CORE)/synth.v
floorplan-core: $(CORE)/2_floorplan.odb
place-core: $(CORE)/3_place.odb $(CORE)/reports/place_paths.txt $(CORE)/place.png
cts-core: $(CORE)/4_cts.odb
grt-core: $(CORE)/5_1_grt.odb
route-core: $(CORE)/5_route.odb
final-core: $(CORE)/6_final.odb $(CORE)/6_final.gds $(CORE)/route.png
views-core: $(CORE)/views/dep_core.lef

CORE_FLOW_SDC := constraints/common.sdc constraints/dep_core.sdc constraints/dep_core_flow.sdc

$(CORE)/synth.v: $(CORE_FILES) design.json flow/lib/synth.tcl
	$(call synthesize,dep_core,$(CORE_FILES),dep_slice,)

$(CORE)/1_synth.odb: $(CORE)/synth.v $(CORE_FLOW_SDC) flow/dep_core/config.mk flow/outline.mk $(SLICE)/views/dep_slice.lef
	$(ORFS_CORE) do-yosys-canonicalize do-yosys do-1_synth

$(CORE)/2_floorplan.odb: $(CORE)/1_synth.odb $(FLOW_LIB) $(addprefix flow/dep_core/,scan.tcl floorplan.tcl pdn.tcl)
	$(ORFS_CORE) do-floorplan

$(CORE)/3_3_place_gp.odb: $(CORE)/2_floorplan.odb $(addprefix flow/dep_core/,port_registers.tcl stitch.tcl spares.tcl) \
    flow/lib/scan.tcl
	$(ORFS_CORE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(CORE)/3_place.odb: $(CORE)/3_3_place_gp.odb flow/dep_core/place.tcl
	$(ORFS_CORE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(CORE)/reports/place_paths.txt: $(CORE)/3_place.odb flow/lib/report_paths.tcl flow/lib/load.tcl
	$(call report_paths,$(CORE),dep_core,$(LIB_DIR)/fakeram7_64x256.lib $(SLICE)/views/dep_slice_slow.lib)

$(CORE)/place.png: $(CORE)/3_place.odb flow/lib/image.tcl
	$(call layout_image,$(CORE)/3_place.odb)

# Clock tree, with the SRAMs hung early and timing repaired against the built tree
$(CORE)/4_cts.odb: $(CORE)/3_place.odb $(addprefix flow/dep_core/,clock.tcl clock_repair.tcl tree.tcl legalize.tcl config.mk) \
    flow/lib/clock.tcl flow/lib/scan.tcl $(CORE_FLOW_SDC)
	$(ORFS_CORE) do-cts

# The legalizer's reach at the core, as flow/dep_core/config.mk gives it to
# the flow's stages
CORE_LEGALIZER_REACH := -max_displacement {1200 400}

# Global route with repair, then slew repair to 25% under the limits, setup
# repair to 10 ps and hold repair to 10 ps again in a session of its own on
# a fresh global route (flow/dep_core/grt_hold.tcl), which writes the
# database that detailed routing reads
$(CORE)/5_1_grt.odb: $(CORE)/4_cts.odb flow/dep_core/legalize.tcl flow/dep_core/output_buffers.tcl \
    flow/dep_core/grt_hold.tcl flow/lib/routed_edit.tcl
	$(ORFS_CORE) do-5_1_grt
	mv $@ $(CORE)/5_1_grt_flow.odb
	$(ANALYSIS) INPUT_DATABASE=$(CORE)/5_1_grt_flow.odb OUTPUT_DATABASE=$@ SDC_FILE=$(CORE)/5_1_grt.sdc \
	  SLOW_LIB_FILES="$(CORE_SLOW_LIBS)" FAST_LIB_FILES="$(CORE_FAST_LIBS)" GRT_SETUP_MARGIN=10 GRT_HOLD_MARGIN=10 GRT_SLEW_MARGIN=25 \
	  LEGALIZER_REACH='$(CORE_LEGALIZER_REACH)' \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' $(HOLD_ROUTING) \
	  $(OPENROAD) flow/dep_core/grt_hold.tcl > $(CORE)/logs/5_1_hold.log || \
	  { tail -5 $(CORE)/logs/5_1_hold.log; exit 1; }
	@grep "^grt_hold:" $(CORE)/logs/5_1_hold.log

$(CORE)/5_3_fillcell.odb: $(CORE)/5_1_grt.odb
	$(ORFS_CORE) NUM_CORES=$(CORE_ROUTE_CORES) do-5_2_route do-5_3_fillcell

# Routed clock and slew ECO (CORE_CLOCK_REPAIR=1, run 11): clock nets whose
# loads see more than the target slew are split among copies of their buffer
# and routed again on M4 to M7, data drivers with a slew miss at SS get a
# stronger drive, and the closure swaps are followed by hold buffers. The
# default chain, which built run 10, goes from the fill cells straight to the
# closure swaps.
CORE_CLOCK_REPAIR ?= 0
CORE_FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
CLOCK_SLEW_TARGET := 50
define measure_wires
	$(ANALYSIS) INPUT_DATABASE=$(1) STAGE_LABEL=$(2) REPAIRS=$(3) ECO_DIR=$(CORE)/reports SDC_FILE=constraints/dep_core_func.sdc \
	  SIGNOFF_CORNER=TT TYPICAL_LIB_FILES="$(call flow_libs,TT) $(SLICE)/views/dep_slice_typ.lib" \
	  SLOW_LIB_FILES="$(CORE_SLOW_LIBS)" RCX_RULES=$(RCX_RULES) CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET) SLEW_MARGIN=5 \
	  $(OPENROAD) flow/dep_core/clock_wires.tcl
endef
$(CORE)/5_3_clock.odb: $(CORE)/5_3_fillcell.odb flow/dep_core/clock_wires.tcl flow/dep_core/clock_wires_apply.tcl $(CORE_SDC)
	$(call measure_wires,$<,before,$(CORE)/reports/clock_wires.tsv) > $(CORE)/logs/5_3_clock_before.log || \
	  { tail -5 $(CORE)/logs/5_3_clock_before.log; exit 1; }
	@grep "^clock_wires: [a-z]" $(CORE)/logs/5_3_clock_before.log
	$(ANALYSIS) INPUT_DATABASE=$< OUTPUT_DATABASE=$@ REPAIRS=$(CORE)/reports/clock_wires.tsv \
	  CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET) CLOCK_SPLIT_LOADS=4 FILL_CELLS="$(CORE_FILL_CELLS)" \
	  MIN_CLK_ROUTING_LAYER=M4 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(OPENROAD) flow/dep_core/clock_wires_apply.tcl > $(CORE)/logs/5_3_clock.log || \
	  { tail -5 $(CORE)/logs/5_3_clock.log; exit 1; }
	@grep "^clock_wires:" $(CORE)/logs/5_3_clock.log | tail -2
	$(call measure_wires,$@,after,$(CORE)/reports/clock_wires_after.tsv) > $(CORE)/logs/5_3_clock_after.log || \
	  { tail -5 $(CORE)/logs/5_3_clock_after.log; exit 1; }
	@grep "^clock_wires: [a-z]" $(CORE)/logs/5_3_clock_after.log

ifeq ($(CORE_CLOCK_REPAIR),1)
CORE_CLOSURE_INPUT := $(CORE)/5_3_clock.odb
else
CORE_CLOSURE_INPUT := $(CORE)/5_3_fillcell.odb
endif

# Routed closure ECO: threshold-voltage swaps for the last slew, setup and
# hold misses, chosen on extracted wires at both corners and made in a
# session of their own
CORE_SLOW_LIBS = $(call flow_libs,SS) $(SLICE)/views/dep_slice_slow.lib
CORE_FAST_LIBS = $(call flow_libs,FF) $(SLICE)/views/dep_slice_fast.lib
$(CORE)/5_4_closure.odb: $(CORE_CLOSURE_INPUT) flow/lib/closure.tcl flow/lib/swap_masters.tcl $(CORE_SDC)
	$(ANALYSIS) INPUT_DATABASE=$< SWAPS=$(CORE)/reports/closure_swaps.tsv ECO_DIR=$(CORE)/reports \
	  SDC_FILE=constraints/dep_core_func.sdc SLOW_LIB_FILES="$(CORE_SLOW_LIBS)" FAST_LIB_FILES="$(CORE_FAST_LIBS)" \
	  RCX_RULES=$(RCX_RULES) $(OPENROAD) flow/lib/closure.tcl > $(CORE)/logs/5_4_closure.log || \
	  { tail -5 $(CORE)/logs/5_4_closure.log; exit 1; }
	@grep "^closure:" $(CORE)/logs/5_4_closure.log
	INPUT_DATABASE=$< OUTPUT_DATABASE=$@ SWAPS=$(CORE)/reports/closure_swaps.tsv \
	  $(OPENROAD) flow/lib/swap_masters.tcl > $(CORE)/logs/5_4_swap.log
	@grep "^swap:" $(CORE)/logs/5_4_swap.log
	cp $(CORE)/5_1_grt.sdc $(CORE)/5_route.sdc

# Routed hold repair: buffers beside the hold misses at FF that the swaps
# leave, chosen on extracted wires in one session and placed and routed in
# another, with fill and decap cleared only around them. With no miss the
# database passes unchanged. $(1) folder, $(2) SS libraries, $(3) FF
# libraries, $(4) functional SDC.
define hold_stage
	$(ANALYSIS) HOLD_STEP=measure ECO_DIR=$(1)/reports REPAIRS=$(1)/reports/hold_buffers.tsv $(HOLD_ARGS) \
	  SLOW_LIB_FILES="$(2)" FAST_LIB_FILES="$(3)" INPUT_DATABASE=$< SDC_FILE=$(4) RCX_RULES=$(RCX_RULES) \
	  $(OPENROAD) flow/dep_core/hold_buffers.tcl > $(1)/logs/5_5_hold_measure.log || \
	  { tail -5 $(1)/logs/5_5_hold_measure.log; exit 1; }
	@grep "^hold_buffers:" $(1)/logs/5_5_hold_measure.log
	@if [ -s $(1)/reports/hold_buffers.tsv ]; then \
	  $(ANALYSIS) HOLD_STEP=apply ECO_DIR=$(1)/reports REPAIRS=$(1)/reports/hold_buffers.tsv $(HOLD_ARGS) \
	    FAST_LIB_FILES="$(3)" INPUT_DATABASE=$< OUTPUT_DATABASE=$@ HOLD_LOG=$(1)/logs/5_5_hold.log $(HOLD_ROUTING) \
	    $(OPENROAD) flow/dep_core/hold_buffers.tcl > $(1)/logs/5_5_hold.log || \
	    { grep -E "^hold_buffers:|ERROR|Error" $(1)/logs/5_5_hold.log | tail -5; exit 1; }; \
	  grep "^hold_buffers: [0-9]" $(1)/logs/5_5_hold.log; \
	else \
	  cp $< $@; echo "hold_buffers: no endpoint to repair, $< passed unchanged"; \
	fi
endef
HOLD_ARGS = HOLD_MARGIN=3 HOLD_BUFFER_DELAY=7 HOLD_BUFFER_CELL=BUFx2_ASAP7_75t_R HOLD_CLEAR_X=5 HOLD_CLEAR_Y=3
HOLD_ROUTING = MIN_CLK_ROUTING_LAYER=M4 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7
HOLD_SCRIPTS = flow/dep_core/hold_buffers.tcl flow/lib/routed_edit.tcl flow/lib/scan.tcl

$(CORE)/5_route.odb: $(CORE)/5_4_closure.odb $(HOLD_SCRIPTS) $(CORE_SDC)
	$(call hold_stage,$(CORE),$(CORE_SLOW_LIBS),$(CORE_FAST_LIBS),constraints/dep_core_func.sdc)

# Final database, and the GDS with the slice's own layout
$(CORE)/6_final.odb: $(CORE)/5_route.odb flow/dep_core/final.tcl
	$(ORFS_CORE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(CORE)/6_final.gds: $(CORE)/6_final.odb $(SLICE)/6_final.gds
	$(ORFS_CORE) do-gds

$(CORE)/route.png: $(CORE)/6_final.odb flow/lib/image.tcl
	$(call layout_image,$(CORE)/6_final.odb)

# Core views: one Liberty view and SPEF a corner, each written in a session
# of its own with the slice's view of that corner, and the abstract, netlist
# and SDC in the slow session
define core_view
	$(ANALYSIS) DESIGN_NAME=dep_core DATABASE=$(CORE)/6_final.odb SDC_FILE=constraints/dep_core_func.sdc \
	  LIB_FILES="$(call flow_libs,$(2)) $(SLICE)/views/dep_slice_$(1).lib" VIEW_CORNER=$(1) VIEW_DIR=$(@D) \
	  RCX_RULES=$(RCX_RULES) $(OPENROAD) flow/dep_core/views.tcl > $(@D)/views_$(1).log
	@grep "^views:" $(@D)/views_$(1).log
endef

$(CORE)/views/dep_core.lef: $(CORE)/6_final.odb flow/dep_core/views.tcl flow/lib/views.tcl flow/lib/clock.tcl $(CORE_SDC) \
    $(foreach corner,slow fast typ,$(SLICE)/views/dep_slice_$(corner).lib)
	@mkdir -p $(@D)
	$(call core_view,slow,SS)
	$(call core_view,fast,FF)
	$(call core_view,typ,TT)

# Port register check on the placed core. The check must fail on a core
# whose basis0_data[5] register stands 60 um from its pin.
include flow/dep_core/ports.mk
PORT_CHECK = FLOW_LIB=$(CURDIR)/flow/lib $(OPENROAD) flow/dep_core/check_ports.tcl
BAD_PORTS := $(BUILD)/ports_bad/3_place.odb
.PHONY: port-check-core port-check-core-bad
port-check-core: $(CORE)/3_place.odb flow/dep_core/check_ports.tcl flow/dep_core/spares.tcl
	DATABASE=$(CORE)/3_place.odb $(PORT_CHECK)

port-check-core-bad: $(CORE)/3_place.odb flow/dep_core/check_ports.tcl tests/cases/port_registers_bad_core.tcl
	@mkdir -p $(dir $(BAD_PORTS))
	DATABASE=$(CORE)/3_place.odb BAD_DATABASE=$(BAD_PORTS) FLOW_LIB=$(CURDIR)/flow/lib \
	  $(OPENROAD) tests/cases/port_registers_bad_core.tcl
	@if DATABASE=$(BAD_PORTS) $(PORT_CHECK) > $(dir $(BAD_PORTS))/check.log; then \
	  cat $(dir $(BAD_PORTS))/check.log; echo "port-check-core-bad: the check passed a misplaced register"; exit 1; fi
	@grep "ports: FAIL" $(dir $(BAD_PORTS))/check.log
	@grep -q "ports: FAIL 1 port registers beyond" $(dir $(BAD_PORTS))/check.log || \
	  { echo "port-check-core-bad: the check failed for another reason"; exit 1; }
	@echo "port-check-core-bad: the check failed the misplaced register as expected"

# Flow checks of the globally placed slice: unconstrained endpoints,
# unmatched constraints, illegal macros and unconnected supplies
.PHONY: check-flow-slice
check-flow-slice: $(SLICE)/3_3_place_gp.odb flow/lib/check_flow.tcl
	$(ANALYSIS) DATABASE=$(SLICE)/3_3_place_gp.odb SDC_FILE=constraints/dep_slice_func.sdc \
	LIB_FILES="$(call corner_libs,SS) $(MACRO_LIBS)" $(OPENROAD) flow/lib/check_flow.tcl

# Floorplan and scan targets, on the globally placed database that CI builds
CHECK_FLOORPLAN = $(OPENROAD) scripts/check_floorplan.tcl
.PHONY: floorplan-check floorplan-check-core floorplan-check-bad
floorplan-check: $(SLICE)/3_3_place_gp.odb scripts/check_floorplan.tcl
	LEVEL=dep_slice STAGE=global DATABASE=$(SLICE)/3_3_place_gp.odb $(CHECK_FLOORPLAN)

floorplan-check-core: $(CORE)/3_3_place_gp.odb scripts/check_floorplan.tcl
	LEVEL=dep_core STAGE=global DATABASE=$(CORE)/3_3_place_gp.odb $(CHECK_FLOORPLAN)

# The check must fail on a slice with an SRAM turned by a quarter, a pin on the wrong edge
# and a keep-out without its blockage
BAD_FLOORPLAN := $(BUILD)/floorplan_bad/3_place.odb
floorplan-check-bad: $(SLICE)/3_3_place_gp.odb scripts/check_floorplan.tcl tests/cases/floorplan_bad_slice.tcl
	@mkdir -p $(dir $(BAD_FLOORPLAN))
	DATABASE=$(SLICE)/3_3_place_gp.odb BAD_DATABASE=$(BAD_FLOORPLAN) $(OPENROAD) tests/cases/floorplan_bad_slice.tcl
	@if LEVEL=dep_slice STAGE=global DATABASE=$(BAD_FLOORPLAN) $(CHECK_FLOORPLAN) > $(dir $(BAD_FLOORPLAN))/check.log; then \
	  cat $(dir $(BAD_FLOORPLAN))/check.log; echo "floorplan-check-bad: the check passed a bad floorplan"; exit 1; fi
	@grep "check: FAIL" $(dir $(BAD_FLOORPLAN))/check.log
	@for expected in "u_gain_low0.u_macro is R180" "u_gain_low0.u_macro keeps its gate direction" "pins on the north edge" "blockage covers"; do \
	  grep -q "FAIL .*$$expected" $(dir $(BAD_FLOORPLAN))/check.log || { echo "floorplan-check-bad: missed '$$expected'"; exit 1; }; done
	@echo "floorplan-check-bad: the check failed the bad floorplan as expected"

# Continuous integration: the slice through global placement with its flow
# checks, and the core's synthesized netlist, where the early sign-off reads
# them
CI := build/ci
.PHONY: ci-flow
ci-flow: $(SLICE)/3_3_place_gp.odb $(CORE)/synth.v
	$(MAKE) --no-print-directory check-flow-slice
	mkdir -p $(CI)/dep_slice $(CI)/dep_core
	cp $(SLICE)/3_3_place_gp.odb $(CI)/dep_slice/3_place.odb
	cp $(CORE)/synth.v $(CI)/dep_core/synth.v

.PHONY: clean
clean:
	rm -rf $(SLICE) $(CORE) $(BUILD)/orfs $(BUILD)/floorplan_bad $(CI)

# Project checks kept beside the floorplan check
include scripts/checks.mk
include eco/eco.mk
