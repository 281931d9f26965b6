# The main bench's runs in four states with the output X check bound in. Sign-off runs the bench
# in two states, where an out-of-range read gives a value and never X, and refuses the checker's
# bind. XCHECK_SIGNOFF adds the extra benches of a sign-off configuration. Every run writes the bus
# number and probes functions 96 and 112, so every run has class-3 and out-of-range headers at the
# intake head. XCHECK_DESIGN selects the level, XCHECK_ROOT a folder laid out as the project whose
# RTL is run instead of the working tree's. Use make -j3 or so, each simulation takes 4 threads.

XCHECK_DIR ?= build/xcheck
XCHECK_DESIGN ?= $(or $(DESIGN_JSON),design.json)
XCHECK_ROOT ?= .
XCHECK_SIGNOFF ?=
XCHECK_MACROS ?= sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv
XCHECK_CHECKER := tests/compare/output_xcheck.sv
XCHECK_MAKEFILE ?= $(firstword $(MAKEFILE_LIST))
XCHECK_DEFINES = $(shell python3 -c 'import json; print(" ".join(f"{k}={v}" for k, v in json.load(open("$(XCHECK_DESIGN)")).get("defines", {}).items()))')

# The clock gate wrapper instantiates the kit's gate cell
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
XCHECK_CELLS ?= $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)

ifndef SIM_GATE
include tools/tools.mk
endif

.PHONY: xcheck-sims xcheck-runs

xcheck-sims:
	@rm -rf $(XCHECK_DIR)/runs
	python3 scripts/port_compare.py snapshot $(XCHECK_ROOT) --design $(XCHECK_DESIGN) --out $(XCHECK_DIR)/runs
	python3 scripts/port_compare.py runs --design $(XCHECK_DESIGN) $(addprefix --signoff ,$(XCHECK_SIGNOFF)) \
	    --out $(XCHECK_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(XCHECK_MAKEFILE) xcheck-runs XCHECK_DIR=$(XCHECK_DIR) \
	    XCHECK_DESIGN=$(XCHECK_DESIGN) RTL_DEFINES='$(XCHECK_DEFINES)'; \
	echo "simulations: $$(( $$(date +%s) - start )) s"
	python3 scripts/port_compare.py verdict --runs $(XCHECK_DIR)/runs.txt --dir $(XCHECK_DIR)/runs

ifneq ($(filter xcheck-runs,$(MAKECMDGOALS)),)
include $(XCHECK_DIR)/runs.mk
endif

xcheck-runs: $(addprefix $(XCHECK_DIR)/runs/,$(addsuffix .status,$(COMPARE_RUNS)))

$(XCHECK_DIR)/runs/%.status:
	@start=$$(date +%s); \
	$(call SIM_GATE,$(COMPARE_TOP_$*),$(COMPARE_INC_$*),$(filter-out $(XCHECK_CHECKER),$(COMPARE_FILES_$*)) \
	    $(XCHECK_CHECKER) $(XCHECK_MACROS) $(XCHECK_CELLS) $$(cat $(@D)/files.txt) \
	    $(COMPARE_ARGS_$*)) > $(@:.status=.log) 2> $(@:.status=.err); \
	echo $$? > $@; echo $$(( $$(date +%s) - start )) > $(@:.status=.seconds); \
	echo "$*: $$(cat $(@:.status=.seconds)) s, exit $$(cat $@)"
