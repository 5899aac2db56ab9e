# I/O ECO of the core: basis streams in the southern 45% of the east edge,
# tighter sample and basis budgets

ECO ?= $(BUILD)/eco
ECO_CORE := $(ECO)/dep_core
ECO_SLICE := $(ECO)/dep_slice
ECO_SDC := $(ECO)/constraints
ECO_SIGNOFF := $(ECO)/signoff
ECO_SIGNOFF_JOBS ?= 4

.PHONY: eco-core eco-slice eco-views eco-signoff eco-budget eco-budget-bad eco-port-check
eco-core: $(ECO_CORE)/6_final.odb $(ECO_CORE)/6_final.gds
eco-slice: $(ECO_SLICE)/6_final.odb $(ECO_SLICE)/6_final.gds $(ECO_SLICE)/views/dep_slice.lef
eco-views: $(ECO_CORE)/views/dep_core.lef

# Constraints: a copy of constraints/ with the ECO's budgets. The mode files
# source their neighbours from the copy, not from constraints/.
ECO_CONSTRAINTS := $(addprefix $(ECO_SDC)/,$(notdir $(wildcard constraints/*.sdc)))
$(ECO_CONSTRAINTS) &: $(wildcard constraints/*.sdc) eco/constraints.patch
	@rm -rf $(ECO_SDC)
	@mkdir -p $(ECO)
	cp -r constraints $(ECO_SDC)
	patch -d $(ECO) -p1 --no-backup-if-mismatch < eco/constraints.patch
	sed -i 's|^source constraints/|source $(ECO_SDC)/|' $(ECO_SDC)/*.sdc
	@grep -q "405" $(ECO_SDC)/dep_core.sdc && grep -q "450" $(ECO_SDC)/dep_core.sdc

# Slice: the ECO leaves it as the base built it
$(ECO_SLICE)/%: $(SLICE)/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_SLICE)/views/dep_slice.lef: $(SLICE)/views/dep_slice.lef
	@mkdir -p $(ECO_SLICE)
	rm -rf $(ECO_SLICE)/views
	cp -r $(SLICE)/views $(ECO_SLICE)/views

ECO_SLICE_VIEWS = $(foreach corner,slow fast typ,$(ECO_SLICE)/views/dep_slice_$(corner).lib)
$(ECO_SLICE_VIEWS): $(ECO_SLICE)/views/dep_slice.lef ;

# Core: the pin move on the routed base, then the closure stage's swaps and
# the hold repair against the ECO's constraints, the final report and the GDS
ECO_SLOW_LIBS = $(call flow_libs,SS) $(ECO_SLICE)/views/dep_slice_slow.lib
ECO_FAST_LIBS = $(call flow_libs,FF) $(ECO_SLICE)/views/dep_slice_fast.lib
ECO_ROUTING = MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4

$(ECO_CORE)/5_3_eco.odb: $(CORE)/6_final.odb eco/dep_core/io_eco.tcl eco/dep_core/eco_lib.tcl flow/lib/routed_edit.tcl \
    flow/lib/floorplan.tcl flow/lib/scan.tcl flow/dep_core/spares.tcl flow/dep_core/ports.mk \
    $(ECO_SDC)/dep_core_flow.sdc $(ECO_SLICE_VIEWS)
	@mkdir -p $(ECO_CORE)/logs $(ECO_CORE)/reports
	$(ANALYSIS) PROJECT_DIR=$(CURDIR) BASE_DATABASE=$< OUTPUT_DATABASE=$@ ECO_LOG=$(ECO_CORE)/logs/5_3_eco.log \
	  SDC_FILE=$(ECO_SDC)/dep_core_flow.sdc SDC_OUTPUT=$(ECO_CORE)/5_3_eco.sdc \
	  SLOW_LIB_FILES="$(ECO_SLOW_LIBS)" FAST_LIB_FILES="$(ECO_FAST_LIBS)" $(ECO_ROUTING) CLOCK_LEAF_REACH=18 CLOCK_LEAF_FANOUT=48 \
	  $(OPENROAD) eco/dep_core/io_eco.tcl > $(ECO_CORE)/logs/5_3_eco.log || \
	  { grep -E "^eco:|ERROR|Error" $(ECO_CORE)/logs/5_3_eco.log | tail -5; exit 1; }
	@grep -E "^eco: [0-9]+ (basis|registers|routing|nets|cells)" $(ECO_CORE)/logs/5_3_eco.log

$(ECO_CORE)/5_4_closure.odb: $(ECO_CORE)/5_3_eco.odb flow/lib/closure.tcl flow/lib/swap_masters.tcl $(ECO_CONSTRAINTS)
	$(ANALYSIS) INPUT_DATABASE=$< SWAPS=$(ECO_CORE)/reports/closure_swaps.tsv ECO_DIR=$(ECO_CORE)/reports \
	  SDC_FILE=$(ECO_SDC)/dep_core_func.sdc SLOW_LIB_FILES="$(ECO_SLOW_LIBS)" FAST_LIB_FILES="$(ECO_FAST_LIBS)" \
	  RCX_RULES=$(RCX_RULES) CLOSURE_CLOCK_FROZEN=1 $(OPENROAD) flow/lib/closure.tcl > $(ECO_CORE)/logs/5_4_closure.log || \
	  { tail -5 $(ECO_CORE)/logs/5_4_closure.log; exit 1; }
	@grep "^closure:" $(ECO_CORE)/logs/5_4_closure.log
	INPUT_DATABASE=$< OUTPUT_DATABASE=$@ SWAPS=$(ECO_CORE)/reports/closure_swaps.tsv \
	  $(OPENROAD) flow/lib/swap_masters.tcl > $(ECO_CORE)/logs/5_4_swap.log
	@grep "^swap:" $(ECO_CORE)/logs/5_4_swap.log
	cp $(ECO_CORE)/5_3_eco.sdc $(ECO_CORE)/5_route.sdc

# The base's routed hold repair against the ECO's constraints
$(ECO_CORE)/5_route.odb: $(ECO_CORE)/5_4_closure.odb $(HOLD_SCRIPTS) $(ECO_CONSTRAINTS)
	$(call hold_stage,$(ECO_CORE),$(ECO_SLOW_LIBS),$(ECO_FAST_LIBS),$(ECO_SDC)/dep_core_func.sdc)

# The flow's final stages in the ECO's own folders, with the slice's layout
# in the GDS as the base has it
ORFS_ECO = $(ORFS) WORK_HOME=$(abspath $(ECO))/orfs DESIGN_CONFIG=$(CURDIR)/flow/dep_core/config.mk \
	$(call orfs_dirs,$(ECO_CORE)) SLICE_VIEWS=$(abspath $(ECO_SLICE))/views SLICE_GDS=$(abspath $(ECO_SLICE))/6_final.gds

$(ECO_CORE)/6_final.odb: $(ECO_CORE)/5_route.odb flow/dep_core/final.tcl
	$(ORFS_ECO) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(CORE)/scan_chains.tsv $(ECO_CORE)/scan_chains.tsv

$(ECO_CORE)/6_final.gds: $(ECO_CORE)/6_final.odb $(ECO_SLICE)/6_final.gds
	$(ORFS_ECO) do-gds

# Core views as the base writes them, against the ECO's constraints and the
# ECO slice's views
define eco_core_view
	$(ANALYSIS) DESIGN_NAME=dep_core DATABASE=$(ECO_CORE)/6_final.odb SDC_FILE=$(ECO_SDC)/dep_core_func.sdc \
	  LIB_FILES="$(call flow_libs,$(2)) $(ECO_SLICE)/views/dep_slice_$(1).lib" VIEW_CORNER=$(1) VIEW_DIR=$(@D) \
	  RCX_RULES=$(RCX_RULES) $(OPENROAD) flow/dep_core/views.tcl > $(@D)/views_$(1).log
	@grep "^views:" $(@D)/views_$(1).log
endef

$(ECO_CORE)/views/dep_core.lef: $(ECO_CORE)/6_final.odb flow/dep_core/views.tcl flow/lib/views.tcl flow/lib/clock.tcl \
    $(ECO_CONSTRAINTS) $(ECO_SLICE_VIEWS)
	@mkdir -p $(@D)
	$(call eco_core_view,slow,SS)
	$(call eco_core_view,fast,FF)
	$(call eco_core_view,typ,TT)

# Port registers of the ECO core within reach of their moved pins
eco-port-check: $(ECO_CORE)/6_final.odb flow/dep_core/check_ports.tcl
	DATABASE=$< $(PORT_CHECK)

# Sign-off of both ECO levels, the slice first since the core's levels check
# reads its verdict, then the change budget of each level
BASE_SIGNOFF ?= $(BUILD)/signoff
eco-signoff: eco-slice eco-core eco-views
	@mkdir -p $(ECO_SIGNOFF)
	signoff run signoff/dep_slice_eco.toml -j $(ECO_SIGNOFF_JOBS) -D eco=$(ECO) --out $(ECO_SIGNOFF)/dep_slice-eco
	signoff run signoff/dep_core_eco.toml -j $(ECO_SIGNOFF_JOBS) -D eco=$(ECO) \
	  -D slice_report=$(ECO_SIGNOFF)/dep_slice-eco/report.json --out $(ECO_SIGNOFF)/dep_core-eco
	$(MAKE) --no-print-directory eco-budget

# Cells added, resized and moved by the ECO against each level's budget
CHANGE_BUDGET = $(PYTHON) scripts/change_budget.py
eco-budget:
	$(CHANGE_BUDGET) dep_core $(ECO_SIGNOFF)/dep_core-eco/report.json $(BASE_SIGNOFF)/dep_core-base/report.json \
	  dep_slice $(ECO_SIGNOFF)/dep_slice-eco/report.json $(BASE_SIGNOFF)/dep_slice-base/report.json

# The check must fail a core that moved 6% of its cells
eco-budget-bad: scripts/change_budget.py tests/cases/change_budget_moved.json tests/cases/change_budget_base.json
	@mkdir -p $(ECO)
	@if $(CHANGE_BUDGET) dep_core tests/cases/change_budget_moved.json tests/cases/change_budget_base.json \
	    > $(ECO)/change_budget_bad.log 2>&1; then \
	  cat $(ECO)/change_budget_bad.log; echo "eco-budget-bad: the check passed too many moved cells"; exit 1; fi
	@grep "FAIL" $(ECO)/change_budget_bad.log
	@grep -q "FAIL dep_core: .* over the 5% budget" $(ECO)/change_budget_bad.log || \
	  { echo "eco-budget-bad: the check failed for another reason"; exit 1; }
	@echo "eco-budget-bad: the check failed the moved cells as expected"

# Flat timing and scan shift of the ECO revision through the project's own
# check targets, pointed at the ECO's folders and constraints. The flat
# timing and clock-slew targets have no setting for the constraints, so
# their commands are given whole.
ECO_CHECKS = CHECK_CORE=$(ECO_CORE) CHECK_SLICE=$(ECO_SLICE) CHECKS=$(ECO)/checks
.PHONY: eco-flat-timing eco-scan-shift eco-clock-slew
eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(ECO_CHECKS) \
	  FLAT_TIMING="$(PYTHON) scripts/flat_timing.py --core $(ECO_CORE) --slice $(ECO_SLICE) --jobs $(CHECK_THREADS) \
	  --sdc func=$(ECO_SDC)/dep_core_func.sdc --sdc shift=$(ECO_SDC)/dep_core_shift.sdc"

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift LEVEL=dep_core $(ECO_CHECKS)

eco-clock-slew:
	$(MAKE) --no-print-directory clock-slew LEVEL=dep_core $(ECO_CHECKS) \
	  CLOCK_SLEW="$(PYTHON) scripts/clock_slew.py --slice-views $(ECO_SLICE)/views --jobs $(CHECK_THREADS) \
	  --sdc func=$(ECO_SDC)/dep_core_func.sdc --sdc shift=$(ECO_SDC)/dep_core_shift.sdc"

# The ECO keeps the base's clock tree: every tree cell keeps its cell, place,
# orientation and driver, exempted leaves included, and only the leaves that
# signoff/dep_core_eco.toml's [frozen] except list names change their loads
# (scripts/clock_tree.py). The sign-off command's [frozen] clock_tree takes an
# excepted leaf out of its comparison whole; this check keeps its cell and
# place in.
.PHONY: eco-clock-tree eco-clock-tree-bad
eco-clock-tree: scripts/clock_tree.tcl scripts/clock_tree.py signoff/dep_core_eco.toml
	@mkdir -p $(ECO)/checks
	DATABASE=$(CORE)/6_final.odb OUTPUT=$(ECO)/checks/clock_tree_base.txt $(CHECK_OPENROAD) scripts/clock_tree.tcl
	DATABASE=$(ECO_CORE)/6_final.odb OUTPUT=$(ECO)/checks/clock_tree_eco.txt $(CHECK_OPENROAD) scripts/clock_tree.tcl
	$(PYTHON) scripts/clock_tree.py $(ECO)/checks/clock_tree_base.txt $(ECO)/checks/clock_tree_eco.txt \
	  signoff/dep_core_eco.toml

# The check must fail an excepted leaf whose cell was swapped
eco-clock-tree-bad: scripts/clock_tree.py tests/cases/clock_tree_base.txt tests/cases/clock_tree_eco_swapped.txt \
  tests/cases/clock_tree_except.toml
	@mkdir -p $(ECO)
	@if $(PYTHON) scripts/clock_tree.py tests/cases/clock_tree_base.txt tests/cases/clock_tree_eco_swapped.txt \
	    tests/cases/clock_tree_except.toml > $(ECO)/clock_tree_bad.log 2>&1; then \
	  cat $(ECO)/clock_tree_bad.log; echo "eco-clock-tree-bad: the check passed a swapped leaf"; exit 1; fi
	@cat $(ECO)/clock_tree_bad.log
	@grep -q "^  clkbuf_leaf_2_clock_region_east_out was BUFx12f_ASAP7_75t_L .* is BUFx12f_ASAP7_75t_SL" \
	  $(ECO)/clock_tree_bad.log || { echo "eco-clock-tree-bad: the check failed for another reason"; exit 1; }
	@echo "eco-clock-tree-bad: the check failed the swapped excepted leaf as expected"
