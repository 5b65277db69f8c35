# equivalence of a level's netlist with its RTL
EQUIV_TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(EQUIV_TOOLS_DIR)/tools.mk
REPO_DIR := $(abspath $(EQUIV_TOOLS_DIR)/..)

LEVEL ?= praia_quad
TOP ?= $(LEVEL)
NETLIST ?= $(REPO_DIR)/build/$(LEVEL)/synth/$(LEVEL).v
DESIGN_FILE ?= $(REPO_DIR)/designs/$(LEVEL).json

# SCAN=1 for netlists after the scan swap and stitching
SCAN ?= 0
SCAN_CONSTANTS ?= scan_en: 0, test_mode: 0
SCAN_OUTPUTS ?= scan_out
EQUIV_WALL ?= 3600

# eqcheck refuses a path through a symbolic link, so the folder is resolved before use
EQUIV_NAME ?= $(LEVEL)_$(basename $(notdir $(NETLIST)))
EQUIV_WORK ?= $(REPO_DIR)/build/equiv/$(EQUIV_NAME)
EQUIV_REAL = $(shell readlink -m $(EQUIV_WORK))

# libraries
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
EQUIV_CORNER ?= slow_1p08V_125C

design_field = $(shell python3 -c "import json, sys; print(' '.join(str(item if '$(2)' == '' else item['$(2)']) for item in json.load(open(sys.argv[1])).get('$(1)') or []))" $(DESIGN_FILE))

RTL_FILES = $(addprefix $(REPO_DIR)/,$(call design_field,files))
RTL_INCLUDES = $(addprefix -I $(REPO_DIR)/,$(call design_field,inc))
CLOCK_PORTS = $(call design_field,clocks,port)
MACROS = $(call design_field,macros)
MACRO_LIBS = $(wildcard $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_$(EQUIV_CORNER).lib))
BLACKBOXES = $(foreach macro,$(MACROS),$(if $(wildcard $(SRAM_DIR)/lib/$(macro)_$(EQUIV_CORNER).lib),,$(macro)))
LIBERTY_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(EQUIV_CORNER).lib $(MACRO_LIBS)
LEF_FILES ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(foreach macro,$(MACROS),$(wildcard $(SRAM_DIR)/lef/$(macro).lef))

comma := ,
yaml_list = $(subst $() $(),$(comma) ,$(foreach item,$(1),'$(item)'))

ifeq ($(SCAN),1)
REMOVED_PORTS = $(SCAN_OUTPUTS)
CONSTANTS_LINE = constants: {$(SCAN_CONSTANTS)}
endif

# a placed or routed stage is given as its database or DEF, and written out as a netlist first
equiv:
	$(if $(RTL_FILES),,$(error no RTL files in $(DESIGN_FILE)))
	$(if $(CLOCK_PORTS),,$(error no clocks in $(DESIGN_FILE)))
	rm -rf $(EQUIV_REAL)
	mkdir -p $(EQUIV_REAL)/in

	cd $(EQUIV_REAL) && $(SYNTH) ref --top $(TOP) --threads $(THREADS) \
	    $(addprefix --lib ,$(LIBERTY_FILES)) $(addprefix --blackbox ,$(BLACKBOXES)) \
	    $(addprefix --remove-port ,$(REMOVED_PORTS)) $(RTL_INCLUDES) \
	    -o in/reference.v --findings reference.findings $(RTL_FILES) > reference.log 2>&1 \
	    || { tail -20 reference.log; exit 1; }

	case "$(NETLIST)" in \
	  *.odb|*.def) cd $(EQUIV_REAL) && LAYOUT=$(abspath $(NETLIST)) LAYOUT_NETLIST=$(EQUIV_REAL)/netlist.v \
	      LEF_FILES="$(LEF_FILES)" $(PNR_RUN) -log layout_netlist.log $(abspath $(EQUIV_TOOLS_DIR))/equiv/write_netlist.tcl ;; \
	  *) cp $(NETLIST) $(EQUIV_REAL)/netlist.v ;; \
	esac
	python3 $(EQUIV_TOOLS_DIR)/equiv/drop_ports.py $(EQUIV_REAL)/netlist.v $(EQUIV_REAL)/in/netlist.v $(REMOVED_PORTS)

# an x of the RTL may take any value only where the reference reports one
	cd $(EQUIV_REAL) && \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' reference.findings; then golden_x=dont_care; else golden_x=free; fi && \
	EQUIV_TOP='$(TOP)' EQUIV_LIBERTY="$(call yaml_list,$(LIBERTY_FILES))" EQUIV_GOLDEN_X=$$golden_x \
	EQUIV_CLOCKS="$(call yaml_list,$(CLOCK_PORTS))" EQUIV_CONSTANTS='$(CONSTANTS_LINE)' \
	EQUIV_THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL) \
	python3 -c 'import os, string, sys; sys.stdout.write(string.Template(sys.stdin.read()).substitute(os.environ))' \
	    < $(abspath $(EQUIV_TOOLS_DIR))/equiv/job.yaml.in > job.yaml

# only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refused input or a failed run
	cd $(EQUIV_REAL) || exit 1; start=$$(date +%s); status=0; \
	$(EQUIVALENCE_RUN) job.yaml > eqcheck.out 2>&1 || status=$$?; \
	grep -E 'Verdict|Found difference|diagnosis' eqcheck.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | head -20; \
	echo "equivalence $(EQUIV_NAME): exit $$status after $$(( $$(date +%s) - start )) s, in $(EQUIV_REAL)" | tee result.txt; \
	exit $$status

.PHONY: equiv

# two netlists of one level, register by register, such as a layout before and after a functional ECO. GOLDEN and
# NETLIST are databases, DEFs or Verilog; CUT_NETS become inputs of both, with their drivers dropped; EXPECT is the
# exit that passes, 0 for a proof and 1 for a difference
GOLDEN ?=
HELD ?= test_mode: 0, scan_en: 0
CUT_NETS ?=
EXPECT ?= 0
netlist_equiv:
	$(if $(GOLDEN),,$(error no GOLDEN netlist))
	$(if $(CLOCK_PORTS),,$(error no clocks in $(DESIGN_FILE)))
	rm -rf $(EQUIV_REAL)
	mkdir -p $(EQUIV_REAL)/in
	for pair in golden:$(abspath $(GOLDEN)) netlist:$(abspath $(NETLIST)); do \
	  name=$${pair%%:*}; source=$${pair#*:}; \
	  case "$$source" in \
	    *.odb|*.def) cd $(EQUIV_REAL) && LAYOUT=$$source LAYOUT_NETLIST=$(EQUIV_REAL)/$$name.v LEF_FILES="$(LEF_FILES)" \
	        $(PNR_RUN) -log $${name}_netlist.log $(abspath $(EQUIV_TOOLS_DIR))/equiv/write_netlist.tcl > /dev/null || exit 1 ;; \
	    *.v) cp $$source $(EQUIV_REAL)/$$name.v ;; \
	    *) echo "not a netlist: $$source"; exit 1 ;; \
	  esac; \
	  test -s $(EQUIV_REAL)/$$name.v || { echo "no netlist written from $$source"; exit 1; }; \
	  if [ -n "$(CUT_NETS)" ]; then \
	    python3 $(REPO_DIR)/scripts/cut_nets.py $(EQUIV_REAL)/$$name.v $(EQUIV_REAL)/in/$$name.v $(CUT_NETS) || exit 1; \
	  else \
	    cp $(EQUIV_REAL)/$$name.v $(EQUIV_REAL)/in/$$name.v; \
	  fi; \
	done
	{ echo "input_paths: ['in/golden.v', 'in/netlist.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(call yaml_list,$(LIBERTY_FILES))]"; echo "registers: paired"; \
	  echo "clock: [$(call yaml_list,$(CLOCK_PORTS))]"; echo "control_rule: off"; echo "constants: {$(HELD)}"; \
	  echo "threads: $(THREADS)"; echo "budget_wall_s: $(EQUIV_WALL)"; echo "max_reported_differences: 5000"; \
	  echo "report_json: 'report.json'"; echo "log_file: 'eqcheck.log'"; } > $(EQUIV_REAL)/job.yaml
	cd $(EQUIV_REAL) || exit 1; start=$$(date +%s); status=0; \
	$(EQUIVALENCE_RUN) job.yaml > eqcheck.out 2>&1 || status=$$?; \
	grep -E 'Verdict|diagnosis: points' eqcheck.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-400; \
	echo "equivalence $(EQUIV_NAME): exit $$status after $$(( $$(date +%s) - start )) s, $(EXPECT) expected, in $(EQUIV_REAL)" \
	    | tee result.txt; \
	[ $$status -eq $(EXPECT) ]

.PHONY: netlist_equiv
