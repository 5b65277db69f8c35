# murphi models of the link protocol and the elastic buffer pointer pipeline
MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath $(MODEL_DIR)/../build/murphi)
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16 -pthread

# each variant flips one constant and must end in a counterexample whose
# message matches the pattern
MODEL_VARIANTS := link_inorder link_idle buffer_lock_only
link_inorder_SOURCE := link
link_inorder_EDIT := s/^  EVENT_PATH: true;/  EVENT_PATH: false;/
link_inorder_EXPECT := deadlock
link_idle_SOURCE := link
link_idle_EDIT := s/^  IDLE_BREAK_REQUEST: true;/  IDLE_BREAK_REQUEST: false;/
link_idle_EXPECT := deadlock
buffer_lock_only_SOURCE := buffer
buffer_lock_only_EDIT := s/^  LOCK_ONLY_RESTART: false;/  LOCK_ONLY_RESTART: true;/
buffer_lock_only_EXPECT := false fill|across a stop|unwritten entry|duplicated, lost

MODEL_NAMES := link buffer

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_NAMES) $(MODEL_VARIANTS)))

model-install:
	apt-get update
	apt-get install -y rumur

model-clean:
	rm -rf $(MODEL_BUILD)

.PHONY: model model-install model-clean
.SECONDARY: $(foreach name,$(MODEL_NAMES) $(MODEL_VARIANTS),$(addprefix $(MODEL_BUILD)/$(name),.c .bin)) \
  $(addprefix $(MODEL_BUILD)/,$(addsuffix .m,$(MODEL_VARIANTS)))

$(MODEL_BUILD)/.tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (make model-install)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --version > $@

define variant_source
$(MODEL_BUILD)/$(1).m: $(MODEL_DIR)/$($(1)_SOURCE).m $(MODEL_BUILD)/.tool
	sed '$($(1)_EDIT)' $$< > $$@
	! cmp -s $$< $$@
endef
$(foreach variant,$(MODEL_VARIANTS),$(eval $(call variant_source,$(variant))))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m $(MODEL_BUILD)/.tool
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# a model passes only on a complete run without error
$(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_NAMES))): $(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model $*: failed or timed out"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -A 2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 1 > $@
	@echo "model $*: $$(head -n 1 $@)"

# a variant passes only when it fails the way it should
$(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_VARIANTS))): $(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; test $$status -eq 1 || { echo "model $*: exit $$status, a counterexample was expected"; exit 1; }
	grep -A 2 "error trace for the error" $(MODEL_BUILD)/$*.log | grep -E -q "$($*_EXPECT)"
	grep -A 2 "error trace for the error" $(MODEL_BUILD)/$*.log | tail -n 1 > $@
	grep -A 2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 1 >> $@
	@echo "model $* (expected to fail): $$(head -n 1 $@)"
