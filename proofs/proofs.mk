# equivalence proofs of mutants that the benches cannot catch, one TOML file a mutant under proofs/mutants
PROOFS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(PROOFS_DIR)/..)
PROOF_BUILD ?= $(REPO_DIR)/build/proofs
PROOF_SECONDS ?= 600

# mutants that the records call equivalent
EQUAL_MUTANTS ?= top_96 top_109

mutant_%: FORCE
	@test -f $(PROOFS_DIR)/mutants/$*.toml || { echo "no mutant $* in $(PROOFS_DIR)/mutants"; exit 1; }
	python3 $(PROOFS_DIR)/mutant_proof.py $(PROOFS_DIR)/mutants/$*.toml --out $(PROOF_BUILD)/$* --seconds $(PROOF_SECONDS)

proofs: $(addprefix mutant_,$(EQUAL_MUTANTS))

FORCE:
.PHONY: proofs FORCE
