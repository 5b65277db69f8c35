# runs of the tile's testbench over several seeds, in the simulator
BENCH_TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(BENCH_TOOLS_DIR)/tools.mk
REPO_DIR := $(abspath $(BENCH_TOOLS_DIR)/..)

DESIGN_FILE ?= $(REPO_DIR)/designs/praia_ll.json
BENCH_DIR ?= $(REPO_DIR)/build/bench
BENCH_TOP ?= praia_tb
BENCH_TIMEOUT ?= 300
CORE_PERIOD_NS ?= 6.666
SEEDS ?= 1 2 3 4 5

# bounds of the restart figures, the goals' own
RESTART_STOPS_MIN ?= 200
RESTART_WINDOW_MAX ?= 50000
RESTART_LOST_MAX ?= 0
RESTART_DUPLICATED_MAX ?= 0
RESTART_PULSE_MIN ?= 45
RESTART_RESUME_MAX ?= 60

# the clock gate and clock mux are kit cells in the RTL
CELL_DIR ?= /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_FILES = $(shell python3 -c "import json, os, sys; design = json.load(open(sys.argv[1])); \
    print(' '.join(os.path.join(sys.argv[2], name) for name in design['files'] + design['bench']['files']))" \
    $(DESIGN_FILE) $(REPO_DIR))
BENCH_OPTIONS = --top $(BENCH_TOP) --timescale 1ns/1ps --threads 1 --build-threads 1 \
    -I$(REPO_DIR)/tb -I$(REPO_DIR)/tb/models -I$(REPO_DIR)/rtl -I$(REPO_DIR)/model \
    -v $(CELL_DIR)/sg13g2_udp.v -v $(CELL_DIR)/sg13g2_stdcell.v

SEED_RESULTS := $(foreach seed,$(SEEDS),$(BENCH_DIR)/restart_seed_$(seed)/figures.txt)

# one seed: a run that times out, crashes or ends without BENCH PASS leaves no figures
$(BENCH_DIR)/restart_seed_%/figures.txt: FORCE
	@test -n "$(BENCH_FILES)" || { echo "no bench files in $(DESIGN_FILE)"; exit 1; }
	@rm -rf $(dir $@)
	@mkdir -p $(dir $@)
	@cd $(dir $@) && status=0; \
	timeout $(BENCH_TIMEOUT) $(SIM_RUN) $(BENCH_OPTIONS) --seed $* $(BENCH_FILES) \
	    +test=restart +seed=$* +period_ns=$(CORE_PERIOD_NS) > sim.log 2>&1 || status=$$?; \
	[ $$status -ne 124 ] || echo "seed $*: stopped after $(BENCH_TIMEOUT) s"; \
	[ "$$(grep -v '^ *$$' sim.log | grep -v '^ *Time:' | tail -1)" = "BENCH PASS" ] || { [ $$status -ne 0 ] || status=1; }; \
	if [ $$status -ne 0 ]; then grep -E 'BENCH FAIL|^restart' sim.log | head -20; echo "seed $*: exit $$status, in $(dir $@)"; exit 1; fi; \
	grep '^FIGURE restart_' sim.log | sed 's/^FIGURE //' > figures.tmp && mv figures.tmp figures.txt

# every seed's figures against every bound; a figure that is missing fails as a miss does
restart_seeds: $(SEED_RESULTS)
	@status=0; \
	printf '%-6s %7s %8s %6s %6s %7s %8s %8s %8s\n' seed stops window lost dup pulse resume 6g 3g | tee $(BENCH_DIR)/restart_seeds.txt; \
	for seed in $(SEEDS); do \
	  file=$(BENCH_DIR)/restart_seed_$$seed/figures.txt; \
	  row=$$(awk -v seed=$$seed \
	      -v stops=$(RESTART_STOPS_MIN) -v window=$(RESTART_WINDOW_MAX) -v lost=$(RESTART_LOST_MAX) \
	      -v dup=$(RESTART_DUPLICATED_MAX) -v pulse=$(RESTART_PULSE_MIN) -v resume=$(RESTART_RESUME_MAX) ' \
	    { value[$$1] = $$2 } \
	    function need(name) { if (!(name in value)) { print "seed " seed ": no figure " name > "/dev/stderr"; bad = 1; return 0 } return 1 } \
	    function atleast(name, bound) { if (need(name) && value[name] + 0 < bound) { print "seed " seed ": " name " " value[name] " below " bound > "/dev/stderr"; bad = 1 } } \
	    function atmost(name, bound) { if (need(name) && value[name] + 0 > bound) { print "seed " seed ": " name " " value[name] " above " bound > "/dev/stderr"; bad = 1 } } \
	    END { \
	      atleast("restart_stops", stops); atmost("restart_window_cycles", window); \
	      atmost("restart_lost_dwords", lost); atmost("restart_duplicated_dwords", dup); \
	      atleast("restart_min_gated_pulse_pct", pulse); atmost("restart_resume_cycles", resume); \
	      need("restart_resume_6g_cycles"); need("restart_resume_3g_cycles"); \
	      printf "%-6s %7s %8s %6s %6s %7s %8s %8s %8s\n", seed, value["restart_stops"], value["restart_window_cycles"], \
	          value["restart_lost_dwords"], value["restart_duplicated_dwords"], value["restart_min_gated_pulse_pct"], \
	          value["restart_resume_cycles"], value["restart_resume_6g_cycles"], value["restart_resume_3g_cycles"]; \
	      exit bad }' $$file) || status=1; \
	  echo "$$row" | tee -a $(BENCH_DIR)/restart_seeds.txt; \
	done; \
	echo "restart_seeds: $(words $(SEEDS)) seeds, exit $$status"; \
	exit $$status

# every run of the bench over every seed: one folder a run and seed, then a table of test by seed
# a run is named after its +test value, or after its plusargs where it has none
BENCH_RUNS_PY = import json, sys; entries = json.load(open(sys.argv[1]))['bench']['plusargs']; \
    named = lambda entry: dict(word[1:].split('=', 1) for word in entry.split() if '=' in word).get('test', \
        entry.replace('+', '').replace('=', '-').replace(' ', '_')); \
    runs = dict((named(entry), entry) for entry in entries); \
    print(runs[sys.argv[2]] if len(sys.argv) > 2 else ' '.join(runs))
BENCH_RUNS = $(shell python3 -c "$(BENCH_RUNS_PY)" $(DESIGN_FILE))
BENCH_SEED_RESULTS := $(foreach run,$(BENCH_RUNS),$(foreach seed,$(SEEDS),$(BENCH_DIR)/seeds/$(run)/seed_$(seed)/result.txt))

# one run and seed: the result is pass, fail, timeout or crash, and a rule that cannot run writes none
$(BENCH_DIR)/seeds/%/result.txt: FORCE
	@test -n "$(BENCH_FILES)" || { echo "no bench files in $(DESIGN_FILE)"; exit 1; }
	@rm -rf $(dir $@)
	@mkdir -p $(dir $@)
	@run=$(patsubst %/,%,$(dir $*)); seed=$(patsubst seed_%,%,$(notdir $*)); \
	plusargs=$$(python3 -c "$(BENCH_RUNS_PY)" $(DESIGN_FILE) $$run) || exit 1; \
	cd $(dir $@) && status=0; \
	timeout $(BENCH_TIMEOUT) $(SIM_RUN) $(BENCH_OPTIONS) --seed $$seed $(BENCH_FILES) \
	    $$plusargs +seed=$$seed +period_ns=$(CORE_PERIOD_NS) > sim.log 2>&1 || status=$$?; \
	last=$$(grep -v '^ *$$' sim.log | grep -v '^ *Time:' | tail -1); \
	if [ $$status -eq 124 ]; then result=timeout; \
	elif grep -q 'BENCH FAIL' sim.log; then result=fail; \
	elif [ $$status -ne 0 ]; then result=crash; \
	elif [ "$$last" = "BENCH PASS" ]; then result=pass; \
	else result=crash; fi; \
	echo $$result > result.tmp && mv result.tmp result.txt; \
	[ $$result = pass ] || echo "$$run seed $$seed: $$result $$(grep -m1 'BENCH FAIL' sim.log | sed 's/.*BENCH FAIL /- /')"

bench_seeds: $(BENCH_SEED_RESULTS)
	@test -n "$(BENCH_RUNS)" || { echo "no bench runs in $(DESIGN_FILE)"; exit 1; }
	@status=0; \
	{ printf '%-10s' test; for seed in $(SEEDS); do printf ' %8s' "seed $$seed"; done; echo; \
	  for run in $(BENCH_RUNS); do \
	    printf '%-10s' $$run; \
	    for seed in $(SEEDS); do \
	      file=$(BENCH_DIR)/seeds/$$run/seed_$$seed/result.txt; \
	      result=$$(cat $$file 2>/dev/null || echo missing); \
	      printf ' %8s' $$result; \
	    done; \
	    echo; \
	  done; } > $(BENCH_DIR)/bench_seeds.txt; \
	cat $(BENCH_DIR)/bench_seeds.txt; \
	grep -v '^test ' $(BENCH_DIR)/bench_seeds.txt | grep -qvE '^[^ ]+( +pass)+$$' && status=1; \
	passed=$$(grep -v '^test ' $(BENCH_DIR)/bench_seeds.txt | tr -s ' ' '\n' | grep -cx pass); \
	echo "bench_seeds: $$passed of $(words $(BENCH_SEED_RESULTS)) passed, $(words $(BENCH_RUNS)) runs over seeds $(SEEDS), exit $$status"; \
	exit $$status

# the review's directed bench at both levels: each level's design files, then the files and macro models that its
# sign-off configuration gives the bench, one run a test
REVIEW_TESTS ?= bound nak nak_last repeats
LEVELS_REVIEW ?= praia_quad praia_ll
REVIEW_PLUSARGS ?=
# nak_last reads partition 3's sweep inside the RTL for its figures; the sign-off runs build the bench without it
REVIEW_DEFINES ?= -DPRAIA_REVIEW_PROBE
REVIEW_FILES_PY = import json, sys, tomllib; level = sys.argv[1]; \
    config = tomllib.load(open('signoff/%s.toml' % level, 'rb')); \
    bench = [entry for entry in config['extra_bench'] if entry['top'] == 'praia_review_tb'][0]; \
    files = json.load(open(config['design']))['files'] + ['tb/praia_tb_probe_pkg.sv'] + bench['files']; \
    files += [model for macro in config.get('macro', []) for model in macro.get('model', []) if model not in files]; \
    print(' '.join(files))
REVIEW_RESULTS := $(foreach level,$(LEVELS_REVIEW),$(foreach test,$(REVIEW_TESTS),$(BENCH_DIR)/review/$(level)/$(test)/result.txt))

$(BENCH_DIR)/review/%/result.txt: FORCE
	@rm -rf $(dir $@)
	@mkdir -p $(dir $@)
	@level=$(patsubst %/,%,$(dir $*)); test=$(notdir $*); \
	files=$$(cd $(REPO_DIR) && python3 -c "$(REVIEW_FILES_PY)" $$level) || exit 1; \
	cd $(dir $@) && status=0; start=$$(date +%s.%N); \
	timeout $(BENCH_TIMEOUT) $(SIM_RUN) $(BENCH_OPTIONS:$(BENCH_TOP)=praia_review_tb) $(REVIEW_DEFINES) --seed 1 \
	    $$(for file in $$files; do echo $(REPO_DIR)/$$file; done) \
	    +test=$$test +period_ns=$(CORE_PERIOD_NS) $(REVIEW_PLUSARGS) > sim.log 2>&1 || status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^ *$$' sim.log | grep -v '^ *Time:' | tail -1); \
	if [ $$status -eq 124 ]; then result=timeout; \
	elif grep -q 'BENCH FAIL' sim.log; then result=fail; \
	elif [ $$status -ne 0 ]; then result=crash; \
	elif [ "$$last" = "BENCH PASS" ]; then result=pass; \
	else result=crash; fi; \
	echo "$$result $$seconds" > result.tmp && mv result.tmp result.txt; \
	grep -E '^(bound|nak|nak_last|repeats):' sim.log | sed "s/^/$$level /"; \
	echo "$$level $$test: $$result in $$seconds s"; \
	grep 'BENCH FAIL' sim.log | head -6 | sed 's/.*BENCH FAIL /  - /'

# a missing or unreadable result fails as a failing run does
review_bench: $(REVIEW_RESULTS)
	@failed=0; \
	for file in $(REVIEW_RESULTS); do \
	  [ "$$(cut -d' ' -f1 $$file 2>/dev/null)" = pass ] || failed=$$((failed + 1)); \
	done; \
	echo "review_bench: $$(( $(words $(REVIEW_RESULTS)) - failed )) of $(words $(REVIEW_RESULTS)) passed"; \
	[ $$failed -eq 0 ]

FORCE:
.PHONY: restart_seeds bench_seeds review_bench FORCE
