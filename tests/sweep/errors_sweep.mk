# Seed sweep of the main bench's errors test at one level: the plusargs of the level's errors run
# with the seed varied, each run in four states as the X check runs the benches. SWEEP_DESIGN
# selects the level and SWEEP_SEEDS the seeds. Use -j1, each simulation takes SIM_THREADS threads.

SWEEP_DESIGN ?= $(or $(DESIGN_JSON),design.json)
SWEEP_SEEDS ?= $(shell seq 1 50)
SWEEP_DIR ?= build/errors_sweep/$(basename $(notdir $(SWEEP_DESIGN)))
SWEEP_MACROS ?= sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv
SWEEP_MAKEFILE ?= $(firstword $(MAKEFILE_LIST))
SWEEP_DEFINES = $(shell python3 -c 'import json; print(" ".join(f"{k}={v}" for k, v in json.load(open("$(SWEEP_DESIGN)")).get("defines", {}).items()))')

# The clock gate wrapper instantiates the kit's gate cell
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SWEEP_CELLS ?= $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)

ifndef SIM_GATE
include tools/tools.mk
endif

.PHONY: errors-sweep errors-sweep-runs

errors-sweep:
	@rm -rf $(SWEEP_DIR)
	python3 tests/sweep/errors_sweep.py runs --design $(SWEEP_DESIGN) --seeds $(SWEEP_SEEDS) --out $(SWEEP_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(SWEEP_MAKEFILE) errors-sweep-runs SWEEP_DIR=$(SWEEP_DIR) \
	    SWEEP_DESIGN=$(SWEEP_DESIGN) RTL_DEFINES='$(SWEEP_DEFINES)'; \
	echo "simulations: $$(( $$(date +%s) - start )) s wall"
	python3 tests/sweep/errors_sweep.py verdict --dir $(SWEEP_DIR)

ifneq ($(filter errors-sweep-runs,$(MAKECMDGOALS)),)
include $(SWEEP_DIR)/runs.mk
endif

errors-sweep-runs: $(addprefix $(SWEEP_DIR)/,$(addsuffix .status,$(SWEEP_RUNS)))

$(SWEEP_DIR)/%.status:
	@start=$$(date +%s); \
	$(call SIM_GATE,$(SWEEP_TOP),$(SWEEP_INC),$(SWEEP_FILES) $(SWEEP_MACROS) $(SWEEP_CELLS) \
	    $(SWEEP_ARGS_$*)) > $(@:.status=.log) 2> $(@:.status=.err); \
	echo $$? > $@; echo $$(( $$(date +%s) - start )) > $(@:.status=.seconds); \
	echo "seed $*: $$(cat $(@:.status=.seconds)) s, exit $$(cat $@), $$(tail -n 1 $(@:.status=.log))"
