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

CI_DIR ?= build/ci
SIGNOFF ?= signoff

.PHONY: help ci ci-bench ci-bank ci-top signoff signoff-bank signoff-trm

help:
	@echo "make ci        checks run on every landing (bench, bank flow to placement, equivalence, early sign-off, floorplan checks)"
	@echo "make model     protocol models (outside CI)"
	@echo "make bench-all every testbench run in both simulators"
	@echo "make checks    scan shift, four-state reset and Vt share checks on the built layouts"
	@echo "make signoff   every level from RTL to sign-off (outside CI)"

# Checks on every landing
ci: ci-bench ci-bank ci-top
	@echo "ci: all checks passed"

ci-bench:
	$(SIGNOFF) run signoff/trm.toml --only lock,design,bench --out $(CI_DIR)/trm-function
	$(SIGNOFF) run signoff/bank.toml --only lock,design,bench --out $(CI_DIR)/bank-function

ci-bank: bank-ci

# The top's CI steps read the partition's views from its placement, since
# routing the partition is left to make signoff
ci-top: bank-abstract top-ci

# Whole sign-off, one level at a time, partition first
signoff: signoff-bank signoff-trm

signoff-bank: bank-place
	$(SIGNOFF) run signoff/bank.toml

signoff-trm: signoff-bank top-place
	$(SIGNOFF) run signoff/trm.toml
