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

# the tile in test mode: core resets with handshakes in flight, and four states after a core reset; both on the RTL,
# or on the routed top beside its partition when NETLIST names it. The RTL runs also read the phys' raw and receive
# sides by name, and on a netlist the four-state run reads every flop of the phys through an include written from
# the partition's netlist.
TEST_MODE_NAME = $(if $(XPROP_NETLIST),$(basename $(notdir $(XPROP_NETLIST))),rtl)
TEST_MODE_OPTIONS = --threads 1 --build-threads 1 -nospecify

define test_mode_design
	rm -rf $(1)
	mkdir -p $(1)
	$(if $(XPROP_NETLIST),$(call netlist,$(XPROP_NETLIST),$(1)/netlist.v))
	$(if $(XPROP_NETLIST),$(call netlist,$(PARTITION_NETLIST),$(1)/partition.v))
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_FILE)"; exit 1; }
	@printf '%s\n' $(if $(XPROP_NETLIST),netlist.v partition.v,$(RTL_FILES)) > $(1)/design.f
endef

RESET_TEST_MODE_WORK = $(CHECKS_DIR)/reset_test_mode_$(TEST_MODE_NAME)
reset_test_mode: SIM_TIMEOUT = 300
reset_test_mode:
	$(call test_mode_design,$(RESET_TEST_MODE_WORK))
	$(call simulate,$(RESET_TEST_MODE_WORK),reset test mode passed,$(TEST_MODE_OPTIONS) \
	    $(if $(XPROP_NETLIST),,-DRESET_RTL_PROBES) -F $(REPO_DIR)/tests/reset_test_mode/praia_ll.f \
	    $(SRAM_MODELS) $(CELL_MODELS) -f design.f)

XPROP_TEST_MODE_WORK = $(CHECKS_DIR)/xprop_test_mode_$(TEST_MODE_NAME)
xprop_test_mode: SIM_TIMEOUT = 300
xprop_test_mode:
	$(call test_mode_design,$(XPROP_TEST_MODE_WORK))
ifneq ($(XPROP_NETLIST),)
	python3 $(REPO_DIR)/scripts/phy_flop_probes.py --top $(XPROP_TEST_MODE_WORK)/netlist.v \
	    --partition $(XPROP_TEST_MODE_WORK)/partition.v --output $(XPROP_TEST_MODE_WORK)/phy_flop_probes.svh
endif
	$(call simulate,$(XPROP_TEST_MODE_WORK),xprop test mode passed,$(TEST_MODE_OPTIONS) \
	    $(if $(XPROP_NETLIST),-DXPROP_NETLIST_PROBES -I $(XPROP_TEST_MODE_WORK),-DXPROP_RTL_PROBES) \
	    -F $(REPO_DIR)/tests/xprop/praia_ll_test_mode.f $(SRAM_MODELS) $(CELL_MODELS) -f design.f)

# the register bench with its late alive cases, which force a register inside the tile and so build only against the
# RTL; sign-off runs the same bench without them
REGS_LATE_ALIVE_WORK = $(CHECKS_DIR)/regs_late_alive
regs_late_alive: SIM_TIMEOUT = 600
regs_late_alive:
	rm -rf $(REGS_LATE_ALIVE_WORK)
	mkdir -p $(REGS_LATE_ALIVE_WORK)
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_FILE)"; exit 1; }
	@cd $(REGS_LATE_ALIVE_WORK) && start=$$(date +%s); status=0; \
	timeout $(SIM_TIMEOUT) $(SIM_RUN) --top praia_regs_tb --timescale 1ns/1ps --threads 1 --build-threads 1 \
	    -DREGS_LATE_ALIVE -I$(REPO_DIR)/rtl $(CELL_MODELS) $(RTL_FILES) $(REPO_DIR)/tb/praia_tb_probe_pkg.sv \
	    $(REPO_DIR)/tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv $(REPO_DIR)/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
	    $(REPO_DIR)/tests/regs/praia_regs_tb.sv +seed=$(SEED) \
	    > sim.log 2>&1 || status=$$?; \
	[ $$status -ne 124 ] || echo "stopped after $(SIM_TIMEOUT) s"; \
	grep -q '^BENCH PASS' sim.log || { [ $$status -ne 0 ] || status=1; }; \
	grep -q '^late alive: [0-9]* writes' sim.log || { echo "the late alive cases did not run"; [ $$status -ne 0 ] || status=1; }; \
	grep -E 'BENCH|late alive|run regs' sim.log | tail -20; \
	echo "regs_late_alive: exit $$status after $$(( $$(date +%s) - start )) s, in $(REGS_LATE_ALIVE_WORK)"; \
	exit $$status

.PHONY: scan_shift xprop reset_test_mode xprop_test_mode regs_late_alive

# flat timing and clock targets across the top and its four partitions, on routed netlists and on wires extracted
# at each corner's RC
# LAYOUT_BUILD names another build of both levels, such as a functional ECO's
LAYOUT_BUILD ?= $(REPO_DIR)/build
FLAT_DIR ?= $(LAYOUT_BUILD)/flat
FLAT_PARTITION ?= praia_quad
FLAT_TOP ?= praia_ll
FLAT_CORNERS ?= slow fast
FLAT_TIMING_CORNERS ?= slow typ fast
FLAT_MODES ?= func shift
FLAT_SRAMS ?= RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
FLAT_PARTITION_NETLIST ?= $(LAYOUT_BUILD)/$(FLAT_PARTITION)/views/$(FLAT_PARTITION).v
FLAT_TOP_NETLIST ?= $(LAYOUT_BUILD)/$(FLAT_TOP)/views/$(FLAT_TOP).v
FLAT_TOP_SDC ?= $(REPO_DIR)/constraints/$(FLAT_TOP).sdc
FLAT_SCRIPT := $(REPO_DIR)/scripts/timing/flat_timing.tcl
FLAT_SETTINGS = FLAT_DIR=$(FLAT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MASTERS="$(FLAT_SRAMS)" \
    FLAT_PARTITION=$(FLAT_PARTITION) FLAT_TOP=$(FLAT_TOP) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SDC=$(FLAT_TOP_SDC)
FLAT_SPEF := $(foreach level,$(FLAT_PARTITION) $(FLAT_TOP),$(foreach corner,$(FLAT_TIMING_CORNERS),$(FLAT_DIR)/$(level)_$(corner).spef))

# the routed netlists are the views', written from the filled layout; synth.v is the synthesized one
$(FLAT_SPEF): $(FLAT_DIR)/%.spef: $(LAYOUT_BUILD)/$(FLAT_PARTITION)/final.def $(LAYOUT_BUILD)/$(FLAT_TOP)/final.def $(FLAT_SCRIPT)
	@mkdir -p $(FLAT_DIR)
	@rm -f $@
	$(FLAT_SETTINGS) FLAT_STEP=extract FLAT_CORNER=$(lastword $(subst _, ,$*)) FLAT_EXTRACT_LEVEL=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) \
	    FLAT_EXTRACT_DEF=$(LAYOUT_BUILD)/$(patsubst %_$(lastword $(subst _, ,$*)),%,$*)/final.def \
	    FLAT_PARTITION_LEF=$(LAYOUT_BUILD)/$(FLAT_PARTITION)/views/$(FLAT_PARTITION).lef \
	    $(EXTRACT_RUN) $(FLAT_SCRIPT) > $(FLAT_DIR)/$*_extract.log 2>&1 || { tail -5 $(FLAT_DIR)/$*_extract.log; exit 1; }
	@test -s $@ || { echo "no parasitics written to $@"; exit 1; }

# every session must leave each section of its report, or it fails as a miss does
FLAT_SECTIONS := annotation setup hold boundary_setup boundary_hold summary
CLOCK_SECTIONS := annotation core branches partitions ports rx hclk summary
# $(call flat_session,SCRIPT,REPORT,SECTIONS,SETTINGS)
define flat_session
	rm -f $(2); \
	$(FLAT_SETTINGS) $(4) $(PNR_RUN) $(1) > $(basename $(2)).log 2>&1 || status=1; \
	grep -E '^(flat timing|clock targets|gated pulse|fail:|Error)' $(basename $(2)).log; \
	for section in $(3); do \
	  grep -qx "section $$(echo $$section | tr _ ' ')" $(2) 2>/dev/null || { echo "$(notdir $(2)): no section $$section"; status=1; }; \
	done
endef

flat_timing: $(FLAT_SPEF)
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_TIMING_CORNERS); do \
	  $(call flat_session,$(FLAT_SCRIPT),$(FLAT_DIR)/timing_$${mode}_$${corner}.rpt,$(FLAT_SECTIONS),SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner); \
	done; done; \
	grep -h -E '^(func|shift) ' $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),$(FLAT_DIR)/timing_$(mode)_$(corner).rpt)) 2>/dev/null; \
	echo "flat_timing: exit $$status"; exit $$status

clock_targets: $(FLAT_SPEF)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  $(call flat_session,$(REPO_DIR)/scripts/timing/clock_targets.tcl,$(FLAT_DIR)/clocks_$${corner}.rpt,$(CLOCK_SECTIONS),FLAT_CORNER=$$corner); \
	done; \
	echo "clock_targets: exit $$status"; exit $$status

.PHONY: flat_timing clock_targets

# shortest high and low phase behind each recovered clock's gate, and the gates' enable slack, on the routed
# partition alone at each corner
# A session passes only with exit 0, every section and a verdict line that reads PASS.
# the interface asks at least 45% of a period; the partition's layout is held to 45.5% at every corner, the aim
# that release 2.1 met
GATED_PULSE_LIMIT ?= 45.5
GATED_DEF ?= $(LAYOUT_BUILD)/$(FLAT_PARTITION)/final.def
GATED_SDC ?= $(REPO_DIR)/constraints/$(FLAT_PARTITION).sdc
GATED_SCRIPT := $(REPO_DIR)/scripts/timing/gated_pulse.tcl
GATED_SECTIONS := annotation gates sinks worst stages gating summary

gated_pulse: $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(FLAT_PARTITION)_$(corner).spef)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  report=$(FLAT_DIR)/gated_pulse_$$corner.rpt; \
	  $(call flat_session,$(GATED_SCRIPT),$(FLAT_DIR)/gated_pulse_$${corner}.rpt,$(GATED_SECTIONS),FLAT_CORNER=$$corner \
	      GATED_PULSE_LIMIT=$(GATED_PULSE_LIMIT) GATED_DEF=$(GATED_DEF) GATED_SDC=$(GATED_SDC)); \
	  grep -qE "^$$corner: .*: PASS$$" $$report 2>/dev/null || { echo "$$(basename $$report): no passing verdict"; status=1; }; \
	done; \
	echo "gated_pulse: exit $$status"; exit $$status

.PHONY: gated_pulse

# the tile's Liberty against flat timing, at each corner in func mode, with the constraints that the views were
# written from
LIBERTY_VIEWS ?= $(LAYOUT_BUILD)/$(FLAT_TOP)/views
LIBERTY_SECTIONS := liberty inputs outputs summary
LIBERTY_SETTINGS = SIGNOFF_MODE=func FLAT_TOP_SDC=$(LAYOUT_BUILD)/$(FLAT_TOP)/synth/$(FLAT_TOP).sdc

liberty_vs_flat: $(FLAT_SPEF)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  $(call flat_session,$(REPO_DIR)/scripts/timing/liberty_vs_flat.tcl,$(FLAT_DIR)/liberty_vs_flat_$${corner}.rpt,$(LIBERTY_SECTIONS),$(LIBERTY_SETTINGS) FLAT_CORNER=$$corner LIBERTY_FILE=$(LIBERTY_VIEWS)/$(FLAT_TOP)_$${corner}.lib COMPARE_REPORT=$(FLAT_DIR)/liberty_vs_flat_$${corner}.rpt); \
	  grep -h '^liberty vs flat' $(FLAT_DIR)/liberty_vs_flat_$$corner.log; \
	done; \
	echo "liberty_vs_flat: exit $$status"; exit $$status

.PHONY: liberty_vs_flat

# asynchronous reset edges that reach logic of another clock domain, on the level's RTL; each reset port belongs to
# the clock whose synchronizers release it
RESET_DOMAINS ?= core_rst_n=core_clk hresetn=hclk
RESET_LIBERTY ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(wildcard $(SRAM_DIR)/lib/RM_IHPSG13_*P_256x32_c2_bm_bist_typ_1p20V_25C.lib)

RESET_REPORT = $(CHECKS_DIR)/reset_data_paths_$(LEVEL).txt

reset_data_paths:
	@mkdir -p $(CHECKS_DIR)
	@status=0; python3 $(REPO_DIR)/scripts/reset_data_paths.py $(DESIGN_FILE) --work $(CHECKS_DIR)/reset_data_paths \
	    $(foreach lib,$(RESET_LIBERTY),--liberty $(lib)) $(foreach reset,$(RESET_DOMAINS),--reset $(reset)) \
	    > $(RESET_REPORT) 2>&1 || status=$$?; \
	cat $(RESET_REPORT); exit $$status

.PHONY: reset_data_paths
