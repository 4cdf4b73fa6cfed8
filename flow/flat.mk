# Flat timing of the top with its eight partitions, and clock arrival at both levels

FLAT_DIR          ?= build/flat
FLAT_NAME         ?= final
FLAT_RUN           = $(FLAT_DIR)/$(FLAT_NAME)
# The partition's sign-off folder holds a netlist and SPEF written from one database
FLAT_BANK         ?= build/signoff/bank
FLAT_BANK_NETLIST ?= $(FLAT_BANK)/layout/final.v
FLAT_BANK_LEF     ?= $(BANK_VIEWS)/trm_bank.lef
FLAT_TOP_DEF      ?= $(TOP_BUILD)/final/rhodonite_trm.def
FLAT_TOP_WIRES    ?= extracted
FLAT_MODES        := func shift
FLAT_CORNERS      := SS FF
FLAT_SESSIONS      = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_RUN)/$(mode)_$(corner)/summary.txt))
FLAT_STA          ?= sta -no_init -no_splash -threads $(THREADS)

# Largest offset of a top register at a partition pin from the partition's
# mean clock arrival, the skew term of the partition's port budget
FLAT_SKEW_BOUND   ?= 50

.PHONY: flat-timing clock-check

# Top netlist and parasitics
# The top's flow writes no SPEF, so both are taken from its final DEF here.
$(FLAT_RUN)/top/rhodonite_trm.spef: $(FLAT_TOP_DEF) $(FLAT_BANK_LEF) scripts/flat_top_parasitics.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) BANK_LEF=$(FLAT_BANK_LEF) BANK_VIEWS=$(BANK_VIEWS) FLAT_TOP_DEF=$(FLAT_TOP_DEF) \
	    FLAT_TOP_WIRES=$(FLAT_TOP_WIRES) FLAT_TOP_OUT=$(@D) \
	    openroad -exit -no_init -no_splash -threads $(THREADS) scripts/flat_top_parasitics.tcl > $(@D)/parasitics.log 2>&1 \
	    || { tail -n 20 $(@D)/parasitics.log; rm -f $@; exit 1; }

# The partition's wiring behind each of its pins, joined into the top's nets
$(FLAT_RUN)/top/joined_%.spef: $(FLAT_RUN)/top/rhodonite_trm.spef $(FLAT_BANK)/parasitics/%.spef scripts/flat_spef.py
	python3 scripts/flat_spef.py --top $< --bank $(FLAT_BANK)/parasitics/$*.spef --out $@

# One session a mode and corner. A session that ran to its verdict keeps its
# reports for the checks below, whatever the verdict.
.SECONDEXPANSION:
$(FLAT_RUN)/%/summary.txt: $(FLAT_RUN)/top/joined_$$(lastword $$(subst _, ,$$*)).spef $(FLAT_BANK_NETLIST) \
		scripts/flat_timing.tcl constraints/trm_func.sdc constraints/trm_shift.sdc
	@mkdir -p $(@D)
	@rm -f $@
	-PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
	    FLAT_OUT=$(@D) FLAT_TOP_WIRES=$$(cut -d' ' -f1 $(FLAT_RUN)/top/wires.txt) \
	    FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK)/parasitics/$(lastword $(subst _, ,$*)).spef \
	    FLAT_TOP_NETLIST=$(FLAT_RUN)/top/rhodonite_trm.v FLAT_TOP_SPEF=$< \
	    $(FLAT_STA) -exit scripts/flat_timing.tcl > $(@D)/session.log 2>&1
	@grep -q '^verdict' $@ || { echo "$*: no verdict, see $(@D)/session.log"; rm -f $@; exit 1; }
	@! grep -q '^verdict FAIL cannot run' $@ || { grep '^verdict' $@; rm -f $@; exit 1; }

flat-timing: $(FLAT_SESSIONS)
	@status=0; for summary in $^; do \
	    session=$$(basename $$(dirname $$summary)); \
	    printf '%-11s setup %8s  hold %8s  unannotated %s+%s  %s\n' $$session \
	        $$(sed -n 's/^worst_setup //p' $$summary) $$(sed -n 's/^worst_hold //p' $$summary) \
	        $$(sed -n 's/^unannotated_drivers_with_loads //p' $$summary) \
	        $$(sed -n 's/^partially_unannotated_drivers //p' $$summary) "$$(grep '^verdict' $$summary)"; \
	    grep -q '^verdict PASS' $$summary || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "flat-timing: PASS"; else echo "flat-timing: FAIL"; fi; exit $$status

clock-check: $(FLAT_RUN)/func_SS/summary.txt $(FLAT_RUN)/func_FF/summary.txt
	python3 scripts/clock_tree_check.py --bound $(FLAT_SKEW_BOUND) $(FLAT_RUN)/func_SS $(FLAT_RUN)/func_FF \
	    | tee $(FLAT_RUN)/clock_check.txt
