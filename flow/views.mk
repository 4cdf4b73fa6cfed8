# Hand-off views of both levels, from their built layouts

VIEWS_DIR      ?= build/views
VIEWS_BANK     ?= build/bank
VIEWS_TOP      ?= build/top
VIEWS_ABSTRACT ?= $(VIEWS_BANK)/abstract
VIEWS_CORNERS  := ss tt ff
VIEWS_MODES    := func shift

# Inputs are named by absolute path, so that no rule of the layout flow matches them and rebuilds a
# level from here. A missing input stops make with no rule to make it.
VIEWS_BANK_IN     := $(abspath $(VIEWS_BANK))
VIEWS_TOP_IN      := $(abspath $(VIEWS_TOP))/final
VIEWS_ABSTRACT_IN := $(abspath $(VIEWS_ABSTRACT))
VIEWS_TOP_COPIES  := $(abspath $(VIEWS_TOP))/views

VIEWS_BANK_OUT := $(VIEWS_DIR)/bank
VIEWS_TOP_OUT  := $(VIEWS_DIR)/trm
VIEWS_WORK     := $(VIEWS_DIR)/work

VIEWS_BANK_MODELS := trm_bank.lef $(foreach corner,$(VIEWS_CORNERS),trm_bank_$(corner).lib)

VIEWS_BANK_FILES := $(addprefix $(VIEWS_BANK_OUT)/,trm_bank.gds trm_bank.v $(VIEWS_BANK_MODELS) \
    $(foreach corner,$(VIEWS_CORNERS),trm_bank_$(corner).spef) $(foreach mode,$(VIEWS_MODES),trm_bank_$(mode).sdc))
VIEWS_TOP_FILES := $(addprefix $(VIEWS_TOP_OUT)/,rhodonite_trm.gds rhodonite_trm.v rhodonite_trm.lef \
    $(foreach corner,$(VIEWS_CORNERS),rhodonite_trm_$(corner).lib rhodonite_trm_$(corner).spef) \
    $(foreach mode,$(VIEWS_MODES),rhodonite_trm_$(mode).sdc))

views_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# A layout session fails on its own error or on a constraint that matched nothing
define views_session
	@mkdir -p $(VIEWS_WORK) $(@D)
	$(1) $(PNR_RUN) $(2) > $(VIEWS_WORK)/$(3).log 2>&1 || { tail -n 20 $(VIEWS_WORK)/$(3).log; exit 1; }
	@if grep -E '$(PNR_STOP_MESSAGES)' $(VIEWS_WORK)/$(3).log; then echo "$(3): constraint without effect"; exit 1; fi
endef

.PHONY: views

views: $(VIEWS_BANK_FILES) $(VIEWS_TOP_FILES)
	@cd $(VIEWS_DIR) && ls -l bank trm

# Partition: GDS and netlist as its flow wrote them
$(VIEWS_BANK_OUT)/trm_bank.gds: $(VIEWS_BANK_IN)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_BANK_OUT)/trm_bank.v: $(VIEWS_BANK_IN)/final.v
	@mkdir -p $(@D)
	cp $< $@

# Partition abstract and timing views, which must be the ones that the top was built with
$(addprefix $(VIEWS_BANK_OUT)/,$(VIEWS_BANK_MODELS)): $(VIEWS_BANK_OUT)/%: $(VIEWS_ABSTRACT_IN)/% $(VIEWS_TOP_COPIES)/%
	@mkdir -p $(@D)
	@cmp -s $< $(VIEWS_TOP_COPIES)/$* || { echo "$*: the top was built with another view ($(VIEWS_TOP_COPIES)/$*)"; exit 1; }
	cp $< $@

# Partition parasitics, one corner a session
$(VIEWS_BANK_OUT)/trm_bank_%.spef: $(VIEWS_BANK_IN)/final.odb flow/views_bank.tcl flow/bank/load.tcl
	$(call views_session,PLATFORM_DIR=$(PLATFORM_DIR) BANK_CORNER=$(call views_corner,$*) VIEWS_ODB=$< VIEWS_SPEF=$@,\
	    flow/views_bank.tcl,bank_$*)

# Partition constraints of each mode, with the driving cell of its own sign-off
$(VIEWS_BANK_OUT)/trm_bank_%.sdc: $(VIEWS_BANK_IN)/final.odb $(VIEWS_BANK_OUT)/trm_bank_ss.spef constraints/bank.sdc \
		flow/views_sdc.tcl flow/bank/load.tcl
	$(call views_session,env -u BANK_VIEW_SESSION -u BANK_CORNERS PLATFORM_DIR=$(PLATFORM_DIR) BANK_CORNER=SS SIGNOFF_MODE=$* \
	    VIEWS_LOAD=flow/bank/load.tcl VIEWS_ODB=$< VIEWS_SPEF=$(VIEWS_BANK_OUT)/trm_bank_ss.spef \
	    VIEWS_SDC=constraints/bank.sdc VIEWS_SDC_OUT=$@,flow/views_sdc.tcl,bank_sdc_$*)

# Top: GDS with the partitions' GDS merged, and netlist, as its flow wrote them
$(VIEWS_TOP_OUT)/rhodonite_trm.gds: $(VIEWS_TOP_IN)/rhodonite_trm.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_TOP_OUT)/rhodonite_trm.v: $(VIEWS_TOP_IN)/rhodonite_trm.v
	@mkdir -p $(@D)
	cp $< $@

# Functional constraints without the driving cells, for the timing model
VIEWS_MODEL_SDC ?= constraints/trm_func.sdc

$(VIEWS_WORK)/trm_func_model.sdc: $(VIEWS_MODEL_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@ || { echo "$@: set_driving_cell left in"; rm -f $@; exit 1; }

# Top parasitics and timing model, one corner a session, and the abstract with the slow corner
VIEWS_TOP_INPUTS = $(VIEWS_TOP_IN)/rhodonite_trm.odb $(VIEWS_WORK)/trm_func_model.sdc \
    $(addprefix $(VIEWS_BANK_OUT)/,$(VIEWS_BANK_MODELS)) flow/views_top.tcl flow/top/corner_views.tcl
VIEWS_TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) BANK_LEF=$(VIEWS_BANK_OUT)/trm_bank.lef BANK_VIEWS=$(VIEWS_BANK_OUT) \
    VIEWS_ODB=$(VIEWS_TOP_IN)/rhodonite_trm.odb VIEWS_OUT=$(VIEWS_TOP_OUT)

$(VIEWS_TOP_OUT)/rhodonite_trm_ss.lib $(VIEWS_TOP_OUT)/rhodonite_trm_ss.spef $(VIEWS_TOP_OUT)/rhodonite_trm.lef &: \
		$(VIEWS_TOP_INPUTS)
	$(call views_session,$(VIEWS_TOP_ENV) TOP_CORNERS=SS TOP_SDC=$(VIEWS_WORK)/trm_func_model.sdc,flow/views_top.tcl,trm_ss)

$(VIEWS_TOP_OUT)/rhodonite_trm_%.lib $(VIEWS_TOP_OUT)/rhodonite_trm_%.spef: $(VIEWS_TOP_INPUTS)
	$(call views_session,$(VIEWS_TOP_ENV) TOP_CORNERS=$(call views_corner,$*) TOP_SDC=$(VIEWS_WORK)/trm_func_model.sdc,\
	    flow/views_top.tcl,trm_$*)

# Top constraints of each mode, with the driving cells of its own sign-off. The reference register of the
# port delays is found at the slow corner.
$(VIEWS_TOP_OUT)/rhodonite_trm_%.sdc: $(VIEWS_TOP_IN)/rhodonite_trm.odb $(VIEWS_TOP_OUT)/rhodonite_trm_ss.spef \
		constraints/trm_%.sdc $(addprefix $(VIEWS_BANK_OUT)/,$(VIEWS_BANK_MODELS)) flow/views_sdc.tcl
	$(call views_session,$(VIEWS_TOP_ENV) TOP_CORNERS=SS VIEWS_LOAD=flow/top/corner_views.tcl \
	    VIEWS_SPEF=$(VIEWS_TOP_OUT)/rhodonite_trm_ss.spef VIEWS_SDC=constraints/trm_$*.sdc VIEWS_SDC_OUT=$@,\
	    flow/views_sdc.tcl,trm_sdc_$*)
