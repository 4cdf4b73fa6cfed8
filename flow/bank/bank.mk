# trm_bank partition: synthesis to GDS, checks, views and sign-off
#
# Each stage runs when the checksum of its inputs changes, not their dates.

ifeq ($(origin PNR_RUN),undefined)
include tools/tools.mk
endif

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

RECORDS_PER_BANK ?= 80
BANK_DIR := build/bank
export BANK_BUILD := $(BANK_DIR)

BANK_RTL := rtl/trm_bank.sv rtl/trm_bank_intake.sv rtl/trm_bank_storage.sv \
	rtl/trm_ref_counts.sv rtl/trm_slot_arbiter.sv rtl/trm_clock_gate.sv \
	rtl/trm_sram_256x128.sv
BANK_SDC := constraints/bank.sdc

# Slow-corner Liberty for synthesis, the SRAM's view last
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_SS_LIBS := $(foreach vt,RVT LVT SLVT,\
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
BANK_SYNTH_LIBS := $(KIT_SS_LIBS) $(KIT_LIB)/fakeram_256x128.lib

# Flops without a scan twin, negative-edge flops, latches and scan flops stay
# out of synthesis; the scan swap puts SDFH in later.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

BANK_LAYOUT := flow/bank/load.tcl flow/bank/rc.tcl

# Corners that the stages from the clock tree on repair together
BANK_REPAIR_CORNERS := SS FF

# The checksum takes in the thread count, since the placer and router give
# other results at another count
define update_sum
	@mkdir -p $(@D)
	@{ echo "$(THREADS) $(SUM_WORDS)"; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define stop_on_messages
	@if grep -E '$(1)' $(2); then echo "stopped: see $(2)"; exit 1; fi
endef

.PHONY: FORCE bank-synth bank-floorplan bank-scan bank-place bank-equiv bank-check \
	bank-early bank-abstract bank-picture bank-ci bank-cts bank-groute bank-droute \
	bank-eco bank-final bank-gds bank-views bank-routed-picture bank-signoff

# Synthesis
$(BANK_DIR)/synth.sum: SUM_WORDS = $(RECORDS_PER_BANK) $(BANK_DONT_USE) $(BANK_SYNTH_LIBS)
$(BANK_DIR)/synth.sum: $(BANK_RTL) $(BANK_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(update_sum)

$(BANK_DIR)/synth.v: $(BANK_DIR)/synth.sum
	$(SYNTH_RUN) top=trm_bank "files=$(BANK_RTL)" sdc=$(BANK_SDC) sdc_dir=/opt/signoff \
		out=$@ "libs=$(BANK_SYNTH_LIBS)" "dont_use=$(BANK_DONT_USE)" reset=rst \
		params=RECORDS_PER_BANK=$(RECORDS_PER_BANK) stages=$(BANK_DIR)/stages \
		> $(BANK_DIR)/synth.log 2>&1 || { tail -20 $(BANK_DIR)/synth.log; exit 1; }
	$(call stop_on_messages,$(SYNTH_STOP_MESSAGES),$(BANK_DIR)/synth.log)
	@grep -E '^(cells|registers|area|worst slack)' $(BANK_DIR)/synth.log

bank-synth: $(BANK_DIR)/synth.v

# Floorplan
$(BANK_DIR)/plan.tcl: $(BANK_DIR)/synth.v flow/bank/floorplan.py
	python3 flow/bank/floorplan.py --netlist $< \
		--macro-lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
		--tcl $@ --json $(BANK_DIR)/plan.json

$(BANK_DIR)/floorplan.sum: $(BANK_DIR)/synth.v $(BANK_DIR)/plan.tcl $(BANK_SDC) $(BANK_LAYOUT) \
		flow/bank/floorplan.tcl flow/bank/pdn.tcl FORCE
	$(update_sum)

$(BANK_DIR)/floorplan.odb: $(BANK_DIR)/floorplan.sum
	BANK_NETLIST=$(BANK_DIR)/synth.v BANK_PLAN_TCL=$(BANK_DIR)/plan.tcl \
		$(PNR_RUN) flow/bank/floorplan.tcl > $(BANK_DIR)/floorplan.log 2>&1 \
		|| { tail -20 $(BANK_DIR)/floorplan.log; exit 1; }
	$(call stop_on_messages,$(PNR_STOP_MESSAGES),$(BANK_DIR)/floorplan.log)

bank-floorplan: $(BANK_DIR)/floorplan.odb

# Scan swap
$(BANK_DIR)/scan.sum: $(BANK_DIR)/floorplan.odb $(BANK_LAYOUT) flow/bank/scan_swap.tcl FORCE
	$(update_sum)

$(BANK_DIR)/scan.odb: $(BANK_DIR)/scan.sum
	$(PNR_RUN) flow/bank/scan_swap.tcl > $(BANK_DIR)/scan.log 2>&1 \
		|| { tail -20 $(BANK_DIR)/scan.log; exit 1; }
	@grep '^scan:' $(BANK_DIR)/scan.log

bank-scan: $(BANK_DIR)/scan.odb

# Global placement
$(BANK_DIR)/placed.sum: $(BANK_DIR)/scan.odb $(BANK_SDC) $(BANK_LAYOUT) \
		flow/bank/place.tcl flow/bank/scan_stitch.tcl flow/bank/scan_enable.tcl FORCE
	$(update_sum)

$(BANK_DIR)/placed.odb: $(BANK_DIR)/placed.sum
	$(PNR_RUN) flow/bank/place.tcl > $(BANK_DIR)/place.log 2>&1 \
		|| { tail -20 $(BANK_DIR)/place.log; exit 1; }
	$(call stop_on_messages,$(PNR_STOP_MESSAGES),$(BANK_DIR)/place.log)
	@grep -E '^(scan:|wns|tns|worst|Design area|cells by threshold)' $(BANK_DIR)/place.log

bank-place: $(BANK_DIR)/placed.odb

# Equivalence of the placed netlist with the RTL
bank-equiv: $(BANK_DIR)/placed.odb
	python3 tools/equiv/make_job.py --top trm_bank --rtl "$(BANK_RTL)" \
		--libs "$(BANK_SYNTH_LIBS)" --params RECORDS_PER_BANK=$(RECORDS_PER_BANK) \
		--netlist $(BANK_DIR)/placed.v --stages $(BANK_DIR)/stages \
		--remove-ports scan_out --constants scan_en=0 --clock clk \
		--budget 900 --threads $(THREADS) --folder $(BANK_DIR)/equiv
	cd $$(realpath $(BANK_DIR)/equiv) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1; \
		status=$$?; tail -5 equiv.log; exit $$status

# Floorplan and scan targets of the placed partition
bank-check: $(BANK_DIR)/placed.odb
	python3 scripts/check_floorplan.py --plan $(BANK_DIR)/plan.json --def $(BANK_DIR)/placed.def \
		--macro-lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
		--cell-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		--cell-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		--cell-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		--settings flow/bank/rc.tcl --settings flow/bank/pdn.tcl

# Constraints and taps of the placed partition, by the sign-off command
bank-early: $(BANK_DIR)/placed.odb
	signoff run signoff/bank.toml --early $(BANK_DIR)/placed.def --out $(BANK_DIR)/signoff-early

# Abstract and timing views for the top, one corner a session
bank-abstract: $(BANK_DIR)/placed.odb
	@mkdir -p $(BANK_DIR)/abstract
	for corner in SS TT FF; do \
		BANK_CORNER=$$corner BANK_VIEW_SESSION=1 $(PNR_RUN) flow/bank/views.tcl \
			> $(BANK_DIR)/abstract/views_$$corner.log 2>&1 || exit 1; \
	done

# Picture of the placed partition, scaled down for the documents
bank-picture: $(BANK_DIR)/placed.odb
	QT_QPA_PLATFORM=offscreen BANK_PICTURE=$(CURDIR)/$(BANK_DIR)/placed_full.png \
		openroad -exit -no_init -no_splash flow/bank/picture.tcl \
		> $(BANK_DIR)/picture.log 2>&1 || { tail -20 $(BANK_DIR)/picture.log; exit 1; }
	magick $(BANK_DIR)/placed_full.png -resize 50% -colors 32 doc/images/bank_placed.png

bank-ci: bank-place bank-equiv bank-early bank-check

# Clock tree and repair at both corners
$(BANK_DIR)/cts.sum: $(BANK_DIR)/placed.odb $(BANK_SDC) $(BANK_LAYOUT) flow/bank/cts.tcl $(PNR_HOOKS) FORCE
	$(update_sum)

$(BANK_DIR)/cts.odb: $(BANK_DIR)/cts.sum
	BANK_CORNERS="$(BANK_REPAIR_CORNERS)" $(PNR_RUN) flow/bank/cts.tcl > $(BANK_DIR)/cts.log 2>&1 \
		|| { tail -20 $(BANK_DIR)/cts.log; exit 1; }
	$(call stop_on_messages,$(PNR_STOP_MESSAGES),$(BANK_DIR)/cts.log)
	@grep -E '^(cts:|wns|tns|worst|Design area)' $(BANK_DIR)/cts.log

bank-cts: $(BANK_DIR)/cts.odb

# Global route
$(BANK_DIR)/groute.sum: $(BANK_DIR)/cts.odb $(BANK_SDC) $(BANK_LAYOUT) flow/bank/groute.tcl $(PNR_HOOKS) FORCE
	$(update_sum)

$(BANK_DIR)/groute.odb: $(BANK_DIR)/groute.sum
	BANK_CORNERS="$(BANK_REPAIR_CORNERS)" $(PNR_RUN) flow/bank/groute.tcl > $(BANK_DIR)/groute.log 2>&1 \
		|| { tail -20 $(BANK_DIR)/groute.log; exit 1; }
	$(call stop_on_messages,$(PNR_STOP_MESSAGES),$(BANK_DIR)/groute.log)
	@grep -E '^(wns|tns|worst|Design area)' $(BANK_DIR)/groute.log

bank-groute: $(BANK_DIR)/groute.odb

# Detailed route; this stage stops on more router markers than the timing ECO,
# which routes their nets again first, can be expected to clear, and the ECO
# stops on any
DROUTE_MARKERS_MAX ?= 200
$(BANK_DIR)/droute.sum: $(BANK_DIR)/groute.odb $(BANK_SDC) $(BANK_LAYOUT) flow/bank/droute.tcl $(PNR_HOOKS) FORCE
	$(update_sum)

$(BANK_DIR)/droute.odb: $(BANK_DIR)/droute.sum
	BANK_CORNERS="$(BANK_REPAIR_CORNERS)" $(PNR_RUN) flow/bank/droute.tcl > $(BANK_DIR)/droute.log 2>&1 \
		|| { tail -20 $(BANK_DIR)/droute.log; exit 1; }
	python3 scripts/route_markers.py --max $(DROUTE_MARKERS_MAX) $(BANK_DIR)/reports/droute_drc.rpt || { rm -f $@; exit 1; }

bank-droute: $(BANK_DIR)/droute.odb

# Timing ECO on extracted wires, with the touched nets routed again
$(BANK_DIR)/eco.sum: $(BANK_DIR)/droute.odb $(BANK_SDC) $(BANK_LAYOUT) flow/bank/eco.tcl $(PNR_HOOKS) FORCE
	$(update_sum)

$(BANK_DIR)/eco.odb: $(BANK_DIR)/eco.sum
	BANK_CORNERS="$(BANK_REPAIR_CORNERS)" $(PNR_RUN) flow/bank/eco.tcl > $(BANK_DIR)/eco.log 2>&1 \
		|| { tail -20 $(BANK_DIR)/eco.log; exit 1; }
	python3 scripts/route_markers.py $(BANK_DIR)/reports/eco_drc.rpt || { rm -f $@; exit 1; }
	@grep -E '^(eco:|wns|tns|worst|Design area)' $(BANK_DIR)/eco.log

bank-eco: $(BANK_DIR)/eco.odb

# Antennas, fill and the final database
$(BANK_DIR)/final.sum: $(BANK_DIR)/eco.odb $(BANK_SDC) $(BANK_LAYOUT) flow/bank/final.tcl $(PNR_HOOKS) FORCE
	$(update_sum)

$(BANK_DIR)/final.odb: $(BANK_DIR)/final.sum
	BANK_CORNERS="$(BANK_REPAIR_CORNERS)" $(PNR_RUN) flow/bank/final.tcl > $(BANK_DIR)/final.log 2>&1 \
		|| { tail -20 $(BANK_DIR)/final.log; exit 1; }
	@grep -E '^(corner|wns|tns|worst|Design area)' $(BANK_DIR)/final.log

bank-final: $(BANK_DIR)/final.odb

# GDS with the kit's cell layouts; the SRAM has none and stays a black box
$(BANK_DIR)/final.gds: $(BANK_DIR)/final.odb flow/bank/stream.py
	klayout -zz -r flow/bank/stream.py -rd platform=$(PLATFORM_DIR) -rd source=$(BANK_DIR)/final.def \
		-rd top=trm_bank -rd out=$@ -rd 'empty=fakeram_256x128' > $(BANK_DIR)/stream.log 2>&1 \
		|| { tail -20 $(BANK_DIR)/stream.log; rm -f $@; exit 1; }
	@grep '^stream:' $(BANK_DIR)/stream.log

bank-gds: $(BANK_DIR)/final.gds

# Abstract and timing views of the routed partition for the top, one corner a
# session, from the constraints without the driving cell
bank-views: $(BANK_DIR)/final.odb
	@mkdir -p $(BANK_DIR)/abstract
	for corner in SS TT FF; do \
		BANK_CORNER=$$corner BANK_VIEW_SESSION=1 $(PNR_RUN) flow/bank/views.tcl \
			> $(BANK_DIR)/abstract/views_$$corner.log 2>&1 || exit 1; \
	done
	echo "$$(date '+%Y-%m-%d %H:%M')  trm_bank.lef and trm_bank_ss.lib, trm_bank_tt.lib, trm_bank_ff.lib now come from the routed partition (final.odb): built clock tree, extracted wires, one corner a session, no driving cell." \
		>> $(BANK_DIR)/abstract/README

# Picture of the routed partition, scaled down for the documents
bank-routed-picture: $(BANK_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen BANK_PICTURE=$(CURDIR)/$(BANK_DIR)/routed_full.png \
		BANK_PICTURE_DEF=$(BANK_DIR)/final.def \
		openroad -exit -no_init -no_splash flow/bank/picture.tcl \
		> $(BANK_DIR)/routed_picture.log 2>&1 || { tail -20 $(BANK_DIR)/routed_picture.log; exit 1; }
	magick $(BANK_DIR)/routed_full.png -resize 50% -colors 32 doc/images/bank_routed.png

# Whole sign-off of the partition, RTL to GDS first; SIGNOFF_FLAGS may add --record or --release
bank-signoff: $(BANK_DIR)/final.gds
	signoff run signoff/bank.toml -j 4 $(SIGNOFF_FLAGS)
