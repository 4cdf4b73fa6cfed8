# Spine budget at SS, checked first against the release layout trm-route-11 and its sign-off.
# Outside CI: it reads that layout's DEF and sign-off reports, which a clean checkout does not have.

SPINE_ARRANGEMENT ?= 1.1
SPINE_RELEASE_DEF ?= build/top11/final/rhodonite_trm.def
# The sign-off of the same layout (release-1.0 or closure-1), slow corner, functional mode
SPINE_SIGNOFF_SS  ?= build/signoff/trm/timing/func/SS

.PHONY: spine-budget

spine-budget:
	python3 scripts/spine_budget.py --arrangement $(SPINE_ARRANGEMENT) \
	    --platform $(PLATFORM_DIR) --bank-lef $(BANK_VIEWS)/trm_bank.lef --bank-lib $(BANK_VIEWS)/trm_bank_ss.lib \
	    --repeater-tcl flow/top/spine_repeaters.tcl --grid-tcl flow/top/power_grid.tcl \
	    --release-def $(SPINE_RELEASE_DEF) --release-slew $(SPINE_SIGNOFF_SS)/max_slew.rpt \
	    --release-slack $(SPINE_SIGNOFF_SS)/sta.tsv
