# Project checks: reset simulation and threshold-voltage mix

BUILD ?= build
PYTHON ?= python3
CHECKS := $(BUILD)/checks

# Four-state reset simulation, on the RTL or, with XSIM_NETLIST, on netlists
XSIM_NETLIST ?=
.PHONY: xsim xsim-bad
xsim:
	scripts/xsim_reset.sh $(XSIM_NETLIST)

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
