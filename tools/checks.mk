# scan shift and four-state checks of a level, run in the simulator
CHECKS_TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(CHECKS_TOOLS_DIR)/tools.mk
REPO_DIR := $(abspath $(CHECKS_TOOLS_DIR)/..)

LEVEL ?= praia_quad
DESIGN_FILE ?= $(REPO_DIR)/designs/$(LEVEL).json
SEED ?= 1
SIM_TIMEOUT ?= 900
CHECKS_DIR ?= $(REPO_DIR)/build/checks

# libraries
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_MODELS = -v $(CELL_DIR)/sg13g2_udp.v -v $(CELL_DIR)/sg13g2_stdcell.v
SRAM_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
              $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
              $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
LEF_FILES ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(wildcard $(SRAM_DIR)/lef/RM_IHPSG13_*P_256x32_c2_bm_bist.lef)

# the top instantiates the partition by name, so its netlist comes in beside the top's
PARTITION_NETLIST ?= $(REPO_DIR)/build/praia_quad/6_detail_place.odb
PARTITION_CHAINS ?= $(REPO_DIR)/build/praia_quad/scan_chains.txt

# netlist from a stage's database or DEF, or a Verilog netlist as it is: $(call netlist,SOURCE,TARGET)
define netlist
	@test -f $(1) || { echo "no netlist $(1)"; exit 1; }
	@case "$(1)" in \
	  *.odb|*.def) LAYOUT=$(abspath $(1)) LAYOUT_NETLIST=$(2) LEF_FILES="$(LEF_FILES)" \
	      $(PNR_RUN) -log $(2).log $(abspath $(CHECKS_TOOLS_DIR))/equiv/write_netlist.tcl > /dev/null \
	      || { tail -5 $(2).log; exit 1; } ;; \
	  *.v) cp $(1) $(2) ;; \
	  *) echo "not a netlist: $(1)"; exit 1 ;; \
	esac
	@test -s $(2) || { echo "no netlist written from $(1)"; exit 1; }
endef

# the run passes only with exit 0 and the testbench's own pass line: $(call simulate,FOLDER,PASS LINE,ARGUMENTS)
define simulate
	@cd $(1) && start=$$(date +%s); status=0; \
	timeout $(SIM_TIMEOUT) $(SIM_RUN) $(3) --top tb --seed $(SEED) > sim.log 2>&1 || status=$$?; \
	[ $$status -ne 124 ] || echo "stopped after $(SIM_TIMEOUT) s"; \
	grep -q '^$(2)' sim.log || { [ $$status -ne 0 ] || status=1; }; \
	grep -vE '^ *Time:|warning:' sim.log | tail -50; \
	echo "$(notdir $(1)): exit $$status after $$(( $$(date +%s) - start )) s, in $(1)" | tee result.txt; \
	exit $$status
endef

# a missing lockup is a hold matter that a simulation without delays cannot see, so the latches are counted
LOCKUP_CELL ?= sg13g2_dllrq_1
define lockups
	@expected=$$(awk 'NR > 1 { sum += $$3 } END { print sum + 0 }' $(1)); \
	found=$$(grep -cE '^ *$(LOCKUP_CELL) ' $(2)); \
	echo "$(notdir $(2)): $$found lockup latches, $$expected in $(notdir $(1))"; \
	[ "$$found" -eq "$$expected" ]
endef

# the four-state test runs the RTL unless a netlist is named on the command line
XPROP_NETLIST := $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST))

# scan shift
NETLIST ?= $(REPO_DIR)/build/$(LEVEL)/6_detail_place.odb
CHAIN_REPORT ?= $(REPO_DIR)/build/$(LEVEL)/scan_chains.txt
SCAN_WORK = $(CHECKS_DIR)/scan_$(LEVEL)_$(basename $(notdir $(NETLIST)))

scan_shift:
	@test -f $(CHAIN_REPORT) || { echo "no chain report $(CHAIN_REPORT)"; exit 1; }
	rm -rf $(SCAN_WORK)
	mkdir -p $(SCAN_WORK)
	$(call netlist,$(NETLIST),$(SCAN_WORK)/netlist.v)
	$(call lockups,$(CHAIN_REPORT),$(SCAN_WORK)/netlist.v)
	@awk 'NR > 1 { print "+length" $$1 "=" $$2 }' $(CHAIN_REPORT) > $(SCAN_WORK)/lengths.f
ifeq ($(LEVEL),praia_ll)
	$(call netlist,$(PARTITION_NETLIST),$(SCAN_WORK)/partition.v)
	$(call lockups,$(PARTITION_CHAINS),$(SCAN_WORK)/partition.v)
	@awk 'NR > 1 { for (quad = 0; quad < 4; quad++) print "+length" 4 + 8 * quad + $$1 "=" $$2 }' \
	    $(PARTITION_CHAINS) >> $(SCAN_WORK)/lengths.f
endif
	$(call simulate,$(SCAN_WORK),scan shift passed,-nospecify -F $(REPO_DIR)/tests/scan/$(LEVEL).f \
	    -f lengths.f $(CELL_MODELS) $(if $(filter praia_ll,$(LEVEL)),partition.v) netlist.v)

# four states from x; without NETLIST the level's RTL
XPROP_NAME = $(if $(XPROP_NETLIST),$(basename $(notdir $(XPROP_NETLIST))),rtl)
XPROP_WORK = $(CHECKS_DIR)/xprop_$(LEVEL)_$(XPROP_NAME)
RTL_FILES = $(shell python3 -c "import json, os, sys; print(' '.join(os.path.join(sys.argv[2], name) for name in json.load(open(sys.argv[1]))['files']))" $(DESIGN_FILE) $(REPO_DIR))

xprop:
	rm -rf $(XPROP_WORK)
	mkdir -p $(XPROP_WORK)
ifeq ($(XPROP_NETLIST),)
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_FILE)"; exit 1; }
	@printf '%s\n' $(RTL_FILES) > $(XPROP_WORK)/design.f
else
	$(call netlist,$(XPROP_NETLIST),$(XPROP_WORK)/netlist.v)
	@echo netlist.v > $(XPROP_WORK)/design.f
ifeq ($(LEVEL),praia_ll)
	$(call netlist,$(PARTITION_NETLIST),$(XPROP_WORK)/partition.v)
	@echo partition.v >> $(XPROP_WORK)/design.f
endif
endif
	$(call simulate,$(XPROP_WORK),xprop passed,-nospecify -F $(REPO_DIR)/tests/xprop/$(LEVEL).f \
	    $(SRAM_MODELS) $(CELL_MODELS) -f design.f)

.PHONY: scan_shift xprop
