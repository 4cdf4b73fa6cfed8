# Simulator commands for the top-level testbench (Verilator and Poppy)

BENCH_DIR     ?= build/bench
BENCH_RUNS    ?= latency workload r1 r2 r3 r5 reset errors ring hazards records random fairness turns reset_edge \
                 clear_lockout load handover cancel_lockout tag_lockout late_repeat slow_port hold_order
BENCH_SEED    ?= 1
BENCH_PERIOD  ?= 1.0
BENCH_STARTS  ?= 1 2 3
BENCH_JOBS    ?= 4
BENCH_TIMEOUT ?= 600

CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The design's own file lists, so that these runs build what sign-off builds
DESIGN_JSON   ?= designs/trm.json
RTL_SOURCES   ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
BENCH_FILES   ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
SRAM_MODELS   ?= tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v
BENCH_SOURCES ?= $(RTL_SOURCES) $(SRAM_MODELS) $(BENCH_FILES)

VERILATOR_BIN = $(BENCH_DIR)/verilator/obj/trm_tb

# One run: its log, then a verdict. The last printed line must be BENCH PASS,
# and no failure, simulator error or nonzero exit is allowed.
define bench_verdict
status=0; \
grep -q 'BENCH FAIL\|%Error\|%Fatal\|Assertion failed' $(1) && status=1; \
last=$$(grep -v '^FIGURE \|^- \|^poppy: note: \|^\s*$$' $(1) | tail -n 1); \
[ "$$last" = "BENCH PASS" ] || status=1; \
[ "$(2)" = 0 ] || status=1
endef

.PHONY: bench-verilator bench-poppy bench-random-start bench-all

bench-all: bench-verilator bench-poppy bench-random-start

$(VERILATOR_BIN): $(BENCH_SOURCES) tools/sim.mk
	@test -n "$(RTL_SOURCES)" -a -n "$(BENCH_FILES)" || { echo "no file list in $(DESIGN_JSON)"; exit 1; }
	@test -f $(CELL_MODELS) || { echo "cell models not found: $(CELL_MODELS)"; exit 1; }
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	    --x-initial unique --x-assign unique -DFUNCTIONAL --top-module trm_tb \
	    --Mdir $(BENCH_DIR)/verilator/obj -o trm_tb -j $(BENCH_JOBS) \
	    $(BENCH_SOURCES) -v $(CELL_MODELS) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	    || { tail -n 30 $(BENCH_DIR)/verilator/build.log; exit 1; }

bench-verilator: $(VERILATOR_BIN)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/verilator/$$run.log; \
	    start=$$(date +%s%N); \
	    timeout $(BENCH_TIMEOUT) $(VERILATOR_BIN) +verilator+seed+1 +test=$$run +seed=$(BENCH_SEED) \
	        +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    code=$$?; \
	    end=$$(date +%s%N); \
	    $(call bench_verdict,$$log,$$code); \
	    elapsed=$$(( (end - start) / 1000000 )); \
	    if [ $$status = 0 ]; then echo "PASS $$run ($$elapsed ms)"; else echo "FAIL $$run ($$elapsed ms), see $$log"; failed="$$failed $$run"; fi; \
	    grep '^FIGURE ' $$log || true; \
	done; \
	[ -z "$$failed" ] || { echo "failed runs:$$failed"; exit 1; }

bench-poppy: $(BENCH_SOURCES) tools/sim.mk
	@test -n "$(RTL_SOURCES)" -a -n "$(BENCH_FILES)" || { echo "no file list in $(DESIGN_JSON)"; exit 1; }
	@test -f $(CELL_MODELS) || { echo "cell models not found: $(CELL_MODELS)"; exit 1; }
	@mkdir -p $(BENCH_DIR)/poppy
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/poppy/$$run.log; \
	    start=$$(date +%s%N); \
	    timeout $(BENCH_TIMEOUT) poppy sim --threads 1 --build-threads $(BENCH_JOBS) --timescale 1ns/1ps \
	        -DFUNCTIONAL --cache $(BENCH_DIR)/poppy/cache --top trm_tb --seed $(BENCH_SEED) \
	        $(BENCH_SOURCES) -v $(CELL_MODELS) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	        > $$log 2>&1; \
	    code=$$?; \
	    end=$$(date +%s%N); \
	    $(call bench_verdict,$$log,$$code); \
	    elapsed=$$(( (end - start) / 1000000 )); \
	    if [ $$status = 0 ]; then echo "PASS $$run ($$elapsed ms)"; else echo "FAIL $$run ($$elapsed ms), see $$log"; failed="$$failed $$run"; fi; \
	    grep '^FIGURE ' $$log || true; \
	done; \
	[ -z "$$failed" ] || { echo "failed runs:$$failed"; exit 1; }

# The reset run from random two-state starts of the design.
bench-random-start: $(BENCH_SOURCES) tools/sim.mk
	@test -n "$(RTL_SOURCES)" -a -n "$(BENCH_FILES)" || { echo "no file list in $(DESIGN_JSON)"; exit 1; }
	@test -f $(CELL_MODELS) || { echo "cell models not found: $(CELL_MODELS)"; exit 1; }
	@mkdir -p $(BENCH_DIR)/random-start
	@failed=""; \
	for start in $(BENCH_STARTS); do \
	    log=$(BENCH_DIR)/random-start/reset.$$start.log; \
	    timeout $(BENCH_TIMEOUT) poppy sim --threads 1 --build-threads $(BENCH_JOBS) --timescale 1ns/1ps \
	        -DFUNCTIONAL --cache $(BENCH_DIR)/poppy/cache --top trm_tb --seed $$start \
	        --two-state=random:$$start --two-state-module rhodonite_trm \
	        $(BENCH_SOURCES) -v $(CELL_MODELS) +test=reset +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	        > $$log 2>&1; \
	    code=$$?; \
	    $(call bench_verdict,$$log,$$code); \
	    if [ $$status = 0 ]; then echo "PASS reset from random start $$start"; else echo "FAIL reset from random start $$start, see $$log"; failed="$$failed $$start"; fi; \
	done; \
	[ -z "$$failed" ] || { echo "failed starts:$$failed"; exit 1; }

# Unit bench of the record table: reads of different records in consecutive
# cycles, which the top never issues. unit-record-table-mutant runs it on the
# record table with SRAM 0 clocked on the falling edge (the mutant that the
# top-level bench lets survive) and passes only when the bench catches it:
# a completed run that reports wrong entries.
UNIT_DIR ?= build/unit
UNIT_RECORD_TABLE_OTHERS = rtl/trm_clock_gate.sv rtl/trm_sram_256x32.sv tb/models/fakeram7_256x32.v \
    tb/unit/trm_record_table_tb.sv
UNIT_SIM = poppy sim --threads 1 --build-threads $(BENCH_JOBS) --timescale 1ns/1ps -DFUNCTIONAL \
    --cache $(UNIT_DIR)/cache --top trm_record_table_tb --seed $(BENCH_SEED)

.PHONY: unit-record-table unit-record-table-mutant

unit-record-table:
	@test -f $(CELL_MODELS) || { echo "cell models not found: $(CELL_MODELS)"; exit 1; }
	@mkdir -p $(UNIT_DIR)
	@log=$(UNIT_DIR)/record_table.log; \
	timeout $(BENCH_TIMEOUT) $(UNIT_SIM) rtl/trm_record_table.sv $(UNIT_RECORD_TABLE_OTHERS) -v $(CELL_MODELS) \
	    +seed=$(BENCH_SEED) > $$log 2>&1; \
	code=$$?; \
	$(call bench_verdict,$$log,$$code); \
	grep '^FIGURE ' $$log || true; \
	if [ $$status = 0 ]; then echo "PASS record table unit bench"; else echo "FAIL record table unit bench, see $$log"; exit 1; fi

unit-record-table-mutant:
	@test -f $(CELL_MODELS) || { echo "cell models not found: $(CELL_MODELS)"; exit 1; }
	@mkdir -p $(UNIT_DIR)/mutant
	python3 scripts/record_table_mutant.py rtl/trm_record_table.sv $(UNIT_DIR)/mutant/trm_record_table.sv
	@log=$(UNIT_DIR)/mutant/record_table.log; \
	timeout $(BENCH_TIMEOUT) $(UNIT_SIM) $(UNIT_DIR)/mutant/trm_record_table.sv $(UNIT_RECORD_TABLE_OTHERS) \
	    -v $(CELL_MODELS) +seed=$(BENCH_SEED) > $$log 2>&1; \
	code=$$?; \
	$(call bench_verdict,$$log,$$code); \
	if [ $$status != 0 ] && grep -q '^FIGURE reads ' $$log && grep -q '^BENCH FAIL: read issued at cycle .* gave ' $$log; then \
	    echo "PASS the unit bench catches the record table's SRAM 0 clock inverted ($$(grep -c '^BENCH FAIL: read issued' $$log) wrong entries shown, see $$log)"; \
	else \
	    echo "FAIL the unit bench does not catch the record table's SRAM 0 clock inverted, see $$log"; exit 1; \
	fi
