# both levels are built from committed files; build/ may be a link to a cache folder
LEVELS := praia_quad praia_ll
THREADS ?= 4
export THREADS

.PHONY: all test model synth place route views equiv check_floorplan function signoff clean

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

# hand-off views of both levels, the partition first, since the top reads its views
views:
	for level in $(LEVELS); do \
	    $(MAKE) -f flow/flow.mk LEVEL=$$level views || exit 1; \
	done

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
	rm -rf build/praia_quad build/praia_ll build/test build/equiv
