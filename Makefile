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
BASIS_MULTIPLIERS ?= 5

SLICE := $(BUILD)/dep_slice
CORE := $(BUILD)/dep_core

.PHONY: all
all: place-core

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
	SLICE_VIEWS=$(abspath $(SLICE))/views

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
CORE_SDC := constraints/common.sdc constraints/dep_core.sdc constraints/dep_core_func.sdc
FLOW_LIB := flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/macros_fixed.tcl

# Slice
.PHONY: synth-slice floorplan-slice place-slice views-slice
synth-slice: $(SLICE)/synth.v
floorplan-slice: $(SLICE)/2_floorplan.odb
place-slice: $(SLICE)/3_place.odb $(SLICE)/reports/place_paths.txt $(SLICE)/place.png
views-slice: $(SLICE)/views/dep_slice.lef

$(SLICE)/synth.v: $(SLICE_FILES) designs/dep_slice.json flow/lib/synth.tcl
	$(call synthesize,dep_slice,$(SLICE_FILES),,BASIS_MULTIPLIERS=$(BASIS_MULTIPLIERS))

$(SLICE)/1_synth.odb: $(SLICE)/synth.v $(SLICE_SDC) flow/dep_slice/config.mk flow/outline.mk
	$(ORFS_SLICE) do-yosys-canonicalize do-yosys do-1_synth

$(SLICE)/2_floorplan.odb: $(SLICE)/1_synth.odb $(FLOW_LIB) $(wildcard flow/dep_slice/*.tcl)
	$(ORFS_SLICE) do-floorplan

$(SLICE)/3_3_place_gp.odb: $(SLICE)/2_floorplan.odb flow/lib/connect.tcl
	$(ORFS_SLICE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE)/3_place.odb: $(SLICE)/3_3_place_gp.odb flow/dep_slice/place.tcl
	$(ORFS_SLICE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(SLICE)/reports/place_paths.txt: $(SLICE)/3_place.odb flow/lib/report_paths.tcl flow/lib/load.tcl
	$(call report_paths,$(SLICE),dep_slice,$(MACRO_LIBS))

$(SLICE)/place.png: $(SLICE)/3_place.odb flow/lib/image.tcl
	$(call layout_image,$(SLICE)/3_place.odb)

# Slice views for the core, from the placed slice: the abstract, and one
# Liberty view a corner, each written in a session of its own
$(SLICE)/views/dep_slice.lef: $(SLICE)/3_place.odb flow/lib/views.tcl flow/lib/load.tcl $(SLICE_SDC)
	@mkdir -p $(@D)
	for corner in slow:SS:1 fast:FF:0 typ:TT:0; do \
	  IFS=: read name kit abstract <<< "$$corner"; \
	  libs=$$(ls $(foreach vt,$(VT_LIST),$(LIB_DIR)/asap7sc7p5t_*_$(vt)_$${kit}_nldm_2*) | tr '\n' ' '); \
	  $(ANALYSIS) DESIGN_NAME=dep_slice DATABASE=$(SLICE)/3_place.odb SDC_FILE=constraints/dep_slice_func.sdc \
	  LIB_FILES="$$libs $(MACRO_LIBS)" VIEW_CORNER=$$name VIEW_DIR=$(@D) WRITE_ABSTRACT=$$abstract \
	  $(OPENROAD) flow/lib/views.tcl > $(@D)/views_$$name.log || exit 1; \
	  grep "^views:" $(@D)/views_$$name.log; \
	done

# Core
.PHONY: synth-core floorplan-core place-core
synth-core: $(CORE)/synth.v
floorplan-core: $(CORE)/2_floorplan.odb
place-core: $(CORE)/3_place.odb $(CORE)/reports/place_paths.txt $(CORE)/place.png

$(CORE)/synth.v: $(CORE_FILES) design.json flow/lib/synth.tcl
	$(call synthesize,dep_core,$(CORE_FILES),dep_slice,)

$(CORE)/1_synth.odb: $(CORE)/synth.v $(CORE_SDC) flow/dep_core/config.mk flow/outline.mk $(SLICE)/views/dep_slice.lef
	$(ORFS_CORE) do-yosys-canonicalize do-yosys do-1_synth

$(CORE)/2_floorplan.odb: $(CORE)/1_synth.odb $(FLOW_LIB) $(wildcard flow/dep_core/*.tcl)
	$(ORFS_CORE) do-floorplan

$(CORE)/3_3_place_gp.odb: $(CORE)/2_floorplan.odb flow/lib/connect.tcl
	$(ORFS_CORE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(CORE)/3_place.odb: $(CORE)/3_3_place_gp.odb flow/dep_core/place.tcl
	$(ORFS_CORE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(CORE)/reports/place_paths.txt: $(CORE)/3_place.odb flow/lib/report_paths.tcl flow/lib/load.tcl
	$(call report_paths,$(CORE),dep_core,$(LIB_DIR)/fakeram7_64x256.lib $(SLICE)/views/dep_slice_slow.lib)

$(CORE)/place.png: $(CORE)/3_place.odb flow/lib/image.tcl
	$(call layout_image,$(CORE)/3_place.odb)

# Trial synthesis of the slice's multiplier count
TRIALS := 3 4 5
.PHONY: trial-synth
trial-synth: $(foreach count,$(TRIALS),$(BUILD)/trial/multipliers_$(count)/synth.v)

$(BUILD)/trial/multipliers_%/synth.v: $(SLICE_FILES) designs/dep_slice.json flow/lib/synth.tcl
	$(call synthesize,dep_slice,$(SLICE_FILES),,BASIS_MULTIPLIERS=$*)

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

# The check must fail on a slice with a turned SRAM, a pin on the wrong edge
# and a keep-out without its blockage
BAD_FLOORPLAN := $(BUILD)/floorplan_bad/3_place.odb
floorplan-check-bad: $(SLICE)/3_3_place_gp.odb scripts/check_floorplan.tcl tests/cases/floorplan_bad_slice.tcl
	@mkdir -p $(dir $(BAD_FLOORPLAN))
	DATABASE=$(SLICE)/3_3_place_gp.odb BAD_DATABASE=$(BAD_FLOORPLAN) $(OPENROAD) tests/cases/floorplan_bad_slice.tcl
	@if LEVEL=dep_slice STAGE=global DATABASE=$(BAD_FLOORPLAN) $(CHECK_FLOORPLAN) > $(dir $(BAD_FLOORPLAN))/check.log; then \
	  cat $(dir $(BAD_FLOORPLAN))/check.log; echo "floorplan-check-bad: the check passed a bad floorplan"; exit 1; fi
	@grep "check: FAIL" $(dir $(BAD_FLOORPLAN))/check.log
	@for expected in "u_gain_low0.u_macro is R180" "pins on the north edge" "blockage covers"; do \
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
	rm -rf $(SLICE) $(CORE) $(BUILD)/orfs $(BUILD)/trial $(BUILD)/floorplan_bad $(CI)

# Project checks kept beside the floorplan check
include scripts/checks.mk
