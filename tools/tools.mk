# Tool commands of the flow

SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
SIM ?= poppy

# Threads for every heavy step; runs repeat exactly at a fixed count
THREADS ?= 8

SYNTH_RUN = $(SYNTH) tools/synth.tcl threads=$(THREADS)
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
EQUIV_RUN = $(EQUIV) --config

# Messages of the layout tool that stop a stage: a constraint that matches
# nothing, or a constraint left without effect because of that
PNR_STOP_MESSAGES = STA-0366|STA-0367|STA-0368|STA-0369|STA-0471

# Synthesis messages that stop a stage: a constraint line that did not run
SYNTH_STOP_MESSAGES = SDC-002

# Options of the layout tool that the flow scripts take through a hook
export PNR_HOOKS := $(CURDIR)/tools/hooks/layout.tcl
