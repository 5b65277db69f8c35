# the ECO's reset test and test-mode four-state check, run in the simulator on a tree that scripts/eco_tree.sh
# makes from rtl/, tests/ and the patches in eco/, or on the routed tile with the tree's benches
ECO_TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# the routed tile is simulated only when both its netlists are named on the command line
ECO_NETLIST := $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST))
ECO_PARTITION_NETLIST := $(if $(filter command line environment,$(origin PARTITION_NETLIST)),$(PARTITION_NETLIST))

include $(ECO_TOOLS_DIR)/checks.mk

.DEFAULT_GOAL := eco_checks

ECO_DIR ?= $(REPO_DIR)/build/eco
TREE ?= $(ECO_DIR)/tree
ECO_TIMEOUT ?= 300
ECO_TREE_SCRIPT := $(REPO_DIR)/scripts/eco_tree.sh
ECO_SIM_OPTIONS = --threads 1 --build-threads 1 -nospecify

# trees: every patch, and the tests alone on the frozen RTL
eco_tree:
	$(ECO_TREE_SCRIPT) $(ECO_DIR)/tree

eco_frozen_tree:
	$(ECO_TREE_SCRIPT) $(ECO_DIR)/frozen_tree --tests-only

eco_trees: eco_tree eco_frozen_tree

ECO_DESIGN_FILE ?= $(REPO_DIR)/designs/praia_ll.json
ECO_TREE_DIR = $(abspath $(TREE))
ECO_NETLIST_NAME = $(basename $(notdir $(ECO_NETLIST)))_$(basename $(notdir $(ECO_PARTITION_NETLIST)))
ECO_NAME ?= $(notdir $(ECO_TREE_DIR))_$(if $(ECO_NETLIST),$(ECO_NETLIST_NAME),rtl)
ECO_RTL_FILES = $(shell python3 -c "import json, os, sys; print(' '.join(os.path.join(sys.argv[2], name) for name in json.load(open(sys.argv[1]))['files']))" $(ECO_DESIGN_FILE) $(ECO_TREE_DIR))

# a run's folder with its design files, the tree's RTL or the routed top beside its partition: $(call eco_design,FOLDER)
ifeq ($(ECO_NETLIST),)
define eco_design
	@test -f $(ECO_TREE_DIR)/patches.txt || { echo "no complete tree in $(ECO_TREE_DIR)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	@test -n "$(ECO_RTL_FILES)" || { echo "no RTL files in $(ECO_DESIGN_FILE)"; exit 1; }
	@for file in $(ECO_RTL_FILES); do test -f $$file || { echo "no $$file in the tree" >&2; exit 1; }; echo $$file; \
	done > $(1)/design.f
endef
else
define eco_design
	@test -f $(ECO_TREE_DIR)/patches.txt || { echo "no complete tree in $(ECO_TREE_DIR)"; exit 1; }
	@test -n "$(ECO_PARTITION_NETLIST)" || { echo "NETLIST needs PARTITION_NETLIST, the routed partition"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	$(call netlist,$(ECO_NETLIST),$(1)/netlist.v)
	$(call netlist,$(ECO_PARTITION_NETLIST),$(1)/partition.v)
	@printf '%s\n' netlist.v partition.v > $(1)/design.f
endef
endif

# The RTL runs also read the raw and receive sides' registers by name. A netlist has no such names, so there the
# verdict rests on the ports and on the registers read over the bus.
ECO_RESET_WORK = $(CHECKS_DIR)/eco_reset_$(ECO_NAME)
ECO_RESET_PROBES = $(if $(ECO_NETLIST),,-DECO_RESET_RTL_PROBES)

eco_reset: SIM_TIMEOUT = $(ECO_TIMEOUT)
eco_reset:
	$(call eco_design,$(ECO_RESET_WORK))
	$(call simulate,$(ECO_RESET_WORK),eco reset passed,$(ECO_SIM_OPTIONS) $(ECO_RESET_PROBES) \
	    -F $(ECO_TREE_DIR)/tests/eco_reset/praia_ll.f $(SRAM_MODELS) $(CELL_MODELS) -f design.f)

# On a netlist the testbench reads every flop of the phys by its instance name, through an include written from
# the partition's netlist that marks the flops without a reset by design.
TEST_MODE_WORK = $(CHECKS_DIR)/xprop_test_mode_$(ECO_NAME)
TEST_MODE_PROBES = $(if $(ECO_NETLIST),-DXPROP_NETLIST_PROBES -I $(TEST_MODE_WORK),-DXPROP_RTL_PROBES)
FLOP_PROBES_SCRIPT := $(REPO_DIR)/scripts/phy_flop_probes.py

xprop_test_mode: SIM_TIMEOUT = $(ECO_TIMEOUT)
xprop_test_mode:
	$(call eco_design,$(TEST_MODE_WORK))
ifneq ($(ECO_NETLIST),)
	python3 $(FLOP_PROBES_SCRIPT) --top $(TEST_MODE_WORK)/netlist.v --partition $(TEST_MODE_WORK)/partition.v \
	    --output $(TEST_MODE_WORK)/phy_flop_probes.svh
endif
	$(call simulate,$(TEST_MODE_WORK),xprop test mode passed,$(ECO_SIM_OPTIONS) $(TEST_MODE_PROBES) \
	    -F $(ECO_TREE_DIR)/tests/xprop/praia_ll_test_mode.f $(SRAM_MODELS) $(CELL_MODELS) -f design.f)

eco_checks: eco_reset xprop_test_mode

.PHONY: eco_tree eco_frozen_tree eco_trees eco_reset xprop_test_mode eco_checks
