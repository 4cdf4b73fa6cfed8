# Rhodonite-TRM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

include tools/tools.mk
include tools/sim.mk
include tools/checks.mk
include model/model.mk
include flow/bank/bank.mk
include flow/top/top.mk
include flow/top/budget.mk
include flow/flat.mk
include flow/views.mk
include flow/docs.mk

CI_DIR ?= build/ci
SIGNOFF ?= signoff

.PHONY: help ci ci-bench ci-unit ci-bank ci-top ci-checks signoff signoff-bank signoff-trm signoff-checks

help:
	@echo "make ci        checks run on every landing (bench, bank flow to placement, equivalence, early sign-off, floorplan checks)"
	@echo "make model     protocol models (outside CI)"
	@echo "make bench-all every testbench run in both simulators"
	@echo "make checks    scan shift, four-state reset, Vt share and final-netlist read latency checks on the built layouts"
	@echo "make signoff   every level from RTL to sign-off (outside CI)"
	@echo "make flat-timing, make clock-check  flat timing and clock arrival across both levels on the final layouts"
	@echo "make pin-order spine pin order of the partition (doc/partition_pins.rst) from its abstract"
	@echo "make views     hand-off views of both levels from their built layouts into build/views"

# Checks on every landing
ci: ci-bench ci-unit ci-bank ci-top ci-checks
	@echo "ci: all checks passed"

SIGNOFF_CORES ?= 12

ci-bench:
	$(SIGNOFF) run signoff/trm.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out $(CI_DIR)/trm-function
	$(SIGNOFF) run signoff/bank.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out $(CI_DIR)/bank-function

# The record table's unit bench, and the same bench seen to catch the
# record table's SRAM 0 clocked on the falling edge, which no sequence at the
# top's ports tells apart
ci-unit: unit-record-table unit-record-table-mutant

ci-bank: bank-ci

# The top reads the views of the routed partition
ci-top: bank-views top-ci

# Scan shift, four-state reset and Vt share on the placed levels
ci-checks: check-xprop check-scan-bank check-vt-bank check-scan-top check-vt-top

# Whole sign-off, one level at a time, partition first, then the project's
# own checks on the final layouts. Every part runs even when an earlier one
# fails, so that a failed sign-off hides none of the checks; the target fails
# at its end if any part failed or a level is not SIGNOFF PASS.
SIGNOFF_LOGS  ?= build/signoff-logs
# make signoff SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv; --release applies the release bars
SIGNOFF_FLAGS ?=
export SIGNOFF_FLAGS
SIGNOFF_PARTS ?= bank:signoff-bank trm:bank-views,top-signoff checks:signoff-checks flat:-k,flat-timing,clock-check

signoff:
	@mkdir -p $(SIGNOFF_LOGS); failed=""; \
	for part in $(SIGNOFF_PARTS); do \
	    name=$${part%%:*}; goals=$${part#*:}; \
	    $(MAKE) $${goals//,/ } 2>&1 | tee $(SIGNOFF_LOGS)/$$name.log || failed="$$failed $$name"; \
	    case $$name in bank|trm) grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/$$name.log || failed="$$failed $$name-verdict";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels SIGNOFF PASS and every check passed"

signoff-bank: bank-signoff

# The top is built on the routed partition's views, which only bank-views
# writes, so they are made before the top's flow starts.
signoff-trm: bank-views
	$(MAKE) top-signoff

signoff-checks:
	$(MAKE) -k check-xprop check-scan-bank check-vt-bank check-scan-top check-vt-top check-latency-top \
	    SCAN_BANK_NETLIST=build/bank/final.v VT_BANK_DEF=build/bank/final.def \
	    SCAN_TOP_NETLIST=build/top/final/rhodonite_trm.v VT_TOP_DEF=build/top/final/rhodonite_trm.def \
	    LATENCY_TOP_NETLIST=build/top/final/rhodonite_trm.v LATENCY_BANK_NETLIST=build/bank/final.v
