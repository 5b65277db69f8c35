# stage rules; each stage reads the checkpoint of the one before it
FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/../tools/tools.mk

LEVEL ?= praia_quad
TOP ?= $(LEVEL)
DESIGN ?= $(ROOT_DIR)/designs/$(LEVEL).json
BUILD_DIR ?= $(abspath $(FLOW_DIR)/../build/$(LEVEL))
STAMP_DIR := $(BUILD_DIR)/stamps
SETTINGS ?= $(abspath $(FLOW_DIR)/settings/$(LEVEL).tcl)
CONSTRAINTS ?= $(ROOT_DIR)/constraints/$(LEVEL).sdc
NETLIST ?= $(BUILD_DIR)/synth/$(LEVEL).v
SDC_FILE ?= $(BUILD_DIR)/synth/$(LEVEL).sdc
export LEVEL TOP BUILD_DIR SETTINGS NETLIST SDC_FILE CHECK_DEF

# libraries
PLATFORM_DIR ?= /opt/orfs/flow/platforms/ihp-sg13g2
SRAM_DIR ?= /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_CORNER := slow_1p08V_125C
CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(SLOW_CORNER).lib
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# sources, memories and black boxes come from the design description
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN) $(1))
RTL_FILES := $(addprefix $(ROOT_DIR)/,$(call json_list,files))
INCLUDE_DIRS := $(addprefix $(ROOT_DIR)/,$(call json_list,inc))
MACROS := $(call json_list,macros)
SRAM_MASTERS := $(foreach master,$(MACROS),$(if $(wildcard $(SRAM_DIR)/lef/$(master).lef),$(master)))
SRAM_LIBS := $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_$(SLOW_CORNER).lib)
SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)

# a hardened partition is a black box until its timing views exist
BLACKBOXES ?= $(filter-out $(SRAM_MASTERS),$(MACROS))

# the signoff helper that the constraints source
SDC_HELPER_DIR ?= /opt/signoff

DONT_USE_CELLS ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
TIE_HIGH ?= sg13g2_tiehi L_HI
TIE_LOW ?= sg13g2_tielo L_LO

FORCE:
.PHONY: FORCE

# content stamps: rewritten only when an md5 changes, so a new date alone reruns nothing; paths count from the
# checkout, so a build folder copied into another checkout reruns nothing either
define content_stamp
$(STAMP_DIR)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) | sed 's|  $(ROOT_DIR)/|  |' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $(1)"; fi
endef

SYNTH_SETTINGS := TOP=$(TOP) BLACKBOXES=$(BLACKBOXES) DONT_USE=$(DONT_USE_CELLS) TIE=$(TIE_HIGH)/$(TIE_LOW) INCLUDE=$(INCLUDE_DIRS)

$(STAMP_DIR)/synth_settings.md5: FORCE
	@mkdir -p $(@D)
	@echo '$(SYNTH_SETTINGS)' | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: synth_settings"; fi

$(eval $(call content_stamp,rtl,$(RTL_FILES)))
$(eval $(call content_stamp,constraints,$(CONSTRAINTS)))
$(eval $(call content_stamp,libraries,$(CELL_LIB) $(SRAM_LIBS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)))
$(eval $(call content_stamp,synth_script,$(SYNTH_SCRIPT)))

# a partition's own views once it is hardened, else the abstract of its floorplan; build that first.
# BLOCK_BUILD names another build of the partitions, such as a functional ECO's
BLOCK_BUILD ?= $(ROOT_DIR)/build
BLOCK_LEFS := $(foreach block,$(BLACKBOXES),$(firstword $(wildcard $(BLOCK_BUILD)/$(block)/views/$(block).lef) \
    $(BLOCK_BUILD)/$(block)/abstract/$(block).lef))
ifneq ($(abspath $(BLOCK_BUILD)),$(ROOT_DIR)/build)
export PARTITION_LEF := $(firstword $(BLOCK_LEFS))
endif
$(eval $(call content_stamp,blocks,$(CELL_LEF) $(BLOCK_LEFS)))

# stage 0_synth: func-mode constraints, slow corner, memories' Liberty last
$(NETLIST): $(addprefix $(STAMP_DIR)/,rtl.md5 constraints.md5 libraries.md5 synth_script.md5 synth_settings.md5)
	mkdir -p $(BUILD_DIR)/synth $(BUILD_DIR)/logs
	cp $(CONSTRAINTS) $(SDC_FILE)
	TOP=$(TOP) RTL_FILES="$(RTL_FILES)" INCLUDE_DIRS="$(INCLUDE_DIRS)" BLACKBOXES="$(BLACKBOXES)" \
	SDC_FILE=$(SDC_FILE) SDC_DIR=$(SDC_HELPER_DIR) SIGNOFF_MODE=func \
	LIB_FILES="$(CELL_LIB) $(SRAM_LIBS)" LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" TIE_HIGH="$(TIE_HIGH)" TIE_LOW="$(TIE_LOW)" NETLIST=$(NETLIST) \
	$(SYNTH_RUN) > $(BUILD_DIR)/logs/0_synth.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/0_synth.log; exit 1; }
	python3 $(ROOT_DIR)/scripts/cell_count.py --verilog $(NETLIST) --lib $(CELL_LIB) --macro-lib $(SRAM_LIBS) \
	    > $(BUILD_DIR)/synth/cell_count.txt

synth 0_synth: $(NETLIST)
.PHONY: synth 0_synth

$(eval $(call content_stamp,netlist,$(NETLIST) $(SDC_FILE)))

# the scan swap comes before the grid, the chains are stitched on the first placement and ordered again by clock
# arrival once the tree is built
STAGES := 1_floorplan:floorplan 2_scan_swap:scan_swap 3_pdn:pdn 4_global_place:global_place \
          5_scan_stitch:scan_stitch 6_detail_place:detail_place 7_cts:cts 7_scan_order:scan_order \
          8_cts_repair:cts_repair \
          9_global_route:global_route 10_detail_route:detail_route 11_route_repair:route_repair \
          12_fill:fill

CHECK_SCRIPTS := $(wildcard $(ROOT_DIR)/scripts/*.tcl)

define stage_rule
$(eval $(call content_stamp,$(2)_script,$(FLOW_DIR)/$(2).tcl $(FLOW_DIR)/common.tcl $(SETTINGS) $(CHECK_SCRIPTS) $(PNR_HOOKS)))
$(BUILD_DIR)/$(1).odb: $(STAMP_DIR)/$(2)_script.md5 $(STAMP_DIR)/libraries.md5 $(STAMP_DIR)/blocks.md5 $(STAMP_DIR)/$(3).md5
	mkdir -p $(BUILD_DIR)/logs
	$(PNR_RUN) -log $(BUILD_DIR)/logs/$(1).log $(FLOW_DIR)/$(2).tcl
$(eval $(call content_stamp,$(1),$(BUILD_DIR)/$(1).odb))
$(2): $(BUILD_DIR)/$(1).odb
.PHONY: $(2)
endef

previous := netlist
$(foreach stage,$(STAGES),\
  $(eval $(call stage_rule,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(previous)))\
  $(eval previous := $(word 1,$(subst :, ,$(stage)))))

# routed stages are timed on wires extracted outside the router
$(BUILD_DIR)/%.spef: $(STAMP_DIR)/%.md5 $(FLOW_DIR)/extract.tcl
	EXTRACT_STAGE=$* $(EXTRACT_RUN) -log $(BUILD_DIR)/logs/$*_extract.log $(FLOW_DIR)/extract.tcl
$(BUILD_DIR)/11_route_repair.odb: $(BUILD_DIR)/10_detail_route.spef
$(BUILD_DIR)/12_fill.odb: $(BUILD_DIR)/11_route_repair.spef

# a stage's wires at each corner, as sign-off and flat timing take them: the nominal extraction is the typical
# corner, and slow and fast are extracted again and scaled
VIEW_CORNERS := slow typ fast
VIEW_EXTRACT := $(ROOT_DIR)/scripts/timing/flat_timing.tcl
stage_parasitics = $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/parasitics/$(1)/$(LEVEL)_$(corner).spef)
define corner_parasitics
$(BUILD_DIR)/parasitics/$(1)/$(LEVEL)_typ.spef: $(BUILD_DIR)/$(1).spef
	mkdir -p $$(@D)
	cp $$< $$@
$(BUILD_DIR)/parasitics/$(1)/$(LEVEL)_slow.spef $(BUILD_DIR)/parasitics/$(1)/$(LEVEL)_fast.spef: \
        $(BUILD_DIR)/parasitics/$(1)/$(LEVEL)_%.spef: $(STAMP_DIR)/$(1).md5 $(VIEW_EXTRACT)
	mkdir -p $$(@D)
	FLAT_STEP=extract FLAT_DIR=$$(@D) FLAT_CORNER=$$* FLAT_EXTRACT_LEVEL=$(LEVEL) FLAT_EXTRACT_DEF=$(BUILD_DIR)/$(1).def \
	    FLAT_PARTITION=$(or $(BLACKBOXES),$(LEVEL)) FLAT_PARTITION_LEF="$(BLOCK_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    SRAM_DIR=$(SRAM_DIR) SRAM_MASTERS="$(SRAM_MASTERS)" FLAT_TOP=$(LEVEL) \
	    $(EXTRACT_RUN) $(VIEW_EXTRACT) > $(BUILD_DIR)/logs/$(1)_$$*_spef.log 2>&1 || { tail -5 $(BUILD_DIR)/logs/$(1)_$$*_spef.log; exit 1; }
	@test -s $$@ || { echo "no parasitics written to $$@"; exit 1; }
endef

# a hardened partition is timed by its own Liberty of the same corner
block_libs = $(foreach block,$(BLACKBOXES),$(BLOCK_BUILD)/$(block)/views/$(block)_$(1).lib)
ifneq ($(BLACKBOXES),)
$(foreach corner,$(VIEW_CORNERS),$(eval $(call content_stamp,block_libs_$(corner),$(call block_libs,$(corner)))))
endif
block_libs_stamp = $(if $(BLACKBOXES),$(STAMP_DIR)/block_libs_$(1).md5)

# timing ECO on the filled layout, timed at every mode and corner on the stage's own extraction; it passes the
# layout on unchanged when nothing fails, and the result is extracted and timed again. ECO_INPUT and ECO_STAGE
# take it onto another stage under another name
ECO_INPUT ?= 12_fill
ECO_STAGE ?= 13_eco
# a copy of the constraints with tighter margins serves a what-if run under another ECO_STAGE
ECO_SDC ?= $(SDC_FILE)
$(eval $(call content_stamp,eco_script,$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_check.tcl $(FLOW_DIR)/common.tcl $(SETTINGS) \
    $(CHECK_SCRIPTS) $(PNR_HOOKS)))
$(eval $(call corner_parasitics,$(ECO_INPUT)))
$(eval $(call corner_parasitics,$(ECO_STAGE)))
ECO_PARTITION_LIBS := $(foreach corner,$(VIEW_CORNERS),$(call block_libs_stamp,$(corner)))

$(BUILD_DIR)/$(ECO_STAGE).odb: $(STAMP_DIR)/eco_script.md5 $(STAMP_DIR)/libraries.md5 $(STAMP_DIR)/blocks.md5 \
        $(STAMP_DIR)/$(ECO_INPUT).md5 $(call stage_parasitics,$(ECO_INPUT)) $(ECO_PARTITION_LIBS)
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	ECO_INPUT=$(ECO_INPUT) ECO_STAGE=$(ECO_STAGE) SDC_FILE=$(ECO_SDC) \
	    $(PNR_RUN) -log $(BUILD_DIR)/logs/$(ECO_STAGE).log $(FLOW_DIR)/eco.tcl
$(eval $(call content_stamp,$(ECO_STAGE),$(BUILD_DIR)/$(ECO_STAGE).odb))

ECO_CHECK := $(BUILD_DIR)/reports/$(ECO_STAGE)_check.txt
$(ECO_CHECK): $(STAMP_DIR)/$(ECO_STAGE).md5 $(call stage_parasitics,$(ECO_STAGE)) $(STAMP_DIR)/eco_script.md5 $(ECO_PARTITION_LIBS)
	ECO_STAGE=$(ECO_STAGE) SDC_FILE=$(ECO_SDC) $(PNR_RUN) -log $(BUILD_DIR)/logs/$(ECO_STAGE)_check.log \
	    $(FLOW_DIR)/eco_check.tcl || { rm -f $@; exit 1; }
	@test -s $@ || { echo "no timing check written to $@"; exit 1; }
eco: $(ECO_CHECK)
.PHONY: eco

# functional ECO of release 2.2, outside the build since release 2.3 and run at commit fc0e08d: a script stage
# that edits a signed-off layout of another build, its start, into this build, whose netlist comes from the patched
# RTL; FINAL_STAGE = 14_func_eco makes it what sign-off and the views read. Its check times every mode and corner
# on its own extraction, the partitions on this build's views
FUNC_ECO_START ?=
FUNC_ECO_STAGE := 14_func_eco
FUNC_ECO_CHECK := $(BUILD_DIR)/reports/$(FUNC_ECO_STAGE)_check.txt
ifneq ($(FUNC_ECO_START),)
$(eval $(call content_stamp,func_eco_start,$(abspath $(FUNC_ECO_START))))
$(eval $(call content_stamp,func_eco_script,$(FLOW_DIR)/func_eco.tcl $(FLOW_DIR)/func_eco_check.tcl \
    $(FLOW_DIR)/common.tcl $(SETTINGS) $(CHECK_SCRIPTS) $(PNR_HOOKS) $(ROOT_DIR)/scripts/wires_above.py))
# a partition's ECO keeps clear of the wires that the frozen level above routes over it, FUNC_ECO_ABOVE_DEF,
# which must exist first; Metal5's width and spacing are the kit's
FUNC_ECO_ABOVE_DEF ?=
FUNC_ECO_ABOVE := $(if $(FUNC_ECO_ABOVE_DEF),$(BUILD_DIR)/above.txt)
$(eval $(call content_stamp,func_eco_above,$(if $(FUNC_ECO_ABOVE_DEF),$(abspath $(FUNC_ECO_ABOVE_DEF)),$(FUNC_ECO_START))))
$(BUILD_DIR)/above.txt: $(STAMP_DIR)/func_eco_above.md5 $(STAMP_DIR)/func_eco_start.md5 $(ROOT_DIR)/scripts/wires_above.py
	python3 $(ROOT_DIR)/scripts/wires_above.py --top-def $(FUNC_ECO_ABOVE_DEF) --master $(LEVEL) \
	    --partition-def $(basename $(FUNC_ECO_START)).def --layer Metal5 --width 0.20 --spacing 0.21 --lef $(TECH_LEF) --out $@

$(BUILD_DIR)/$(FUNC_ECO_STAGE).odb: $(addprefix $(STAMP_DIR)/,func_eco_script.md5 func_eco_start.md5 libraries.md5 blocks.md5) \
        $(FUNC_ECO_ABOVE)
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	FUNC_ECO_START=$(abspath $(FUNC_ECO_START)) FUNC_ECO_ABOVE=$(FUNC_ECO_ABOVE) $(PNR_RUN) \
	    -log $(BUILD_DIR)/logs/$(FUNC_ECO_STAGE).log $(FLOW_DIR)/func_eco.tcl
$(eval $(call content_stamp,$(FUNC_ECO_STAGE),$(BUILD_DIR)/$(FUNC_ECO_STAGE).odb))

$(FUNC_ECO_CHECK): $(STAMP_DIR)/$(FUNC_ECO_STAGE).md5 $(call stage_parasitics,$(FUNC_ECO_STAGE)) \
        $(STAMP_DIR)/func_eco_script.md5 $(STAMP_DIR)/netlist.md5 $(ECO_PARTITION_LIBS)
	PARTITION_VIEWS=$(BLOCK_BUILD) $(PNR_RUN) -log $(BUILD_DIR)/logs/$(FUNC_ECO_STAGE)_check.log \
	    $(FLOW_DIR)/func_eco_check.tcl || { rm -f $@; exit 1; }
	@test -s $@ || { echo "no timing check written to $@"; exit 1; }
func_eco: $(FUNC_ECO_CHECK)

# the new cells highlighted on the whole level, and named on each side close up
eco_picture: $(STAMP_DIR)/$(FUNC_ECO_STAGE).md5
	PICTURE_FILE=$(BUILD_DIR)/$(LEVEL)_eco.png PICTURE_DETAIL=$(BUILD_DIR)/$(LEVEL)_eco_detail \
	    PICTURE_RESOLUTION=$(or $(PICTURE_RESOLUTION_$(LEVEL)),1.0) $(PICTURE_RUN) $(FLOW_DIR)/eco_picture.tcl
.PHONY: func_eco eco_picture
endif

# what sign-off reads: the last stage as final.def and .odb, and the synthesized netlist
FINAL_STAGE ?= 13_eco
FINAL_CHECK := $(if $(filter $(FINAL_STAGE),$(ECO_STAGE)),$(ECO_CHECK),$(if $(filter $(FINAL_STAGE),$(FUNC_ECO_STAGE)),$(FUNC_ECO_CHECK)))
$(if $(filter $(FINAL_STAGE),$(ECO_STAGE) $(ECO_INPUT)),,$(eval $(call corner_parasitics,$(FINAL_STAGE))))

place: detail_place
route: final gds views

# GDS: the final DEF with the kit's cell and memory layouts
PYTHON_EXE ?= python3
SRAM_GDS := $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)
# the memories' GDS holds empty placeholder cells of the bit-cell kit
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_.*
# a hardened partition comes in as its own GDS
BLOCK_GDS := $(foreach block,$(BLACKBOXES),$(wildcard $(BLOCK_BUILD)/$(block)/views/$(block).gds))
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def $(FLOW_DIR)/gds.py $(BLOCK_GDS)
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py --def $< --top $(TOP) --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(BLOCK_LEFS) --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS) --blocks $(BLOCK_GDS) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(BUILD_DIR)/logs/gds.log 2>&1 || { tail $(BUILD_DIR)/logs/gds.log; exit 1; }
	tail -1 $(BUILD_DIR)/logs/gds.log
gds: $(BUILD_DIR)/final.gds

# views for the level above and for the chip, each in a session of its own: abstract, routed netlist,
# Liberty of each corner, constraints of each mode, parasitics of each corner and GDS
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_MODES := func shift
$(eval $(call content_stamp,views_script,$(FLOW_DIR)/views.tcl $(FLOW_DIR)/common.tcl $(SETTINGS)))
VIEW_LAYOUT := $(STAMP_DIR)/$(FINAL_STAGE).md5 $(STAMP_DIR)/views_script.md5 $(FINAL_CHECK)
VIEW_TIMING := $(VIEW_LAYOUT) $(STAMP_DIR)/netlist.md5
export VIEW_STAGE := $(FINAL_STAGE)

VIEW_CORNER_slow := slow
VIEW_CORNER_typ := typical
VIEW_CORNER_fast := fast
$(VIEWS_DIR)/$(LEVEL)_%.lib: $(VIEW_TIMING) $(VIEWS_DIR)/$(LEVEL)_%.spef $(call block_libs_stamp,%)
	mkdir -p $(VIEWS_DIR)
	VIEW=liberty VIEW_CORNER=$(VIEW_CORNER_$*) PARTITION_LIBERTY="$(call block_libs,$*)" \
	    $(PNR_RUN) -log $(BUILD_DIR)/logs/views_$*.log $(FLOW_DIR)/views.tcl

$(VIEWS_DIR)/$(LEVEL)_%.sdc: $(VIEW_TIMING) $(VIEWS_DIR)/$(LEVEL)_slow.spef $(call block_libs_stamp,slow)
	mkdir -p $(VIEWS_DIR)
	VIEW=constraints SIGNOFF_MODE=$* PARTITION_LIBERTY="$(call block_libs,slow)" \
	    $(PNR_RUN) -log $(BUILD_DIR)/logs/views_$*_sdc.log $(FLOW_DIR)/views.tcl

# An ECO'd partition's abstract merges less. The top's wires were routed against the frozen abstract, and at a bloat
# of 2 the merge bridged two of a rerouted net's via pads across a top wire that clears each pad by 0.22 um.
ABSTRACT_BLOAT ?= $(if $(filter $(FUNC_ECO_STAGE),$(FINAL_STAGE)),1,2)
$(VIEWS_DIR)/$(LEVEL).lef: $(VIEW_LAYOUT)
	mkdir -p $(VIEWS_DIR)
	VIEW=abstract ABSTRACT_BLOAT=$(ABSTRACT_BLOAT) $(PNR_RUN) -log $(BUILD_DIR)/logs/views_lef.log $(FLOW_DIR)/views.tcl

$(VIEWS_DIR)/$(LEVEL).v: $(VIEW_LAYOUT)
	mkdir -p $(VIEWS_DIR)
	VIEW=netlist $(PNR_RUN) -log $(BUILD_DIR)/logs/views_netlist.log $(FLOW_DIR)/views.tcl

# parasitics: the final stage's own extraction at each corner
$(addprefix $(VIEWS_DIR)/$(LEVEL)_,$(addsuffix .spef,$(VIEW_CORNERS))): $(VIEWS_DIR)/%: $(BUILD_DIR)/parasitics/$(FINAL_STAGE)/%
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# the top's GDS holds the partitions' own
$(VIEWS_DIR)/$(LEVEL).gds: $(BUILD_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(LEVEL),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
views: $(VIEW_FILES)

final: $(BUILD_DIR)/final.def
$(BUILD_DIR)/final.def: $(STAMP_DIR)/$(FINAL_STAGE).md5 $(FINAL_CHECK)
	cp $(BUILD_DIR)/$(FINAL_STAGE).odb $(BUILD_DIR)/final.odb
	cp $(BUILD_DIR)/$(FINAL_STAGE).def $@
	cp $(NETLIST) $(BUILD_DIR)/synth.v

# what CI runs on a partition: synthesis and every stage through detailed placement with its checks, then
# the floorplan check
ci_place: $(BUILD_DIR)/6_detail_place.odb
	$(CHECK_RUN) $(FLOW_DIR)/../scripts/check_floorplan.tcl

# about 1,200 pixels across the top, and 1,150 across a partition
PICTURE_RESOLUTION_praia_ll := 5.48
PICTURE_RESOLUTION_praia_quad := 1.3
picture: $(BUILD_DIR)/12_fill.odb
	PICTURE_RESOLUTION=$(or $(PICTURE_RESOLUTION_$(LEVEL)),1.0) $(PICTURE_RUN) $(FLOW_DIR)/picture.tcl

# about 1,000 pixels across the partition
picture_placed: $(BUILD_DIR)/6_detail_place.odb
	PICTURE_DEF=$(BUILD_DIR)/6_detail_place.def PICTURE_FILE=$(BUILD_DIR)/$(LEVEL)_placed.png PICTURE_RESOLUTION=1.41 PICTURE_SUPPLIES=0 \
	    $(PICTURE_RUN) $(FLOW_DIR)/picture.tcl

picture_congestion: $(BUILD_DIR)/6_detail_place.odb
	PICTURE_DEF=$(BUILD_DIR)/6_detail_place.def PICTURE_FILE=$(BUILD_DIR)/$(LEVEL)_congestion.png PICTURE_RESOLUTION=1.5 \
	    PICTURE_CONGESTION=1 $(PICTURE_RUN) $(FLOW_DIR)/picture.tcl

abstract: $(BUILD_DIR)/3_pdn.odb
	$(PNR_RUN) -log $(BUILD_DIR)/logs/abstract.log $(FLOW_DIR)/abstract.tcl

# floorplan and scan targets, on the stitched placement; a level whose settings give a scan order window has its
# chains ordered again on the built tree, and is checked on that order
CHAIN_STAGE := $(if $(shell grep -s '^set scan_order_window ' $(SETTINGS)),7_scan_order,5_scan_stitch)
check_floorplan: $(BUILD_DIR)/$(CHAIN_STAGE).odb
	CHECK_DEF=$(or $(CHECK_DEF),$(BUILD_DIR)/$(CHAIN_STAGE).def) $(CHECK_RUN) $(FLOW_DIR)/../scripts/check_floorplan.tcl

# repair cells on the final layout's scan data paths; SCAN_COUNT_DB names another database
scan_repair_count: $(BUILD_DIR)/final.def
	$(CHECK_RUN) $(FLOW_DIR)/../scripts/scan_repair_count.tcl

# cells as swapped for scan (the utilization rule) and as placed
counts: $(BUILD_DIR)/6_detail_place.odb
	mkdir -p $(BUILD_DIR)/reports
	python3 $(ROOT_DIR)/scripts/cell_count.py --def $(BUILD_DIR)/2_scan_swap.def --lib $(CELL_LIB) --macro-lib $(SRAM_LIBS) \
	    > $(BUILD_DIR)/reports/2_scan_swap_count.txt
	python3 $(ROOT_DIR)/scripts/cell_count.py --def $(BUILD_DIR)/6_detail_place.def --lib $(CELL_LIB) --macro-lib $(SRAM_LIBS) \
	    > $(BUILD_DIR)/reports/6_detail_place_count.txt

.PHONY: place route final gds views ci_place picture picture_placed picture_congestion abstract check_floorplan counts \
    scan_repair_count
