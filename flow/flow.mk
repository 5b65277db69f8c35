# stage rules; each stage reads the checkpoint of the one before it
FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/../tools/tools.mk

LEVEL ?= praia_quad
BUILD_DIR ?= $(abspath $(FLOW_DIR)/../build/$(LEVEL))
SETTINGS ?= $(abspath $(FLOW_DIR)/settings/$(LEVEL).tcl)
NETLIST ?= $(BUILD_DIR)/synth/$(LEVEL).v
SDC_FILE ?= $(BUILD_DIR)/synth/$(LEVEL).sdc
TOP ?= $(LEVEL)
export LEVEL TOP BUILD_DIR SETTINGS NETLIST SDC_FILE CHECK_DEF

# the scan swap comes before the grid, and the chains are stitched on the first placement
STAGES := 1_floorplan:floorplan 2_scan_swap:scan_swap 3_pdn:pdn 4_global_place:global_place \
          5_scan_stitch:scan_stitch 6_detail_place:detail_place 7_global_route:global_route \
          8_detail_route:detail_route

define stage_rule
$(BUILD_DIR)/$(1).odb: $(FLOW_DIR)/$(2).tcl $(FLOW_DIR)/common.tcl $(SETTINGS) $(3)
	mkdir -p $(BUILD_DIR)/logs
	$(PNR_RUN) -log $(BUILD_DIR)/logs/$(1).log $(FLOW_DIR)/$(2).tcl
$(2): $(BUILD_DIR)/$(1).odb
.PHONY: $(2)
endef

previous := $(NETLIST)
$(foreach stage,$(STAGES),\
  $(eval $(call stage_rule,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(previous)))\
  $(eval previous := $(BUILD_DIR)/$(word 1,$(subst :, ,$(stage))).odb))

place: detail_place
route: detail_route

picture: $(BUILD_DIR)/8_detail_route.odb
	$(PICTURE_RUN) $(FLOW_DIR)/picture.tcl

abstract: $(BUILD_DIR)/3_pdn.odb
	$(PNR_RUN) -log $(BUILD_DIR)/logs/abstract.log $(FLOW_DIR)/abstract.tcl

# floorplan and scan targets, on the stitched placement
check_floorplan: $(BUILD_DIR)/5_scan_stitch.odb
	$(CHECK_RUN) $(FLOW_DIR)/../scripts/check_floorplan.tcl

.PHONY: place route picture abstract check_floorplan
