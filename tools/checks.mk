# Project checks beside sign-off: scan shift, four-state reset, Vt share and
# read latency on the final netlists
#
# They read the layouts and netlists that the flow has written and build
# none of them, so a missing input fails its check.

CHECKS_DIR     ?= build/checks
CHECKS_TIMEOUT ?= 1800

KIT_VERILOG      ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LEF_DIR      ?= $(FLOW_HOME)/platforms/asap7/lef
KIT_CELL_MODELS   = $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v)) $(KIT_VERILOG)/empty.v
CHECK_SRAM_MODELS = $(sort $(wildcard tb/models/*.v))

# The kit has cell models for RVT only; LVT and SLVT cells get a wrapper
# of the RVT model, which behaves the same at zero delay.
CELL_ALIASES = --alias _L=_R --alias _SL=_R

.PHONY: checks check-scan-bank check-scan-top check-xprop check-vt-bank check-vt-top check-latency-top

# A check's log passes when the simulator exits 0, no error is printed and
# the bench's pass line is the last one before the simulator's own summary.
define sim_verdict
status=$(2); \
grep -q 'error\|Error\|ERROR\|FAIL\|Assertion' $(1) && status=1; \
[ "$$(grep -v '^\s*$$\|^$(SIM): ' $(1) | tail -n 1)" = "$(3)" ] || status=1; \
if [ $$status = 0 ]; then echo "$(4): PASS"; else echo "$(4): FAIL, see $(1)"; fi; \
[ $$status = 0 ]
endef

# Scan shift: trace the chains, then shift through them
# $(1) name, $(2) top module, $(3) netlists, $(4) stitching log, $(5) its chain line, $(6) held inputs
define scan_check
@for file in $(3) $(4) $(KIT_CELL_MODELS) $(CHECK_SRAM_MODELS); do \
    test -f $$file || { echo "check-scan-$(1): cannot run, no $$file"; exit 1; }; \
done
@rm -f $(addprefix $(CHECKS_DIR)/scan_$(1)/,chains.json scan_chains.svh scan_harness.v cell_aliases.v trace.log sim.log)
@mkdir -p $(CHECKS_DIR)/scan_$(1)
@python3 scripts/scan_chains.py --top $(2) $(addprefix --netlist ,$(3)) \
    $(addprefix --cells ,$(KIT_CELL_MODELS) $(CHECK_SRAM_MODELS)) $(CELL_ALIASES) \
    $(addprefix --hold ,$(6)) --log $(4) --log-pattern '$(5)' --out $(CHECKS_DIR)/scan_$(1) \
    > $(CHECKS_DIR)/scan_$(1)/trace.log 2>&1; \
    status=$$?; cat $(CHECKS_DIR)/scan_$(1)/trace.log; exit $$status
@start=$$(date +%s); \
timeout $(CHECKS_TIMEOUT) $(SIM) sim --threads 1 --build-threads $(THREADS) --timescale 1ns/1ps -nospecify \
    --cache $(CHECKS_DIR)/scan_$(1)/cache --top trm_scan_tb -I $(CHECKS_DIR)/scan_$(1) \
    tb/trm_scan_tb.sv $(CHECKS_DIR)/scan_$(1)/scan_harness.v $(CHECKS_DIR)/scan_$(1)/cell_aliases.v \
    $(3) $(CHECK_SRAM_MODELS) $(addprefix -v ,$(KIT_CELL_MODELS)) > $(CHECKS_DIR)/scan_$(1)/sim.log 2>&1; \
code=$$?; \
echo "check-scan-$(1): simulation took $$(( $$(date +%s) - start )) s"; \
grep 'scan:' $(CHECKS_DIR)/scan_$(1)/sim.log | head -n 40; \
$(call sim_verdict,$(CHECKS_DIR)/scan_$(1)/sim.log,$$code,SCAN PASS,check-scan-$(1))
endef

SCAN_BANK_NETLIST ?= build/bank/placed.v
SCAN_BANK_LOG     ?= build/bank/place.log

check-scan-bank:
	$(call scan_check,bank,trm_bank,$(SCAN_BANK_NETLIST),$(SCAN_BANK_LOG),^scan: chain (?P<chain>\d+) holds (?P<flops>\d+) flops,scan_en=1)

# The top's chains run through the partitions, so the partition's netlist
# stands in for each of its instances.
SCAN_TOP_NETLIST      ?= build/top/place/rhodonite_trm.v
SCAN_TOP_BANK_NETLIST ?= build/bank/final.v
SCAN_TOP_LOG          ?= build/top/place/place.log

check-scan-top:
	$(call scan_check,top,rhodonite_trm,$(SCAN_TOP_NETLIST) $(SCAN_TOP_BANK_NETLIST),$(SCAN_TOP_LOG),^chain (?P<chain>\d+): (?P<flops>\d+) flops,scan_en=1 scan_mode=1)

# Four-state reset: every control output known after the shortest reset
XPROP_RTL ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XPROP_CELL_MODELS ?= $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v

check-xprop:
	@for file in $(XPROP_RTL) $(XPROP_CELL_MODELS) $(CHECK_SRAM_MODELS); do \
	    test -f $$file || { echo "check-xprop: cannot run, no $$file"; exit 1; }; \
	done
	@mkdir -p $(CHECKS_DIR)/xprop
	@timeout $(CHECKS_TIMEOUT) $(SIM) sim --threads 1 --build-threads $(THREADS) --timescale 1ns/1ps \
	    --cache $(CHECKS_DIR)/xprop/cache --top trm_xprop_tb tb/trm_xprop_tb.sv $(XPROP_RTL) \
	    $(CHECK_SRAM_MODELS) $(addprefix -v ,$(XPROP_CELL_MODELS)) > $(CHECKS_DIR)/xprop/sim.log 2>&1; \
	code=$$?; \
	grep 'xprop:' $(CHECKS_DIR)/xprop/sim.log | head -n 20; \
	$(call sim_verdict,$(CHECKS_DIR)/xprop/sim.log,$$code,XPROP PASS,check-xprop)

# Vt share of the counted cells at each level
VT_LIMITS ?= SLVT=35
VT_LEFS    = --vt RVT=$(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
             --vt LVT=$(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             --vt SLVT=$(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

VT_BANK_DEF     ?= build/bank/placed.def
VT_TOP_DEF      ?= build/top/place/rhodonite_trm.def
VT_TOP_BANK_LEF ?= build/bank/abstract/trm_bank.lef

check-vt-bank:
	python3 scripts/check_vt_share.py --def $(VT_BANK_DEF) --level trm_bank $(VT_LEFS) \
	    --macro-lef $(KIT_LEF_DIR)/fakeram_256x128.lef $(addprefix --limit ,$(VT_LIMITS))

check-vt-top:
	python3 scripts/check_vt_share.py --def $(VT_TOP_DEF) --level rhodonite_trm $(VT_LEFS) \
	    --macro-lef $(KIT_LEF_DIR)/fakeram7_256x32.lef --macro-lef $(VT_TOP_BANK_LEF) \
	    $(addprefix --limit ,$(VT_LIMITS))

# Read latency: the bench's latency run on the final netlists of both levels,
# with the partition's netlist standing in for each of its instances. The
# bench holds the scan inputs at 0. Its answer summary prints ERROR as a
# column name, so the bench's own verdict replaces sim_verdict here.
LATENCY_TOP_NETLIST  ?= build/top/final/rhodonite_trm.v
LATENCY_BANK_NETLIST ?= build/bank/final.v
LATENCY_CYCLES       ?= 8

check-latency-top:
	@for file in $(LATENCY_TOP_NETLIST) $(LATENCY_BANK_NETLIST) $(BENCH_FILES) $(KIT_CELL_MODELS) $(CHECK_SRAM_MODELS); do \
	    test -f $$file || { echo "check-latency-top: cannot run, no $$file"; exit 1; }; \
	done
	@rm -f $(addprefix $(CHECKS_DIR)/latency_top/,cell_aliases.v sim.log)
	@mkdir -p $(CHECKS_DIR)/latency_top
	@python3 scripts/netlist_latency.py models --top rhodonite_trm \
	    $(addprefix --netlist ,$(LATENCY_TOP_NETLIST) $(LATENCY_BANK_NETLIST)) \
	    $(addprefix --cells ,$(KIT_CELL_MODELS) $(CHECK_SRAM_MODELS)) $(CELL_ALIASES) \
	    --out $(CHECKS_DIR)/latency_top/cell_aliases.v
	@start=$$(date +%s); \
	timeout $(CHECKS_TIMEOUT) $(SIM) sim --threads 1 --build-threads $(THREADS) --timescale 1ns/1ps -nospecify \
	    --cache $(CHECKS_DIR)/latency_top/cache --top trm_tb --seed $(BENCH_SEED) \
	    $(BENCH_FILES) $(CHECKS_DIR)/latency_top/cell_aliases.v $(LATENCY_TOP_NETLIST) $(LATENCY_BANK_NETLIST) \
	    $(CHECK_SRAM_MODELS) $(addprefix -v ,$(KIT_CELL_MODELS)) \
	    +test=latency +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(CHECKS_DIR)/latency_top/sim.log 2>&1; \
	code=$$?; \
	echo "check-latency-top: simulation took $$(( $$(date +%s) - start )) s, exit $$code"; \
	python3 scripts/netlist_latency.py figures $(CHECKS_DIR)/latency_top/sim.log \
	    --pair 1 --pair 4 --cycles $(LATENCY_CYCLES); \
	figures=$$?; \
	$(call bench_verdict,$(CHECKS_DIR)/latency_top/sim.log,$$code); \
	[ $$figures = 0 ] || status=1; \
	if [ $$status = 0 ]; then echo "check-latency-top: PASS"; else echo "check-latency-top: FAIL, see $(CHECKS_DIR)/latency_top/sim.log"; fi; \
	[ $$status = 0 ]

# Every check whose inputs exist; the others are named
CHECKS_READY = check-xprop \
    $(if $(wildcard $(SCAN_BANK_NETLIST)),check-scan-bank) \
    $(if $(wildcard $(VT_BANK_DEF)),check-vt-bank) \
    $(if $(wildcard $(SCAN_TOP_NETLIST)),check-scan-top) \
    $(if $(wildcard $(VT_TOP_DEF)),check-vt-top) \
    $(if $(wildcard $(LATENCY_TOP_NETLIST)),check-latency-top)
CHECKS_LEFT = $(filter-out $(CHECKS_READY),check-xprop check-scan-bank check-vt-bank check-scan-top check-vt-top \
    check-latency-top)

checks: $(CHECKS_READY)
	@[ -z "$(CHECKS_LEFT)" ] || echo "checks: not run for want of their netlist or DEF: $(CHECKS_LEFT)"
	@echo "checks: passed $(strip $(CHECKS_READY))"
