# Project checks

BUILD ?= build
PYTHON ?= python3
CHECKS := $(BUILD)/checks

# Four-state reset simulation, on the RTL or, with XSIM_NETLIST, on netlists
XSIM_NETLIST ?=
XSIM_ARGS ?=
.PHONY: xsim xsim-bad xsim-bad-reset
xsim:
	scripts/xsim_reset.sh $(XSIM_ARGS) $(XSIM_NETLIST)

# The simulation must fail on an RTL copy whose slice keeps map_error through reset
xsim-bad: scripts/xsim_reset.sh tests/xsim/dep_core_xsim_tb.sv tests/cases/xsim_bad/unreset_map_error.patch
	@mkdir -p $(CHECKS)
	@if scripts/xsim_reset.sh --patch tests/cases/xsim_bad/unreset_map_error.patch \
	  --work $(CHECKS)/xsim/bad > $(CHECKS)/xsim_bad.log 2>&1; then \
	  cat $(CHECKS)/xsim_bad.log; echo "xsim-bad: the simulation passed an unreset map_error"; exit 1; fi
	@grep -E "^xsim: u_slice[0-3].map_error unknown|^xsim_reset: FAIL" $(CHECKS)/xsim_bad.log
	@grep -q "^xsim: u_slice0.map_error unknown" $(CHECKS)/xsim_bad.log || \
	  { echo "xsim-bad: the simulation failed, but not on map_error"; exit 1; }
	@echo "xsim-bad: the simulation failed the unreset map_error as expected"

# The simulation must fail on an RTL copy whose reset synchronizer asserts
# the domain's reset at once, off the clock edges
xsim-bad-reset: scripts/xsim_reset.sh tests/xsim/dep_core_xsim_tb.sv tests/cases/xsim_bad/untimed_reset_assertion.patch
	@mkdir -p $(CHECKS)
	@if scripts/xsim_reset.sh --patch tests/cases/xsim_bad/untimed_reset_assertion.patch \
	  --work $(CHECKS)/xsim/bad_reset > $(CHECKS)/xsim_bad_reset.log 2>&1; then \
	  cat $(CHECKS)/xsim_bad_reset.log; echo "xsim-bad-reset: the simulation passed a reset asserted off the clock edges"; exit 1; fi
	@grep -E "^xsim: FAIL (core_rst_n|register_port_rst_n) became" $(CHECKS)/xsim_bad_reset.log | head -n 4
	@grep -q "^xsim: FAIL core_rst_n became 0" $(CHECKS)/xsim_bad_reset.log || \
	  { echo "xsim-bad-reset: the simulation failed, but not on the reset timing"; exit 1; }
	@echo "xsim-bad-reset: the simulation failed the untimed reset assertion as expected"

# SLVT share of a netlist (NETLIST) or a database (ODB), one or more of each
NETLIST ?=
ODB ?=
.PHONY: vt-share vt-share-bad
vt-share:
	@test -n "$(strip $(NETLIST) $(ODB))" || { echo "vt-share: give NETLIST=FILE or ODB=FILE"; exit 1; }
	$(PYTHON) scripts/vt_share.py $(NETLIST) $(ODB)

# The share must fail on a netlist with three SLVT cells of nine
vt-share-bad: scripts/vt_share.py tests/cases/vt_share_bad.v
	@mkdir -p $(CHECKS)
	@if $(PYTHON) scripts/vt_share.py tests/cases/vt_share_bad.v > $(CHECKS)/vt_share_bad.log 2>&1; then \
	  cat $(CHECKS)/vt_share_bad.log; echo "vt-share-bad: the check passed too many SLVT cells"; exit 1; fi
	@grep -q "FAIL tests/cases/vt_share_bad.v: SLVT 3 of 9 logic cells" $(CHECKS)/vt_share_bad.log || \
	  { cat $(CHECKS)/vt_share_bad.log; echo "vt-share-bad: the check failed for another reason"; exit 1; }
	@grep "FAIL tests/cases/vt_share_bad.v" $(CHECKS)/vt_share_bad.log
	@echo "vt-share-bad: the check failed the SLVT-heavy netlist as expected"

# Checks of the routed levels. They read the results in CHECK_SLICE and
# CHECK_CORE as they stand and build nothing; make signoff builds them first.
CHECK_SLICE ?= $(BUILD)/dep_slice
CHECK_CORE ?= $(BUILD)/dep_core
CHECK_THREADS ?= 4
CHECK_OPENROAD = openroad -exit -no_splash -threads 1
LEVEL ?= dep_slice
level_dir = $(if $(filter dep_slice,$(1)),$(CHECK_SLICE),$(if $(filter dep_core,$(1)),$(CHECK_CORE),$(error LEVEL must be dep_slice or dep_core, not '$(1)')))

# Flat timing of the core with the slices as netlists
FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --core $(CHECK_CORE) --slice $(CHECK_SLICE) --jobs $(CHECK_THREADS)
.PHONY: flat-timing flat-timing-bad
flat-timing:
	$(FLAT_TIMING) --out $(CHECKS)/flat_timing

# The timing must fail when slice 2 gets a SPEF with one net, and when the
# functional SDC leaves no setup margin on clk
flat-timing-bad: scripts/flat_timing.py scripts/flat_timing.tcl tests/cases/flat_timing_one_net.spef tests/cases/flat_timing_bad_func.sdc
	@mkdir -p $(CHECKS)
	@if $(FLAT_TIMING) --out $(CHECKS)/flat_timing_bad --spef u_slice2=tests/cases/flat_timing_one_net.spef \
	  --sdc func=tests/cases/flat_timing_bad_func.sdc > $(CHECKS)/flat_timing_bad.log 2>&1; then \
	  cat $(CHECKS)/flat_timing_bad.log; echo "flat-timing-bad: the check passed both bad inputs"; exit 1; fi
	@grep -E "FAIL (func|shift) (SS|FF): [0-9]+ drivers unannotated|^  func +SS +setup +-" $(CHECKS)/flat_timing_bad.log
	@for expected in "FAIL func SS: [0-9]+ drivers unannotated" "FAIL shift FF: [0-9]+ drivers unannotated" \
	  "^  func +SS +setup +-[0-9.]+ .*FAIL$$"; do \
	  grep -Eq "$$expected" $(CHECKS)/flat_timing_bad.log || \
	  { cat $(CHECKS)/flat_timing_bad.log; echo "flat-timing-bad: missed '$$expected'"; exit 1; }; done
	@echo "flat-timing-bad: the check failed the unannotated slice and the missing setup margin as expected"

# Scan chains of a level traced and shifted in its final netlist, the core
# with the slices' netlists
scan_netlists = $(if $(filter dep_core,$(1)),$(CHECK_CORE)/views/dep_core.v) $(CHECK_SLICE)/views/dep_slice.v
.PHONY: scan-shift scan-shift-bad
scan-shift:
	$(PYTHON) scripts/scan_shift.py --top $(LEVEL) --flow-list $(call level_dir,$(LEVEL))/scan_chains.tsv \
	  --work $(CHECKS)/scan_shift/$(LEVEL) $(call scan_netlists,$(LEVEL))

# The check must pass chain 0 of the bad netlist, and fail its crossed
# chains 1 and 2, the flop on reg_clk, the chain that ends on a synchronizer
# and the flop left off every chain
scan-shift-bad: scripts/scan_shift.py scripts/scan_cells.v tests/cases/scan_shift_bad.v
	@mkdir -p $(CHECKS)
	@if $(PYTHON) scripts/scan_shift.py --top scan_shift_bad --plan clk:0-2 --work $(CHECKS)/scan_shift/bad \
	  tests/cases/scan_shift_bad.v > $(CHECKS)/scan_shift_bad.log 2>&1; then \
	  cat $(CHECKS)/scan_shift_bad.log; echo "scan-shift-bad: the check passed crossed chains"; exit 1; fi
	@grep -E "scan_shift: (pass|FAIL)" $(CHECKS)/scan_shift_bad.log
	@for expected in "pass scan_in\[0\] -> scan_out\[0\]: 3 flops on clk, non-inverting" "pass chain 0: " \
	  "FAIL scan_in\[1\] -> scan_out\[2\]: .*ends at scan_out\[2\]" "clocked by clk, reg_clk" "ends on synchronizer first stage u_sync.u_stage1" \
	  "FAIL 1 of 9 scan flops are on no chain, first d0" "FAIL chain 1: .* differ" "FAIL chain 2: .* differ"; do \
	  grep -Eq "$$expected" $(CHECKS)/scan_shift_bad.log || \
	  { echo "scan-shift-bad: missed '$$expected'"; exit 1; }; done
	@echo "scan-shift-bad: the check failed the crossed chains as expected"

# Clock-path slew of a routed level against the SDC's clock-path limit
CLOCK_SLEW = $(PYTHON) scripts/clock_slew.py --slice-views $(CHECK_SLICE)/views --jobs $(CHECK_THREADS)
.PHONY: clock-slew clock-slew-bad
clock-slew:
	$(CLOCK_SLEW) $(LEVEL) --dir $(call level_dir,$(LEVEL)) --out $(CHECKS)/clock_slew/$(LEVEL)

# The check must fail the routed slice against a 10 ps clock-path limit in
# func
clock-slew-bad: scripts/clock_slew.py scripts/clock_slew.tcl tests/cases/clock_slew_bad_func.sdc
	@mkdir -p $(CHECKS)
	@if $(CLOCK_SLEW) dep_slice --dir $(CHECK_SLICE) --out $(CHECKS)/clock_slew/bad \
	  --sdc func=tests/cases/clock_slew_bad_func.sdc > $(CHECKS)/clock_slew_bad.log 2>&1; then \
	  cat $(CHECKS)/clock_slew_bad.log; echo "clock-slew-bad: the check passed a 10 ps clock-path limit"; exit 1; fi
	@grep -E "^  (func|shift) " $(CHECKS)/clock_slew_bad.log
	@for expected in "^  func +SS +[0-9.]+ +[0-9.]+ +[1-9][0-9]* +clk rise 10, clk fall 10" \
	  "FAIL dep_slice: .*clock pins over the limit"; do \
	  grep -Eq "$$expected" $(CHECKS)/clock_slew_bad.log || \
	  { cat $(CHECKS)/clock_slew_bad.log; echo "clock-slew-bad: missed '$$expected'"; exit 1; }; done
	@echo "clock-slew-bad: the check failed the 10 ps clock-path limit as expected"

# Routed layout figures of a level, then the floorplan check on the final
# database
.PHONY: layout-check layout-check-bad
layout-check:
	@status=0; \
	LEVEL=$(LEVEL) DATABASE=$(call level_dir,$(LEVEL))/6_final.odb WORK=$(CHECKS)/layout/$(LEVEL) \
	  $(CHECK_OPENROAD) scripts/check_layout.tcl || status=1; \
	LEVEL=$(LEVEL) STAGE=final DATABASE=$(call level_dir,$(LEVEL))/6_final.odb \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# The check must fail a routed slice with a quarter-turned SRAM and two
# pins swapped
BAD_LAYOUT := $(CHECKS)/layout_bad/6_final.odb
layout-check-bad: scripts/check_layout.tcl tests/cases/layout_bad_slice.tcl
	@mkdir -p $(dir $(BAD_LAYOUT))
	DATABASE=$(CHECK_SLICE)/6_final.odb BAD_DATABASE=$(BAD_LAYOUT) $(CHECK_OPENROAD) tests/cases/layout_bad_slice.tcl
	@if LEVEL=dep_slice DATABASE=$(BAD_LAYOUT) WORK=$(dir $(BAD_LAYOUT))work \
	  $(CHECK_OPENROAD) scripts/check_layout.tcl > $(dir $(BAD_LAYOUT))check.log 2>&1; then \
	  cat $(dir $(BAD_LAYOUT))check.log; echo "layout-check-bad: the check passed a bad layout"; exit 1; fi
	@grep "layout: FAIL" $(dir $(BAD_LAYOUT))check.log
	@for expected in "every macro in R0, R180, MX, MY \(5 macros, 1 turned\)" "u_coef.u_macro R90 at" \
	  "pins on the north edge in the planned order \(1 out of order\)"; do \
	  grep -Eq "FAIL .*$$expected" $(dir $(BAD_LAYOUT))check.log || \
	  { echo "layout-check-bad: missed '$$expected'"; exit 1; }; done
	@echo "layout-check-bad: the check failed the turned SRAM and the swapped pins as expected"

# Static drop on the feed of the slices' supply pins, added to the drop on
# the core's own cells that the sign-off run's ir check found in IR_FEED_RUN
IR_FEED_DATABASE ?= $(CHECK_CORE)/6_final.odb
IR_FEED_RUN ?= $(BUILD)/signoff/dep_core-base
IR_FEED = $(PYTHON) scripts/ir_feed.py --run $(IR_FEED_RUN)
.PHONY: ir-feed ir-feed-bad
ir-feed:
	$(IR_FEED) --database $(IR_FEED_DATABASE) --work $(CHECKS)/ir_feed

# The check must fail a copy of the core with no stack on a VDD pin of slice
# 1, and a single stack on a VSS pin of slice 2
BAD_FEED := $(CHECKS)/ir_feed_bad/6_final.odb
ir-feed-bad: scripts/ir_feed.py scripts/ir_feed.tcl tests/cases/ir_feed_sparse_stacks.tcl
	@mkdir -p $(dir $(BAD_FEED))
	DATABASE=$(IR_FEED_DATABASE) BAD_DATABASE=$(BAD_FEED) $(CHECK_OPENROAD) tests/cases/ir_feed_sparse_stacks.tcl
	@if $(IR_FEED) --database $(BAD_FEED) --work $(dir $(BAD_FEED))work > $(dir $(BAD_FEED))check.log 2>&1; then \
	  cat $(dir $(BAD_FEED))check.log; echo "ir-feed-bad: the check passed sparse stacks"; exit 1; fi
	@grep -E "ir_feed: FAIL|bound worst segment" $(dir $(BAD_FEED))check.log
	@for expected in "FAIL VDD u_slice1 pin x [0-9.]+, [0-9.]+ um: no stack lands on it" \
	  "VSS bound worst segment [0-9.]+ mV: u_slice2 pin x [0-9.]+, end (9[0-9]|[1-9][0-9]{2})\.[0-9]+ um" \
	  "FAIL VSS [0-9.]+% over"; do \
	  grep -Eq "$$expected" $(dir $(BAD_FEED))check.log || \
	  { echo "ir-feed-bad: missed '$$expected'"; exit 1; }; done
	@echo "ir-feed-bad: the check failed the missing and sparse stacks as expected"

# Sign-off of both levels of both revisions. From a clean checkout this builds
# the base revision's slice and core to GDS with their views, then the I/O
# ECO revision from the routed base, runs the sign-off command with the
# release bars on each level of each revision, and every own check on the
# final results. Each step logs to its own file and writes one row
# (scripts/signoff_step.sh); the summary lists the rows in the order below
# and the target fails if any row failed. Up to SIGNOFF_STEP_JOBS steps run
# side by side, a flow step with NUM_CORES threads (the core's detailed
# routing with CORE_ROUTE_CORES), a sign-off run with SIGNOFF_JOBS (a core's
# with SIGNOFF_CORE_JOBS, since its DRC windows, one core each, are most of
# its time) and a check with CHECK_THREADS. The ECO revision's slice is a
# copy of the base's and is signed off while the core builds. A step runs once the steps
# whose results it reads have ended; a step whose build failed stops the
# steps that need its results, which then fail as not run. With the release
# bars, an open item of the sign-off command fails its run. If the checkout
# is clean and at the commit of an earlier invocation whose steps did not
# all end, the rows that it wrote are kept and only the missing steps run
# (scripts/signoff_rows.sh).
SIGNOFF_DIR := $(CHECKS)/signoff
SIGNOFF_SUMMARY := $(SIGNOFF_DIR)/summary.txt
SIGNOFF_STEP_JOBS ?= 3
SIGNOFF_JOBS ?= 4
SIGNOFF_CORE_JOBS ?= 8
SIGNOFF_RUN = signoff run --release -j $(SIGNOFF_JOBS)
SIGNOFF_CORE_RUN = signoff run --release -j $(SIGNOFF_CORE_JOBS)
SIGNOFF_STEP = scripts/signoff_step.sh $(SIGNOFF_DIR)
VERDICT := ^[a-z_]+: (PASS|FAIL|N/A) |^check: (all passed|[0-9]+ checks failed)
SUBMAKE = $(MAKE) --no-print-directory -j1
FINAL_NETLISTS = $(CHECK_CORE)/views/dep_core.v $(CHECK_SLICE)/views/dep_slice.v
FINAL_DATABASES = $(CHECK_SLICE)/6_final.odb $(CHECK_CORE)/6_final.odb
ECO_NETLISTS = $(ECO_CORE)/views/dep_core.v $(ECO_SLICE)/views/dep_slice.v
ECO_DATABASES = $(ECO_SLICE)/6_final.odb $(ECO_CORE)/6_final.odb

# Steps in the order of the summary: the builds, the sign-off runs, the own
# checks of the base revision, then those of the ECO revision
SIGNOFF_STEPS := flow-slice flow-core flow-eco-slice flow-eco \
  signoff-slice signoff-core signoff-slice-eco signoff-core-eco eco-budget \
  ir-feed flat-timing scan-shift-slice scan-shift-core clock-slew-slice clock-slew-core \
  layout-slice layout-core xsim-final vt-share-final \
  ir-feed-eco eco-flat-timing eco-scan-shift eco-clock-slew eco-port-check eco-clock-tree eco-xsim eco-vt-share

.PHONY: signoff signoff-steps $(addprefix signoff-step-,$(SIGNOFF_STEPS))
signoff:
	@scripts/signoff_rows.sh $(SIGNOFF_DIR)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_STEP_JOBS) signoff-steps
	@rm -f $(SIGNOFF_SUMMARY)
	@for step in $(SIGNOFF_STEPS); do \
	  if [ -s $(SIGNOFF_DIR)/rows/$$step.row ]; then cat $(SIGNOFF_DIR)/rows/$$step.row; \
	  else printf '%-19s %-5s %s\n' $$step FAIL "no row: the step did not end"; fi; done > $(SIGNOFF_SUMMARY)
	@echo "signoff: summary"
	@cat $(SIGNOFF_SUMMARY)
	@if grep -Eq "^\S+ +FAIL" $(SIGNOFF_SUMMARY); then \
	  echo "signoff: FAIL $$(grep -Ec '^\S+ +FAIL' $(SIGNOFF_SUMMARY)) of $(words $(SIGNOFF_STEPS)) steps failed"; exit 1; fi
	@echo "signoff: every step passed or is open or not applicable as its row says"

# The steps of the critical chain come first, so that make starts them first
signoff-steps: signoff-step-flow-eco signoff-step-signoff-core-eco $(addprefix signoff-step-,$(SIGNOFF_STEPS))

# The step harness must fail a step whose log has no verdict line and a step
# behind a failed one, and pass a step with a passing verdict
.PHONY: signoff-step-bad
signoff-step-bad: scripts/signoff_step.sh
	@rm -rf $(CHECKS)/signoff_step_bad
	@scripts/signoff_step.sh $(CHECKS)/signoff_step_bad silent "$(VERDICT)" -- true > /dev/null
	@scripts/signoff_step.sh $(CHECKS)/signoff_step_bad after-silent "$(VERDICT)" silent -- echo "check: all passed" > /dev/null
	@scripts/signoff_step.sh $(CHECKS)/signoff_step_bad good "$(VERDICT)" -- echo "check: all passed" > /dev/null
	@scripts/signoff_step.sh $(CHECKS)/signoff_step_bad failing "$(VERDICT)" -- sh -c 'echo "check: 2 checks failed"; exit 1' > /dev/null
	@cat $(CHECKS)/signoff_step_bad/rows/*.row
	@for expected in "^silent +FAIL .*no verdict line" "^after-silent +FAIL +not run: step silent did not pass" \
	  "^good +pass .*check: all passed" "^failing +FAIL .*check: 2 checks failed"; do \
	  cat $(CHECKS)/signoff_step_bad/rows/*.row | grep -Eq "$$expected" || \
	  { echo "signoff-step-bad: missed '$$expected'"; exit 1; }; done
	@echo "signoff-step-bad: the harness failed the silent step and the step behind it as expected"

# Builds
signoff-step-flow-slice:
	@$(SIGNOFF_STEP) flow-slice "" -- $(SUBMAKE) final-slice views-slice
signoff-step-flow-core: signoff-step-flow-slice
	@$(SIGNOFF_STEP) flow-core "" flow-slice -- $(SUBMAKE) final-core views-core
signoff-step-flow-eco-slice: signoff-step-flow-slice
	@$(SIGNOFF_STEP) flow-eco-slice "" flow-slice -- $(SUBMAKE) eco-slice
signoff-step-flow-eco: signoff-step-flow-core signoff-step-flow-eco-slice
	@$(SIGNOFF_STEP) flow-eco "" flow-core -- $(SUBMAKE) eco-core eco-views

# Sign-off runs. The core's levels check reads its slice's report, and the
# change budget reads all four.
signoff-step-signoff-slice: signoff-step-flow-slice
	@$(SIGNOFF_STEP) signoff-slice "^SIGNOFF " flow-slice -- $(SIGNOFF_RUN) signoff/dep_slice.toml
signoff-step-signoff-core: signoff-step-flow-core signoff-step-signoff-slice
	@$(SIGNOFF_STEP) signoff-core "^SIGNOFF " flow-core -- $(SIGNOFF_CORE_RUN) signoff/dep_core.toml
signoff-step-signoff-slice-eco: signoff-step-flow-eco-slice
	@$(SIGNOFF_STEP) signoff-slice-eco "^SIGNOFF " flow-eco-slice -- \
	  $(SIGNOFF_RUN) signoff/dep_slice_eco.toml -D eco=$(ECO) --out $(ECO_SIGNOFF)/dep_slice-eco
signoff-step-signoff-core-eco: signoff-step-flow-eco signoff-step-signoff-slice-eco
	@$(SIGNOFF_STEP) signoff-core-eco "^SIGNOFF " flow-eco -- \
	  $(SIGNOFF_CORE_RUN) signoff/dep_core_eco.toml -D eco=$(ECO) -D slice_report=$(ECO_SIGNOFF)/dep_slice-eco/report.json \
	  --out $(ECO_SIGNOFF)/dep_core-eco
signoff-step-eco-budget: signoff-step-signoff-slice signoff-step-signoff-core signoff-step-signoff-slice-eco signoff-step-signoff-core-eco
	@$(SIGNOFF_STEP) eco-budget "^change_budget: (pass|FAIL) " -- $(SUBMAKE) eco-budget

# Own checks of the base revision
signoff-step-ir-feed: signoff-step-signoff-core
	@$(SIGNOFF_STEP) ir-feed "$(VERDICT)" flow-core -- $(SUBMAKE) ir-feed
signoff-step-flat-timing: signoff-step-flow-core
	@$(SIGNOFF_STEP) flat-timing "$(VERDICT)" flow-core -- $(SUBMAKE) flat-timing
signoff-step-scan-shift-slice: signoff-step-flow-slice
	@$(SIGNOFF_STEP) scan-shift-slice "$(VERDICT)" flow-slice -- $(SUBMAKE) scan-shift LEVEL=dep_slice
signoff-step-scan-shift-core: signoff-step-flow-core
	@$(SIGNOFF_STEP) scan-shift-core "$(VERDICT)" flow-core -- $(SUBMAKE) scan-shift LEVEL=dep_core
signoff-step-clock-slew-slice: signoff-step-flow-slice
	@$(SIGNOFF_STEP) clock-slew-slice "$(VERDICT)" flow-slice -- $(SUBMAKE) clock-slew LEVEL=dep_slice
signoff-step-clock-slew-core: signoff-step-flow-core
	@$(SIGNOFF_STEP) clock-slew-core "$(VERDICT)" flow-core -- $(SUBMAKE) clock-slew LEVEL=dep_core
signoff-step-layout-slice: signoff-step-flow-slice
	@$(SIGNOFF_STEP) layout-slice "$(VERDICT)" flow-slice -- $(SUBMAKE) layout-check LEVEL=dep_slice
signoff-step-layout-core: signoff-step-flow-core
	@$(SIGNOFF_STEP) layout-core "$(VERDICT)" flow-core -- $(SUBMAKE) layout-check LEVEL=dep_core
signoff-step-xsim-final: signoff-step-flow-core
	@$(SIGNOFF_STEP) xsim-final "$(VERDICT)" flow-core -- $(SUBMAKE) xsim XSIM_NETLIST="$(FINAL_NETLISTS)"
signoff-step-vt-share-final: signoff-step-flow-core
	@$(SIGNOFF_STEP) vt-share-final "$(VERDICT)" flow-core -- $(SUBMAKE) vt-share ODB="$(FINAL_DATABASES)"

# Own checks of the ECO revision. Its layout check is not run: that check
# holds the pins to the base's plan, which the ECO changes on purpose, and
# eco-port-check judges the moved pins instead.
signoff-step-ir-feed-eco: signoff-step-signoff-core-eco
	@$(SIGNOFF_STEP) ir-feed-eco "$(VERDICT)" flow-eco -- $(SUBMAKE) ir-feed CHECKS=$(ECO)/checks \
	  IR_FEED_DATABASE=$(ECO_CORE)/6_final.odb IR_FEED_RUN=$(ECO_SIGNOFF)/dep_core-eco
signoff-step-eco-flat-timing: signoff-step-flow-eco
	@$(SIGNOFF_STEP) eco-flat-timing "$(VERDICT)" flow-eco -- $(SUBMAKE) eco-flat-timing
signoff-step-eco-scan-shift: signoff-step-flow-eco
	@$(SIGNOFF_STEP) eco-scan-shift "$(VERDICT)" flow-eco -- $(SUBMAKE) eco-scan-shift
signoff-step-eco-clock-slew: signoff-step-flow-eco
	@$(SIGNOFF_STEP) eco-clock-slew "$(VERDICT)" flow-eco -- $(SUBMAKE) eco-clock-slew
signoff-step-eco-port-check: signoff-step-flow-eco
	@$(SIGNOFF_STEP) eco-port-check "^ports: (pass|FAIL)" flow-eco -- $(SUBMAKE) eco-port-check
signoff-step-eco-clock-tree: signoff-step-flow-eco
	@$(SIGNOFF_STEP) eco-clock-tree "$(VERDICT)" flow-eco -- $(SUBMAKE) eco-clock-tree
signoff-step-eco-xsim: signoff-step-flow-eco
	@$(SIGNOFF_STEP) eco-xsim "$(VERDICT)" flow-eco -- $(SUBMAKE) xsim XSIM_NETLIST="$(ECO_NETLISTS)" \
	  XSIM_ARGS="--work $(ECO)/checks/xsim/netlist"
signoff-step-eco-vt-share: signoff-step-flow-eco
	@$(SIGNOFF_STEP) eco-vt-share "$(VERDICT)" flow-eco -- $(SUBMAKE) vt-share ODB="$(ECO_DATABASES)"
