# Top level rhodonite_trm, from RTL to placement, with the eight partitions as hardened blocks.
# Needs tools/tools.mk for SYNTH_RUN, PNR_RUN, PNR_STOP_MESSAGES and THREADS.

TOP_BUILD      ?= build/top
TOP_FLOW       := flow/top
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
BANK_VIEWS     ?= build/bank/abstract
TOP_VIEWS      := $(TOP_BUILD)/views
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/,trm_bank.lef trm_bank_ss.lib trm_bank_tt.lib trm_bank_ff.lib)
# The partition's mean register insertion at SS, which only the last-violation stage reads
TOP_CLOCK_VIEW := $(TOP_VIEWS)/trm_bank_ss_clock.txt
TOP_BANK_LEF   ?= $(TOP_VIEWS)/trm_bank.lef
TOP_BANK_LIB   ?= $(TOP_VIEWS)/trm_bank_ss.lib
TOP_DENSITY    ?= 0.6
TOP_EARLY_DIR  ?= $(TOP_BUILD)/early

# Sources: every RTL file but the partition's own, which the top sees through its views
TOP_BANK_RTL   := rtl/trm_bank.sv rtl/trm_bank_intake.sv rtl/trm_bank_storage.sv rtl/trm_slot_arbiter.sv \
                  rtl/trm_sram_256x128.sv rtl/trm_ref_counts.sv
TOP_RTL        := $(filter-out $(TOP_BANK_RTL),$(sort $(wildcard rtl/*_pkg.sv)) \
                  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))))
TOP_SDC        := constraints/trm_func.sdc

# Slow-corner Liberty of every Vt, the SRAM and the partition; macros last
TOP_KIT_LIBS    = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
TOP_LIBS        = $(TOP_KIT_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(TOP_BANK_LIB)
TOP_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*
# The station merge keeps its border, so that its OR stays in channel 1 and one set of lanes runs south
TOP_KEEP       := trm_return_merge

TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(TOP_FLOW) BANK_LEF=$(TOP_BANK_LEF) BANK_LIB=$(TOP_BANK_LIB) \
          TOP_SDC=$(TOP_SDC)

# A stage reruns when the checksum of its inputs changes, not their dates
define top_stamp
@mkdir -p $(dir $@)
@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A layout stage fails on its own error or on a constraint that matched nothing
define top_layout_verdict
@if grep -E '$(PNR_STOP_MESSAGES)' $(1); then echo "$(1): constraint without effect"; exit 1; fi
endef

.PHONY: top-synth top-floorplan top-place top-groute top-check top-early top-picture top-ci FORCE

# Partition views, copied at the start of every run so that a run repeats while the partition's flow rewrites them
$(TOP_VIEW_FILES) $(TOP_CLOCK_VIEW): $(TOP_VIEWS)/%: FORCE
	@mkdir -p $(TOP_VIEWS)
	@cmp -s $(BANK_VIEWS)/$* $@ || cp $(BANK_VIEWS)/$* $@

# Synthesis
$(TOP_BUILD)/synth/inputs.sum: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk $(TOP_BANK_LIB) FORCE
	$(call top_stamp,$(THREADS) $(TOP_DONT_USE) $(TOP_KEEP))

$(TOP_BUILD)/synth/rhodonite_trm.v: $(TOP_BUILD)/synth/inputs.sum
	$(SYNTH_RUN) top=rhodonite_trm "files=$(TOP_RTL)" sdc=$(TOP_SDC) out=$@ sdc_dir=/opt/signoff \
	    "libs=$(TOP_LIBS)" "dont_use=$(TOP_DONT_USE)" "keep=$(TOP_KEEP)" > $(TOP_BUILD)/synth/synth.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/synth/synth.log; exit 1; }

top-synth: $(TOP_BUILD)/synth/rhodonite_trm.v

# Floorplan
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth/rhodonite_trm.v $(TOP_BANK_LEF) $(TOP_BANK_LIB) $(TOP_SDC) \
    $(addprefix $(TOP_FLOW)/,floorplan.py floorplan.tcl power_grid.tcl scan_swap.tcl stations.tcl read_views.tcl)

$(TOP_BUILD)/floorplan/inputs.sum: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call top_stamp,$(THREADS))

$(TOP_BUILD)/floorplan/rhodonite_trm.odb: $(TOP_BUILD)/floorplan/inputs.sum
	python3 $(TOP_FLOW)/floorplan.py --bank-lef $(TOP_BANK_LEF) --sram-lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
	    $(foreach vt,R L SL,--cell-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --netlist $(TOP_BUILD)/synth/rhodonite_trm.v --out $(TOP_BUILD)/floorplan/plan.tcl
	$(TOP_ENV) NETLIST=$(TOP_BUILD)/synth/rhodonite_trm.v PLAN_TCL=$(TOP_BUILD)/floorplan/plan.tcl \
	    STAGE_DIR=$(TOP_BUILD)/floorplan $(PNR_RUN) $(TOP_FLOW)/floorplan.tcl > $(TOP_BUILD)/floorplan/floorplan.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/floorplan/floorplan.log; exit 1; }
	$(call top_layout_verdict,$(TOP_BUILD)/floorplan/floorplan.log)

top-floorplan: $(TOP_BUILD)/floorplan/rhodonite_trm.odb

# Placement
TOP_PLACE_INPUTS = $(TOP_BUILD)/floorplan/rhodonite_trm.odb $(TOP_BANK_LIB) $(TOP_SDC) $(PNR_HOOKS) \
    $(addprefix $(TOP_FLOW)/,place.tcl scan_stitch.tcl stage_checks.tcl spine_nets.tcl spine_repeaters.tcl read_views.tcl)

$(TOP_BUILD)/place/inputs.sum: $(TOP_PLACE_INPUTS) FORCE
	$(call top_stamp,$(THREADS) $(TOP_DENSITY))

$(TOP_BUILD)/place/rhodonite_trm.odb: $(TOP_BUILD)/place/inputs.sum
	$(TOP_ENV) FLOORPLAN_ODB=$(TOP_BUILD)/floorplan/rhodonite_trm.odb PLACE_DENSITY=$(TOP_DENSITY) \
	    STAGE_DIR=$(TOP_BUILD)/place $(PNR_RUN) $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/place/place.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/place/place.log; exit 1; }
	$(call top_layout_verdict,$(TOP_BUILD)/place/place.log)

top-place: $(TOP_BUILD)/place/rhodonite_trm.odb

# Global route of the placed top, for congestion and routed slack (outside CI)
$(TOP_BUILD)/groute/worst_slack.rpt: $(TOP_BUILD)/place/rhodonite_trm.odb $(TOP_FLOW)/groute.tcl $(TOP_FLOW)/spine_nets.tcl \
    $(PNR_HOOKS)
	@mkdir -p $(TOP_BUILD)/groute
	$(TOP_ENV) PLACED_ODB=$(TOP_BUILD)/place/rhodonite_trm.odb STAGE_DIR=$(TOP_BUILD)/groute \
	    $(PNR_RUN) $(TOP_FLOW)/groute.tcl > $(TOP_BUILD)/groute/groute.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/groute/groute.log; exit 1; }

top-groute: $(TOP_BUILD)/groute/worst_slack.rpt

# Floorplan and scan rules on the placed top
top-check: $(TOP_BUILD)/place/rhodonite_trm.odb
	python3 scripts/check_top_floorplan.py --def $(TOP_BUILD)/place/rhodonite_trm.def \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef $(TOP_BANK_LEF) \
	    --lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
	    $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --flow-settings $(TOP_FLOW)/place.tcl

# Constraints and taps at every mode and corner, on the placed top
top-early: $(TOP_BUILD)/place/rhodonite_trm.odb $(TOP_VIEW_FILES)
	signoff run signoff/trm.toml -D bank_views=$(TOP_VIEWS) --early $(TOP_BUILD)/place/rhodonite_trm.def \
	    --out $(TOP_EARLY_DIR)

# Picture of the placed top for the documents
top-picture: $(TOP_BUILD)/place/rhodonite_trm.odb
	PLATFORM_DIR=$(PLATFORM_DIR) BANK_LEF=$(TOP_BANK_LEF) PICTURE_DEF=$(TOP_BUILD)/place/rhodonite_trm.def \
	    PICTURE_PNG=$(TOP_BUILD)/place/placed_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/place/picture.log 2>&1
	magick $(TOP_BUILD)/place/placed_full.png -resize 50% -colors 32 doc/images/top_placement.png

# Checks on every landing: the placed top against its floorplan and scan rules, then the early sign-off
top-ci: top-check top-early

# Back end of the top, from the placed database to GDS and sign-off (outside CI)
TOP_CORNERS    ?= SS FF
TOP_BANK_GDS   ?= build/bank/final.gds
TOP_LATE_ENV    = $(TOP_ENV) BANK_VIEWS=$(TOP_VIEWS) TOP_CORNERS="$(TOP_CORNERS)"
TOP_LATE_FILES  = $(TOP_VIEW_FILES) $(TOP_SDC) $(PNR_HOOKS) $(addprefix $(TOP_FLOW)/,corner_views.tcl spine_nets.tcl)
# Hooks that only the timing ECO and the last-violation stage read, so that a change to them reruns those stages and
# later ones alone
export PNR_ECO_HOOKS := $(CURDIR)/tools/hooks/eco.tcl

.PHONY: top-cts top-route top-eco top-fix top-final top-gds top-signoff top-routed-picture

# Clock tree, then repair at both corners
$(TOP_BUILD)/cts/inputs.sum: $(TOP_BUILD)/place/rhodonite_trm.odb $(TOP_LATE_FILES) $(TOP_FLOW)/cts.tcl FORCE
	$(call top_stamp,$(THREADS) $(TOP_CORNERS))

$(TOP_BUILD)/cts/rhodonite_trm.odb: $(TOP_BUILD)/cts/inputs.sum
	$(TOP_LATE_ENV) PLACED_ODB=$(TOP_BUILD)/place/rhodonite_trm.odb STAGE_DIR=$(TOP_BUILD)/cts \
	    $(PNR_RUN) $(TOP_FLOW)/cts.tcl > $(TOP_BUILD)/cts/cts.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/cts/cts.log; exit 1; }
	$(call top_layout_verdict,$(TOP_BUILD)/cts/cts.log)

top-cts: $(TOP_BUILD)/cts/rhodonite_trm.odb

# Global route and repair on its wires
$(TOP_BUILD)/route/inputs.sum: $(TOP_BUILD)/cts/rhodonite_trm.odb $(TOP_LATE_FILES) $(TOP_FLOW)/route_global.tcl FORCE
	$(call top_stamp,$(THREADS) $(TOP_CORNERS))

$(TOP_BUILD)/route/rhodonite_trm.odb: $(TOP_BUILD)/route/inputs.sum
	$(TOP_LATE_ENV) CTS_ODB=$(TOP_BUILD)/cts/rhodonite_trm.odb STAGE_DIR=$(TOP_BUILD)/route \
	    $(PNR_RUN) $(TOP_FLOW)/route_global.tcl > $(TOP_BUILD)/route/route.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/route/route.log; exit 1; }
	$(call top_layout_verdict,$(TOP_BUILD)/route/route.log)

# Detailed route; this stage stops on more router markers than the timing ECO,
# which routes their nets again first, can be expected to clear, and the ECO
# and the last-violation stage stop on any, so that a layout that did not
# route clean goes no further
DROUTE_MARKERS_MAX ?= 200
$(TOP_BUILD)/droute/inputs.sum: $(TOP_BUILD)/route/rhodonite_trm.odb $(TOP_LATE_FILES) $(TOP_FLOW)/droute.tcl FORCE
	$(call top_stamp,$(THREADS) $(TOP_CORNERS))

$(TOP_BUILD)/droute/rhodonite_trm.odb: $(TOP_BUILD)/droute/inputs.sum
	$(TOP_LATE_ENV) ROUTE_ODB=$(TOP_BUILD)/route/rhodonite_trm.odb STAGE_DIR=$(TOP_BUILD)/droute \
	    $(PNR_RUN) $(TOP_FLOW)/droute.tcl > $(TOP_BUILD)/droute/droute.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/droute/droute.log; exit 1; }
	python3 scripts/route_markers.py --max $(DROUTE_MARKERS_MAX) $(TOP_BUILD)/droute/droute_drc.rpt || { rm -f $@; exit 1; }

top-route: $(TOP_BUILD)/droute/rhodonite_trm.odb

# Timing ECO on extracted wires, with the touched nets and those of the router's markers routed again
$(TOP_BUILD)/eco/inputs.sum: $(TOP_BUILD)/droute/rhodonite_trm.odb $(TOP_LATE_FILES) $(PNR_ECO_HOOKS) $(TOP_FLOW)/eco.tcl FORCE
	$(call top_stamp,$(THREADS) $(TOP_CORNERS))

$(TOP_BUILD)/eco/rhodonite_trm.odb: $(TOP_BUILD)/eco/inputs.sum
	$(TOP_LATE_ENV) ROUTED_ODB=$(TOP_BUILD)/droute/rhodonite_trm.odb \
	    STAGE_DIR=$(TOP_BUILD)/eco $(PNR_RUN) $(TOP_FLOW)/eco.tcl > $(TOP_BUILD)/eco/eco.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/eco/eco.log; exit 1; }
	python3 scripts/route_markers.py $(TOP_BUILD)/eco/eco_drc.rpt || { rm -f $@; exit 1; }

top-eco: $(TOP_BUILD)/eco/rhodonite_trm.odb

# Last violations: the slew limit on OpenRCX's parasitics of the ECO's wires, then sizing and delay cells on the
# few endpoints under the margins
$(TOP_BUILD)/fix/inputs.sum: $(TOP_BUILD)/eco/rhodonite_trm.odb $(TOP_LATE_FILES) $(PNR_ECO_HOOKS) $(TOP_FLOW)/fix.tcl $(TOP_FLOW)/rcx.tcl \
    $(TOP_FLOW)/partition_clock.tcl $(TOP_CLOCK_VIEW) FORCE
	$(call top_stamp,$(THREADS) $(TOP_CORNERS))

$(TOP_BUILD)/fix/rhodonite_trm.odb: $(TOP_BUILD)/fix/inputs.sum
	PLATFORM_DIR=$(PLATFORM_DIR) BANK_LEF=$(TOP_BANK_LEF) RCX_DEF=$(TOP_BUILD)/eco/rhodonite_trm.def \
	    RCX_SPEF=$(TOP_BUILD)/fix/rcx.spef openroad -exit -no_init -threads $(THREADS) $(TOP_FLOW)/rcx.tcl \
	    > $(TOP_BUILD)/fix/rcx.log 2>&1 || { tail -n 20 $(TOP_BUILD)/fix/rcx.log; exit 1; }
	$(TOP_LATE_ENV) ROUTED_ODB=$(TOP_BUILD)/eco/rhodonite_trm.odb STAGE_DIR=$(TOP_BUILD)/fix RCX_SPEF=$(TOP_BUILD)/fix/rcx.spef \
	    $(PNR_RUN) $(TOP_FLOW)/fix.tcl > $(TOP_BUILD)/fix/fix.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/fix/fix.log; exit 1; }
	python3 scripts/route_markers.py $(TOP_BUILD)/fix/fix_drc.rpt || { rm -f $@; exit 1; }

top-fix: $(TOP_BUILD)/fix/rhodonite_trm.odb

# Fill, final database and timing on extracted wires
$(TOP_BUILD)/final/inputs.sum: $(TOP_BUILD)/fix/rhodonite_trm.odb $(TOP_LATE_FILES) $(TOP_FLOW)/final.tcl $(TOP_FLOW)/rail_vias.tcl FORCE
	$(call top_stamp,$(THREADS) $(TOP_CORNERS))

$(TOP_BUILD)/final/rhodonite_trm.odb: $(TOP_BUILD)/final/inputs.sum
	$(TOP_LATE_ENV) ROUTED_ODB=$(TOP_BUILD)/fix/rhodonite_trm.odb STAGE_DIR=$(TOP_BUILD)/final \
	    $(PNR_RUN) $(TOP_FLOW)/final.tcl > $(TOP_BUILD)/final/final.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/final/final.log; exit 1; }

top-final: $(TOP_BUILD)/final/rhodonite_trm.odb

# GDS with the partition's own layout, the one that its sign-off judged
$(TOP_BUILD)/final/rhodonite_trm.gds: $(TOP_BUILD)/final/rhodonite_trm.odb $(TOP_FLOW)/stream.py $(TOP_BANK_GDS)
	klayout -zz -r $(TOP_FLOW)/stream.py -rd platform=$(PLATFORM_DIR) -rd source=$(TOP_BUILD)/final/rhodonite_trm.def \
	    -rd bank_lef=$(TOP_BANK_LEF) -rd bank_gds=$(TOP_BANK_GDS) -rd top=rhodonite_trm -rd out=$@ \
	    > $(TOP_BUILD)/final/stream.log 2>&1 || { tail -n 20 $(TOP_BUILD)/final/stream.log; rm -f $@; exit 1; }
	@grep '^stream:' $(TOP_BUILD)/final/stream.log

top-gds: $(TOP_BUILD)/final/rhodonite_trm.gds

# Whole sign-off of the top on its routed layout and the partition's views and GDS; SIGNOFF_FLAGS may add
# --record or --release
top-signoff: $(TOP_BUILD)/final/rhodonite_trm.gds
	signoff run signoff/trm.toml -j 4 $(SIGNOFF_FLAGS) -D bank_views=$(TOP_VIEWS) -D bank_gds=$(TOP_BANK_GDS) -D top_build=$(TOP_BUILD)

# Picture of the final top for the documents
top-routed-picture: $(TOP_BUILD)/final/rhodonite_trm.odb
	PLATFORM_DIR=$(PLATFORM_DIR) BANK_LEF=$(TOP_BANK_LEF) PICTURE_DEF=$(TOP_BUILD)/final/rhodonite_trm.def PICTURE_LAYERS="M6 M7" \
	    PICTURE_PNG=$(TOP_BUILD)/final/routed_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/final/picture.log 2>&1
	magick $(TOP_BUILD)/final/routed_full.png -resize 50% -colors 32 doc/images/top_routed.png
