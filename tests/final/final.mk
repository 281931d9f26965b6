# Gate simulations of the final netlist: scan shift, reset from x and the latency bounds

FINAL_NETLIST ?= $(BUILD)/final.v
FINAL_SIMS ?= $(BUILD)/final_sims
IDLE_LATENCY_BOUND ?= 22
# The tag loop's 12 cycles and 5 from the stage-1 input to the grant register
LONE_INTERVAL_BOUND ?= 17

FINAL_MACROS := sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv
FINAL_BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
FINAL_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
FINAL_BENCH_INC := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["inc"]))')
FINAL_LATENCY_RUN := $(shell python3 -c 'import json; print(next(run for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"] if run.startswith("+test=latency")))')

# Reset and latency run at the level's clock period, as sign-off runs the bench. Scan shift keeps
# its own 10 ns.
FINAL_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
FINAL_PERIOD_ARGS = +period_ns=$(FINAL_PERIOD_NS)

# $(call final_period_check,LOG): the testbench's note of its period must be the level's
final_period_check = ran=$$(sed -n 's/^NOTE .*period \([0-9.]*\) ns$$/\1/p' $(1) | head -1); \
	awk -v ran="$$ran" -v level="$(FINAL_PERIOD_NS)" 'BEGIN { d = ran - level; exit !(ran != "" && d < 5e-4 && d > -5e-4) }' || \
	{ echo "FAIL the simulation ran at $${ran:-an unknown period} ns, not the level's $(FINAL_PERIOD_NS) ns ($(1))"; status=1; }

# Cell models
# The kit has behavioural models for RVT only. The netlist's LVT and SLVT cells have the same
# functions, so each model file is copied with its cell suffix renamed. Flip-flop outputs get
# 10 ps, and every other cell none. With all cells at zero delay, the latency run left the RTL's
# sequence (8,146 cycles against 8,781) because data raced the clock tree's buffer levels.
FINAL_CELL_SOURCE := $(PLATFORM_DIR)/verilog/stdcell
FINAL_CELL_GROUPS := AO INVBUF OA SIMPLE SEQ
FINAL_CELL_DIR := $(BUILD)/final_sims/cells
FINAL_CELLS := $(foreach vt,L SL,$(foreach group,$(FINAL_CELL_GROUPS),$(FINAL_CELL_DIR)/$(group)_$(vt).v))

$(FINAL_CELL_DIR)/%.v: tests/final/final.mk
	@mkdir -p $(dir $@)
	@group=$(firstword $(subst _, ,$*)); vt=$(lastword $(subst _, ,$*)); \
	sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e "s/buf (QN, int_fwire_IQN);/buf #(0.01) (QN, int_fwire_IQN);/" \
	    $(FINAL_CELL_SOURCE)/asap7sc7p5t_$${group}_RVT_TT_*.v > $@

# The netlist is not a prerequisite, so that a simulation never starts the layout flow
final_netlist_present = @test -f $(FINAL_NETLIST) || { echo "no netlist at $(FINAL_NETLIST)"; exit 1; }

# $(call final_sim,NAME,TOP,INCLUDE FOLDERS,FILES AND PLUSARGS): one simulation with its log and time
define final_sim
	@mkdir -p $(FINAL_SIMS)
	@start=$$(date +%s); $(call SIM_GATE,$(2),$(3),$(4)) > $(FINAL_SIMS)/$(1).log 2>&1; \
	echo $$? > $(FINAL_SIMS)/$(1).status; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$(cat $(FINAL_SIMS)/$(1).status)" >> $(FINAL_SIMS)/times.txt
endef

# Runs inside these targets read the same top makefile
FINAL_MAKEFILE ?= $(firstword $(MAKEFILE_LIST))

.PHONY: scan-sim reset-sim latency-final final-sims final-sims-selftest

# Scan shift
scan-sim: $(FINAL_CELLS)
	$(final_netlist_present)
	@mkdir -p $(FINAL_SIMS)
	python3 tests/final/netlist.py chains $(FINAL_NETLIST) $(FINAL_SIMS)/scan.args > $(FINAL_SIMS)/scan_trace.log
	$(call final_sim,scan,final_scan_tb,,tests/final/scan_tb.sv $(FINAL_MACROS) $(FINAL_NETLIST) $(FINAL_CELLS) $$(cat $(FINAL_SIMS)/scan.args))
	@grep -h '^FAIL' $(FINAL_SIMS)/scan.log | head -8; \
	summary=$$(sed -n 's/^SUMMARY //p' $(FINAL_SIMS)/scan.log); echo "scan-sim: $${summary:-no summary}"; \
	test "$$(cat $(FINAL_SIMS)/scan.status)" = 0 && grep -q '^SCAN PASS' $(FINAL_SIMS)/scan.log

# Reset from x
reset-sim: $(FINAL_CELLS)
	$(final_netlist_present)
	$(call final_sim,reset,final_reset_tb,,tests/final/reset_tb.sv $(FINAL_MACROS) $(FINAL_NETLIST) $(FINAL_CELLS) $(FINAL_PERIOD_ARGS))
	@grep -h '^FAIL' $(FINAL_SIMS)/reset.log | head -8; \
	summary=$$(sed -n 's/^SUMMARY //p' $(FINAL_SIMS)/reset.log); status=0; $(call final_period_check,$(FINAL_SIMS)/reset.log); \
	echo "reset-sim: $${summary:-no summary}, clk at $${ran:-an unknown period} ns"; \
	test $$status = 0 && test "$$(cat $(FINAL_SIMS)/reset.status)" = 0 && grep -q '^RESET PASS' $(FINAL_SIMS)/reset.log

# Latency bounds with the main testbench's latency run
latency-final: $(FINAL_CELLS)
	$(final_netlist_present)
	$(call final_sim,latency,$(FINAL_BENCH_TOP),$(FINAL_BENCH_INC),$(FINAL_BENCH_FILES) $(FINAL_MACROS) $(FINAL_NETLIST) $(FINAL_CELLS) $(FINAL_LATENCY_RUN) \
	    $(FINAL_PERIOD_ARGS))
	@idle=$$(awk '$$1 == "FIGURE" && $$2 == "idle_latency_cycles" { print $$3 }' $(FINAL_SIMS)/latency.log); \
	lone=$$(awk '$$1 == "FIGURE" && $$2 == "lone_interval_cycles" { print $$3 }' $(FINAL_SIMS)/latency.log); \
	status=0; $(call final_period_check,$(FINAL_SIMS)/latency.log); \
	echo "latency-final: idle latency $${idle:-missing} cycles (bound $(IDLE_LATENCY_BOUND)), lone function interval $${lone:-missing} cycles (bound $(LONE_INTERVAL_BOUND)), clk at $${ran:-an unknown period} ns"; \
	if [ "$$(cat $(FINAL_SIMS)/latency.status)" != 0 ] || ! grep -q '^BENCH PASS' $(FINAL_SIMS)/latency.log; then \
	  grep -h 'FAIL\|rror' $(FINAL_SIMS)/latency.log | head -8; echo "FAIL the latency run did not pass"; status=1; fi; \
	if [ -z "$$idle" ]; then echo "FAIL no idle latency figure"; status=1; \
	elif [ "$$idle" -gt $(IDLE_LATENCY_BOUND) ]; then \
	  echo "FAIL idle latency $$idle above $(IDLE_LATENCY_BOUND) cycles"; status=1; fi; \
	if [ -z "$$lone" ]; then echo "FAIL no lone function interval figure"; status=1; \
	elif [ "$$lone" -gt $(LONE_INTERVAL_BOUND) ]; then \
	  echo "FAIL lone function interval $$lone above $(LONE_INTERVAL_BOUND) cycles"; status=1; fi; \
	exit $$status

final-sims:
	@status=0; \
	for target in scan-sim reset-sim latency-final; do $(MAKE) --no-print-directory -f $(FINAL_MAKEFILE) $$target || status=1; done; \
	exit $$status

# Self-test: each check must fail on a damaged netlist or a bound below its figure
FINAL_SELFTEST := $(FINAL_SIMS)/selftest

# $(call final_expect_failure,CASE,TARGET AND VARIABLES,PATTERN IN ITS OUTPUT)
define final_expect_failure
	@if $(MAKE) --no-print-directory -f $(FINAL_MAKEFILE) $(2) > $(FINAL_SELFTEST)/$(1).out 2>&1; then \
	  echo "$(1): passed, but must fail" | tee -a $(FINAL_SELFTEST)/record.txt; exit 1; fi; \
	if ! grep -q '$(3)' $(FINAL_SELFTEST)/$(1).out; then \
	  echo "$(1): failed without '$(3)'" | tee -a $(FINAL_SELFTEST)/record.txt; exit 1; fi; \
	echo "$(1): failed as it must: $$(grep -m1 '$(3)' $(FINAL_SELFTEST)/$(1).out)" | tee -a $(FINAL_SELFTEST)/record.txt
endef

final-sims-selftest:
	$(final_netlist_present)
	@mkdir -p $(FINAL_SELFTEST)
	@rm -f $(FINAL_SELFTEST)/record.txt
	python3 tests/final/netlist.py damage cut $(FINAL_NETLIST) $(FINAL_SELFTEST)/cut.v | tee -a $(FINAL_SELFTEST)/record.txt
	python3 tests/final/netlist.py damage bypass $(FINAL_NETLIST) $(FINAL_SELFTEST)/bypass.v | tee -a $(FINAL_SELFTEST)/record.txt
	python3 tests/final/netlist.py damage unreset $(FINAL_NETLIST) $(FINAL_SELFTEST)/unreset.v | tee -a $(FINAL_SELFTEST)/record.txt
	$(call final_expect_failure,cut,scan-sim FINAL_NETLIST=$(FINAL_SELFTEST)/cut.v FINAL_SIMS=$(FINAL_SELFTEST)/cut,after the flush)
	$(call final_expect_failure,bypass,scan-sim FINAL_NETLIST=$(FINAL_SELFTEST)/bypass.v FINAL_SIMS=$(FINAL_SELFTEST)/bypass,the netlist has)
	$(call final_expect_failure,unreset,reset-sim FINAL_NETLIST=$(FINAL_SELFTEST)/unreset.v FINAL_SIMS=$(FINAL_SELFTEST)/unreset,in_ready is x)
	$(call final_expect_failure,period,reset-sim FINAL_SIMS=$(FINAL_SELFTEST)/period FINAL_PERIOD_ARGS=+period_ns=2,FAIL the simulation ran at)
	@$(MAKE) --no-print-directory -f $(FINAL_MAKEFILE) latency-final FINAL_SIMS=$(FINAL_SELFTEST)/latency > $(FINAL_SELFTEST)/latency.out 2>&1 || \
	  { cat $(FINAL_SELFTEST)/latency.out; echo "latency: the undamaged run must pass first"; exit 1; }
	$(call final_expect_failure,idle_bound,latency-final FINAL_SIMS=$(FINAL_SELFTEST)/latency IDLE_LATENCY_BOUND=$$(( $$(awk '$$2 == "idle_latency_cycles" { print $$3 }' $(FINAL_SELFTEST)/latency/latency.log) - 1 )),FAIL idle latency)
	$(call final_expect_failure,lone_bound,latency-final FINAL_SIMS=$(FINAL_SELFTEST)/latency LONE_INTERVAL_BOUND=$$(( $$(awk '$$2 == "lone_interval_cycles" { print $$3 }' $(FINAL_SELFTEST)/latency/latency.log) - 1 )),FAIL lone function interval)
	@echo "final-sims-selftest: every check failed on its bad input ($(FINAL_SELFTEST)/record.txt)"
