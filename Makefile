# both levels are built from committed files; build/ may be a link to a cache folder
LEVELS := praia_quad praia_ll
THREADS ?= 4
export THREADS

.PHONY: all test model synth place route views equiv check_floorplan function signoff clean eco_tree eco eco_equiv eco_abstract

all: place

# the checks that every landing runs
test:
	scripts/test.sh

# protocol and pointer-pipeline models, outside CI
include murphi/model.mk

# flow stages of one level: make place LEVEL=praia_quad
LEVEL ?= praia_quad
synth place route check_floorplan:
	$(MAKE) -f flow/flow.mk LEVEL=$(LEVEL) $@

# the functional ECO of release 2.2: a copy of the RTL and tests with the patches in eco/, and each level's ECO on
# its frozen layout, which the committed flow rebuilds first. The partition's ECO keeps clear of the frozen top's
# wires over it, and the top's ECO reads the partition's new views
ECO_BUILD := $(CURDIR)/build/eco
eco_level = $(MAKE) -f flow/flow.mk LEVEL=$(1) BUILD_DIR=$(ECO_BUILD)/$(1) DESIGN=$(CURDIR)/designs/$(1)_eco.json \
    FINAL_STAGE=14_func_eco FUNC_ECO_START=build/$(1)/final.odb BLOCK_BUILD=$(ECO_BUILD) \
    $(if $(filter praia_quad,$(1)),FUNC_ECO_ABOVE_DEF=build/praia_ll/final.def)

eco_tree:
	scripts/eco_tree.sh $(ECO_BUILD)/tree

eco: eco_tree
	for level in $(LEVELS); do \
	    $(MAKE) -f flow/flow.mk LEVEL=$$level route || exit 1; \
	done
	$(call eco_level,praia_quad) route
	$(MAKE) eco_abstract
	$(call eco_level,praia_ll) route

# the ECO'd partition's abstract meets the frozen top's Metal5 wires only where the frozen abstract does
PLATFORM_DIR ?= /opt/orfs/flow/platforms/ihp-sg13g2
eco_abstract:
	python3 scripts/wires_above.py --top-def build/praia_ll/final.def --master praia_quad \
	    --partition-def build/praia_quad/final.def --layer Metal5 --width 0.20 --spacing 0.21 \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --abstract $(ECO_BUILD)/praia_quad/views/praia_quad.lef \
	    --frozen-abstract build/praia_quad/views/praia_quad.lef

# hand-off views of both levels after the ECO
views: eco

# the ECO's partition against its frozen layout: equal with test_mode and scan_en held at 0, different with test_mode
# free, and equal again with test_mode free once the nets that the ECO drives anew are cut in both; then against the
# patched RTL in test mode, which sign-off's own equivalence leaves out
ECO_NETS = $(shell sed -n 's/.*, X \([^ ]*\)$$/\1/p' $(ECO_BUILD)/praia_quad/reports/14_func_eco_changes.txt)
eco_equiv_run = $(MAKE) -f tools/equiv.mk netlist_equiv LEVEL=praia_quad GOLDEN=build/praia_quad/final.odb \
    NETLIST=$(ECO_BUILD)/praia_quad/final.odb EQUIV_NAME=eco_$(1) HELD="$(2)" EXPECT=$(3)
eco_equiv: eco
	test -n "$(ECO_NETS)"
	$(call eco_equiv_run,held,test_mode: 0$(comma) scan_en: 0,0)
	$(call eco_equiv_run,free,scan_en: 0,1)
	$(call eco_equiv_run,cut,scan_en: 0,0) CUT_NETS="$(ECO_NETS)"
	$(MAKE) -f tools/equiv.mk equiv LEVEL=praia_quad DESIGN_FILE=$(CURDIR)/designs/praia_quad_eco.json \
	    NETLIST=$(ECO_BUILD)/praia_quad/final.odb SCAN=1 SCAN_CONSTANTS="scan_en: 0, test_mode: 1" EQUIV_NAME=eco_test_mode
comma := ,

equiv:
	$(MAKE) -f tools/equiv.mk LEVEL=$(LEVEL) NETLIST=build/$(LEVEL)/6_detail_place.odb SCAN=1 equiv

# lock, design files and bench runs of both levels
function:
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.function || exit 1; \
	done

# proofs of the mutants that the records call equivalent
proofs:
	$(MAKE) -f proofs/proofs.mk proofs
.PHONY: proofs

# every level to GDS, the whole sign-off of each with the partition first, and the own checks on the layouts
signoff:
	scripts/signoff.sh

clean:
	rm -rf build/praia_quad build/praia_ll build/eco build/test build/equiv
