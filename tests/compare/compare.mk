# Port traces of two RTL versions of alkaid_wfq at 96 functions, cycle for cycle over every run of
# the main bench and of the extra benches of signoff/alkaid_wfq.toml. Both sides run the current
# benches. A side is git:REVISION or a folder laid out as the project.
#
# The comparison sees the ports alone. Internal state that a version removes or resizes (the
# per-function entries 96 to 127) counts only where it reaches a port. Shift mode is not compared
# either: the RTL has no chains, scan_out is 0 in both, and the stitched chains of two layouts
# differ. Use make -j3 or so, each simulation takes 4 threads.

COMPARE_DIR ?= build/compare
COMPARE_REF ?= git:ebafe4d
COMPARE_NEW ?= .
COMPARE_DESIGN ?= design.json
COMPARE_SIGNOFF ?= signoff/alkaid_wfq.toml
COMPARE_FUNCS ?= 96
COMPARE_MACROS ?= sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv
COMPARE_MAKEFILE ?= $(firstword $(MAKEFILE_LIST))

# The clock gate wrapper instantiates the kit's gate cell
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
COMPARE_CELLS ?= $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)

ifndef SIM_GATE
include tools/tools.mk
endif

.PHONY: port-compare compare-sims

port-compare:
	@rm -rf $(COMPARE_DIR)/ref $(COMPARE_DIR)/new
	python3 scripts/port_compare.py snapshot $(COMPARE_REF) --design $(COMPARE_DESIGN) --out $(COMPARE_DIR)/ref
	python3 scripts/port_compare.py snapshot $(COMPARE_NEW) --design $(COMPARE_DESIGN) --out $(COMPARE_DIR)/new
	python3 scripts/port_compare.py runs --design $(COMPARE_DESIGN) --signoff $(COMPARE_SIGNOFF) --out $(COMPARE_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(COMPARE_MAKEFILE) compare-sims COMPARE_DIR=$(COMPARE_DIR) \
	    RTL_DEFINES=WFQ_NUM_FUNCS=$(COMPARE_FUNCS); \
	echo "simulations: $$(( $$(date +%s) - start )) s"
	python3 scripts/port_compare.py compare --runs $(COMPARE_DIR)/runs.txt --ref $(COMPARE_DIR)/ref --new $(COMPARE_DIR)/new

# Simulations, listed by the runs step
ifneq ($(filter compare-sims,$(MAKECMDGOALS)),)
include $(COMPARE_DIR)/runs.mk
endif

compare-sims: $(foreach side,ref new,$(addprefix $(COMPARE_DIR)/$(side)/,$(addsuffix .status,$(COMPARE_RUNS))))

# A failing run still leaves its status, so that every run is judged
compare_sim = start=$$(date +%s); \
    $(call SIM_GATE,$(COMPARE_TOP_$*),$(COMPARE_INC_$*),$(COMPARE_FILES_$*) tests/compare/port_trace.sv \
        $(COMPARE_MACROS) $(COMPARE_CELLS) $$(cat $(@D)/files.txt) $(COMPARE_ARGS_$*) \
        +port_trace=$(@:.status=.trace)) > $(@:.status=.log) 2> $(@:.status=.err); \
    echo $$? > $@; echo $$(( $$(date +%s) - start )) > $(@:.status=.seconds); \
    echo "$(notdir $(@D)) $*: $$(cat $(@:.status=.seconds)) s, exit $$(cat $@)"

$(COMPARE_DIR)/ref/%.status:
	@$(compare_sim)

$(COMPARE_DIR)/new/%.status:
	@$(compare_sim)
