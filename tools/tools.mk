# synthesis, place and route, simulation, equivalence
THREADS ?= 4

SYNTH      ?= gatesyn
PNR        ?= laypnr
SIMULATOR  ?= poppy
EQUIVALENCE ?= eqcheck

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# synthesis runs the script with its settings in the environment
SYNTH_SCRIPT ?= $(TOOLS_DIR)/synth.tcl
SYNTH_RUN = THREADS=$(THREADS) TMPDIR=/tmp $(SYNTH) $(SYNTH_SCRIPT)

# place and route takes OpenROAD Tcl; a stage script gets THREADS through the environment, and sources the
# router's own additions from hooks/ (flow_hook in flow/common.tcl)
PNR_HOOK_DIR := $(abspath $(TOOLS_DIR)/hooks)
PNR_HOOKS := $(wildcard $(PNR_HOOK_DIR)/*.tcl)
PNR_RUN = THREADS=$(THREADS) HOOK_DIR=$(PNR_HOOK_DIR) $(PNR) -no_splash -exit -threads $(THREADS)

# pictures come from openroad, which cannot read the router's database: pass DEF
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS)

# wires of a routed stage are extracted in openroad from the stage's DEF
EXTRACT_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads 1

SIM_RUN = $(SIMULATOR) sim
EQUIVALENCE_RUN = $(EQUIVALENCE) --config

# the floorplan check reads the stitched DEF in the router's shell
CHECK_RUN = $(PNR_RUN)

# every tool that the flow and its checks call must be on the path
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIMULATOR) $(EQUIVALENCE); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
.PHONY: tools-present
