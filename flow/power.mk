# Own power figures of a final layout at the typical corner in functional mode, and their breakdown
#
# Included by flow/checks.mk. The layout's files are variables and never prerequisites, so they can
# name another build's files without starting the layout flow.

POWER_NETLIST ?= $(BUILD)/final.v
POWER_SPEF ?= $(BUILD)/final.spef
POWER_ODB ?= $(BUILD)/final.odb
POWER_DEF ?= $(BUILD)/final.def
POWER_DIR ?= $(BUILD)/power
POWER_TIMES = $(POWER_DIR)/times.txt
POWER_WORKLOADS := peak idle rate24
POWER_RTL_TOP ?= rtl/$(TOP).sv
POWER_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach group,INVBUF_$(vt)_TT_nldm_220122.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                AO_$(vt)_TT_nldm_211120.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group))) \
              $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_64x64.lib
POWER_MACRO_MW = $(IR_MACRO_MW)
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --netlist $(POWER_NETLIST) --def $(POWER_DEF) --liberty $(POWER_LIBS) \
    --limits $(LIMITS_FILE) --rtl-top $(POWER_RTL_TOP)

# Sign-off's table and report of the same layout
SIGNOFF_POWER_TABLE ?= build/signoff/$(LEVEL)/power/instances.tsv
SIGNOFF_REPORT ?= build/signoff/$(LEVEL)/report.json

# Clock period
# Every workload runs at the period of the level's design description, as sign-off runs its bench,
# and not at the testbench's default of 1.0 ns.
POWER_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
POWER_PERIOD_ARGS = +period_ns=$(POWER_PERIOD_NS)

# Workloads
# peak: the main testbench's peak workload over its whole run, as sign-off runs it.
# rate24: the first POWER_RATE24_CYCLES cycles of the first set of 24 backlogged functions in the main
#   testbench's rate24 run, which is its first measurement window. A dump that starts at a window
#   takes as long as one from the start of the run, so the earliest set is taken. On release 1.0
#   the second set (unequal weights) gave 79.56 mW, 1.6% above the first.
# idle: POWER_IDLE_CYCLES cycles after reset with no traffic and no configuration write. Only the
#   clock toggles, so every cycle is alike.
# Windows are counted in cycles, so every level covers the same cycles of each workload.
POWER_RATE24_WINDOW ?= 1
POWER_RATE24_CYCLES ?= 1000
POWER_IDLE_CYCLES ?= 500
POWER_RATE24_ARGS = $(shell python3 -c 'import json; print(next(a for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"] if a.startswith("+test=rate24")))')

POWER_TOP_peak = $(BENCH_TOP)
POWER_FILES_peak = $(BENCH_FILES) $(POWER_DIR)/bind.sv
POWER_ARGS_peak = $(WORKLOAD_ARGS) $(POWER_PERIOD_ARGS)
POWER_WINDOW_peak = +power_window=0

POWER_TOP_rate24 = $(BENCH_TOP)
POWER_FILES_rate24 = $(BENCH_FILES) $(POWER_DIR)/bind.sv
POWER_ARGS_rate24 = $(POWER_RATE24_ARGS) $(POWER_PERIOD_ARGS)
POWER_WINDOW_rate24 = +power_window=$(POWER_RATE24_WINDOW) +power_cycles=$(POWER_RATE24_CYCLES) +power_finish

POWER_TOP_idle = power_idle_tb
POWER_FILES_idle = tb/wfq_tb_pkg.sv tests/power/idle_tb.sv
POWER_ARGS_idle = +idle_cycles=$(POWER_IDLE_CYCLES) $(POWER_PERIOD_ARGS)
POWER_WINDOW_idle = +power_window=1

.PHONY: power power-signoff power-record power-selftest
.SECONDARY: $(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/$(workload).vcd $(POWER_DIR)/$(workload).summary)

power: $(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/$(workload).breakdown.json)
	@for workload in $(POWER_WORKLOADS); do tail -1 $(POWER_DIR)/$$workload.breakdown.txt | sed "s/^/$$workload: /"; done
	@awk -F, 'FNR == 2 { printf "power: %s %.2f mW with %.2f mW of leakage (%s to %s ns)\n", $$1, $$NF, $$8, $$2, $$3 }' \
	    $(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/$(workload).summary)

# The layout's files, by content
POWER_LAYOUT = $(POWER_NETLIST) $(POWER_SPEF) $(POWER_ODB) $(POWER_DEF)
$(POWER_DIR)/inputs.sha: FORCE
	@for file in $(POWER_LAYOUT); do test -f $$file || { echo "power: no $$file"; exit 1; }; done
	$(call stamp,$(POWER_LAYOUT),$(POWER_LAYOUT))

# Cell models of every threshold voltage, as for the IR map
$(POWER_DIR)/cells.v: $(CELL_MODELS)
	@mkdir -p $(POWER_DIR)
	@for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODELS); done > $@

# Written again only when its text changes, so that an older folder gets the clock connection
$(POWER_DIR)/bind.sv: FORCE
	@mkdir -p $(POWER_DIR)
	@echo 'bind $(BENCH_TOP) power_window dump (.clk(clk), .window_on(window_on));' > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Gate simulation of each workload: a run without the dump must pass the testbench at the level's
# period, and the run with it must close its window without an error.
power_period_check = ran=$$(sed -n 's/^NOTE test .* period \([0-9.]*\) ns$$/\1/p' $(1) | head -1); \
	awk -v ran="$$ran" -v level="$(POWER_PERIOD_NS)" 'BEGIN { d = ran - level; exit !(ran != "" && d < 5e-4 && d > -5e-4) }' || \
	{ echo "power: $* FAIL the testbench ran at $${ran:-an unknown period} ns, not the level's $(POWER_PERIOD_NS) ns ($(1))"; status=1; }

$(POWER_DIR)/%.vcd: $(POWER_DIR)/inputs.sha $(POWER_DIR)/cells.v $(POWER_DIR)/bind.sv tests/power/power_window.sv \
                    tests/power/idle_tb.sv $(MACRO_MODELS) $(BENCH_FILES) $(DESIGN_JSON)
	$(if $(value SIM_GATE),,$(error SIM_GATE, the gate simulation of tools/tools.mk, is not defined))
	$(if $(POWER_TOP_$*),,$(error no workload $*, only $(POWER_WORKLOADS)))
	@rm -f $@
	@start=$$(date +%s); \
	$(call SIM_GATE,$(POWER_TOP_$*),$(BENCH_INCLUDES),$(POWER_FILES_$*) tests/power/power_window.sv $(MACRO_MODELS) \
	    $(POWER_NETLIST) $(POWER_DIR)/cells.v $(POWER_ARGS_$*)) > $(POWER_DIR)/$*.check.log 2>&1; status=$$?; \
	grep -q '^BENCH PASS' $(POWER_DIR)/$*.check.log || { echo "power: $* FAIL the testbench did not pass ($(POWER_DIR)/$*.check.log)"; status=1; }; \
	$(call power_period_check,$(POWER_DIR)/$*.check.log); \
	echo "$*-check: $$(( $$(date +%s) - start )) s, exit $$status, $(SIM_THREADS) threads" >> $(POWER_TIMES); \
	[ $$status -eq 0 ] || exit 1; \
	start=$$(date +%s); \
	$(call SIM_GATE,$(POWER_TOP_$*),$(BENCH_INCLUDES),$(POWER_FILES_$*) tests/power/power_window.sv $(MACRO_MODELS) \
	    $(POWER_NETLIST) $(POWER_DIR)/cells.v $(POWER_ARGS_$*) $(POWER_WINDOW_$*) +power_vcd=$@) > $(POWER_DIR)/$*.sim.log 2>&1; status=$$?; \
	grep -q '^POWER window_start_ns' $(POWER_DIR)/$*.sim.log && grep -q '^POWER window_end_ns' $(POWER_DIR)/$*.sim.log || \
	    { echo "power: $* FAIL the dump window did not open and close ($(POWER_DIR)/$*.sim.log)"; status=1; }; \
	if grep -q '^ERROR' $(POWER_DIR)/$*.sim.log; then grep -m4 '^ERROR' $(POWER_DIR)/$*.sim.log; status=1; fi; \
	$(call power_period_check,$(POWER_DIR)/$*.sim.log); \
	echo "$*-sim: $$(( $$(date +%s) - start )) s, exit $$status, $(SIM_THREADS) threads" >> $(POWER_TIMES); \
	if [ $$status -ne 0 ]; then rm -f $@; tail -5 $(POWER_DIR)/$*.sim.log; exit 1; fi
	@echo "power: $* dumped from $$(sed -n 's/^POWER window_start_ns //p' $(POWER_DIR)/$*.sim.log) to $$(sed -n 's/^POWER window_end_ns //p' $(POWER_DIR)/$*.sim.log) ns"

# Power of each workload in a layout session, with the per-instance table in sign-off's columns
$(POWER_DIR)/%.summary: $(POWER_DIR)/%.vcd flow/power_report.tcl constraints/func.sdc $(LIMITS_FILE)
	@rm -f $@
	@start=$$(date +%s); \
	VIEW_CORNER=typical POWER_NAME=$* POWER_DIR=$(POWER_DIR) POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) \
	POWER_VCD=$< POWER_SCOPE=$(POWER_TOP_$*)/dut POWER_MACRO_MW='$(POWER_MACRO_MW)' POWER_PERIOD_NS=$(POWER_PERIOD_NS) \
	POWER_WINDOW_NS="$$(sed -n 's/^POWER window_start_ns //p' $(POWER_DIR)/$*.sim.log) $$(sed -n 's/^POWER window_end_ns //p' $(POWER_DIR)/$*.sim.log)" \
	    $(PNR) flow/power_report.tcl > $(POWER_DIR)/$*.log 2>&1; status=$$?; \
	echo "$*-power: $$(( $$(date +%s) - start )) s, exit $$status, $(THREADS) threads" >> $(POWER_TIMES); \
	grep '^power:' $(POWER_DIR)/$*.log; \
	if [ $$status -ne 0 ]; then rm -f $@; tail -5 $(POWER_DIR)/$*.log; exit 1; fi

# Breakdown by unit and kind, which must add up to the session's total
$(POWER_DIR)/%.breakdown.json: $(POWER_DIR)/%.summary scripts/power_breakdown.py $(POWER_RTL_TOP)
	@start=$$(date +%s); \
	$(POWER_BREAKDOWN) --table $(POWER_DIR)/$*.tsv --label $* --json $@ \
	    --expected-mw $$(awk -F, 'FNR == 2 { print $$NF }' $<) > $(POWER_DIR)/$*.breakdown.txt 2>&1; status=$$?; \
	echo "$*-breakdown: $$(( $$(date +%s) - start )) s, exit $$status" >> $(POWER_TIMES); \
	if [ $$status -ne 0 ]; then rm -f $@; tail -3 $(POWER_DIR)/$*.breakdown.txt; exit 1; fi

# Breakdown of sign-off's own table, which must add up to its report's power
power-signoff: $(POWER_DIR)/signoff.breakdown.json

$(POWER_DIR)/signoff.breakdown.json: $(POWER_DIR)/inputs.sha $(SIGNOFF_POWER_TABLE) $(SIGNOFF_REPORT) scripts/power_breakdown.py \
                                     $(POWER_RTL_TOP)
	@mkdir -p $(POWER_DIR)
	@$(POWER_BREAKDOWN) --table $(SIGNOFF_POWER_TABLE) --label signoff --json $@ \
	    --expected-mw $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(SIGNOFF_REPORT)) \
	    > $(POWER_DIR)/signoff.breakdown.txt 2>&1 || { rm -f $@; tail -3 $(POWER_DIR)/signoff.breakdown.txt; exit 1; }
	@tail -1 $(POWER_DIR)/signoff.breakdown.txt | sed 's/^/signoff: /'

# Run record of this build's figures, or of a baseline's (POWER_BEFORE_DIR, already made) and
# this build's side by side
POWER_BEFORE_DIR ?=
POWER_RECORD ?= $(if $(POWER_BEFORE_DIR),runs/power.rst,runs/power_baseline.rst)
POWER_RECORD_VARIABLES := POWER_RECORD POWER_BUILD_NAME POWER_BEFORE_DIR POWER_BEFORE_NAME POWER_NETLIST POWER_SPEF POWER_ODB POWER_DEF \
                          POWER_DIR SIGNOFF_POWER_TABLE SIGNOFF_REPORT
power-record: $(POWER_DIR)/signoff.breakdown.json $(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/$(workload).breakdown.json)
	$(if $(POWER_BUILD_NAME),,$(error POWER_BUILD_NAME must name the build, such as "release 1.0 (commit 8150a8f)"))
	$(if $(POWER_BEFORE_DIR),$(if $(POWER_BEFORE_NAME),,$(error POWER_BEFORE_DIR needs POWER_BEFORE_NAME)))
	python3 scripts/power_record.py \
	    $(if $(POWER_BEFORE_DIR),--before $(POWER_BEFORE_DIR) --before-name '$(POWER_BEFORE_NAME)' --after $(POWER_DIR) \
	        --after-name '$(POWER_BUILD_NAME)',--before $(POWER_DIR) --before-name '$(POWER_BUILD_NAME)') \
	    --command "make power-record $(strip $(foreach name,$(POWER_RECORD_VARIABLES),$(if $($(name)),$(name)='$($(name))')))" \
	    --out $(POWER_RECORD)

# Self-test: each check must fail on a bad input
POWER_SELFTEST = $(POWER_DIR)/selftest
POWER_MAKEFILE ?= $(firstword $(MAKEFILE_LIST))
POWER_IDLE_MW = $$(awk -F, 'FNR == 2 { print $$NF }' $(POWER_DIR)/idle.summary)
POWER_WRONG_MW = $$(awk -F, 'FNR == 2 { print $$NF * 1.002 }' $(POWER_DIR)/idle.summary)

# $(call power_expect_failure,CASE,COMMAND,PATTERN IN ITS OUTPUT)
define power_expect_failure
	@if $(2) > $(POWER_SELFTEST)/$(1).out 2>&1; then \
	  echo "$(1): passed, but must fail" | tee -a $(POWER_SELFTEST)/record.txt; exit 1; fi; \
	if ! grep -q '$(3)' $(POWER_SELFTEST)/$(1).out; then \
	  echo "$(1): failed without '$(3)'" | tee -a $(POWER_SELFTEST)/record.txt; tail -3 $(POWER_SELFTEST)/$(1).out; exit 1; fi; \
	echo "$(1): failed as it must: $$(grep -m1 '$(3)' $(POWER_SELFTEST)/$(1).out)" | tee -a $(POWER_SELFTEST)/record.txt
endef

power-selftest: $(POWER_DIR)/idle.breakdown.json
	@rm -rf $(POWER_SELFTEST)
	@mkdir -p $(POWER_SELFTEST)/empty
	@head -n 100000 $(POWER_DIR)/idle.tsv | head -c -30 > $(POWER_SELFTEST)/cut_line.tsv
	@head -n 100000 $(POWER_DIR)/idle.tsv > $(POWER_SELFTEST)/cut_rows.tsv
	@{ cat $(POWER_DIR)/idle.tsv; printf 'stray_cell\tNAND2x1_ASAP7_75t_L\t1e-06\t0.0\t0.0\t1e-06\n'; } > $(POWER_SELFTEST)/unknown_row.tsv
	@grep -v ' spare_sorter_0_0 (' $(POWER_NETLIST) > $(POWER_SELFTEST)/short.v
	@awk 'head && /^\$$var/ { if (++count % 2) { keep[$$4] = 1; print } next } \
	    /\$$enddefinitions/ { head = 0 } head || /^[#$$]/ { print; next } \
	    { id = /^[bBrR]/ ? $$2 : substr($$0, 2); if (id in keep) print }' head=1 $(POWER_DIR)/idle.vcd > $(POWER_SELFTEST)/half.vcd
	$(call power_expect_failure,cut_line,$(POWER_BREAKDOWN) --table $(POWER_SELFTEST)/cut_line.tsv --expected-mw $(POWER_IDLE_MW),expected 6)
	$(call power_expect_failure,cut_rows,$(POWER_BREAKDOWN) --table $(POWER_SELFTEST)/cut_rows.tsv --expected-mw $(POWER_IDLE_MW),have no row in the table)
	$(call power_expect_failure,unknown_row,$(POWER_BREAKDOWN) --table $(POWER_SELFTEST)/unknown_row.tsv --expected-mw $(POWER_IDLE_MW),not components of the layout)
	$(call power_expect_failure,unclassified,$(subst --netlist $(POWER_NETLIST),--netlist $(POWER_SELFTEST)/short.v,$(POWER_BREAKDOWN)) \
	    --table $(POWER_DIR)/idle.tsv --expected-mw $(POWER_IDLE_MW),neither in the netlist nor)
	$(call power_expect_failure,expected_total,$(POWER_BREAKDOWN) --table $(POWER_DIR)/idle.tsv --expected-mw $(POWER_WRONG_MW),FAIL the kinds add up to)
	$(call power_expect_failure,half_dump,env VIEW_CORNER=typical POWER_NAME=idle POWER_DIR=$(POWER_SELFTEST) POWER_ODB=$(POWER_ODB) \
	    POWER_SPEF=$(POWER_SPEF) POWER_VCD=$(POWER_SELFTEST)/half.vcd POWER_SCOPE=$(POWER_TOP_idle)/dut POWER_MACRO_MW='$(POWER_MACRO_MW)' \
	    POWER_PERIOD_NS=$(POWER_PERIOD_NS) \
	    POWER_WINDOW_NS="$$(sed -n 's/^POWER window_start_ns //p' $(POWER_DIR)/idle.sim.log) $$(sed -n 's/^POWER window_end_ns //p' $(POWER_DIR)/idle.sim.log)" \
	    $(PNR) flow/power_report.tcl,power: FAIL the dump gives)
	$(call power_expect_failure,session_period,env VIEW_CORNER=typical POWER_NAME=idle POWER_DIR=$(POWER_SELFTEST) POWER_ODB=$(POWER_ODB) \
	    POWER_SPEF=$(POWER_SPEF) POWER_VCD=$(POWER_DIR)/idle.vcd POWER_SCOPE=$(POWER_TOP_idle)/dut POWER_MACRO_MW='$(POWER_MACRO_MW)' \
	    POWER_PERIOD_NS=2 POWER_WINDOW_NS="0 1" $(PNR) flow/power_report.tcl,in the constraints and)
	$(call power_expect_failure,bench,$(MAKE) --no-print-directory -f $(POWER_MAKEFILE) $(POWER_SELFTEST)/bench/rate24.vcd \
	    POWER_DIR=$(POWER_SELFTEST)/bench POWER_RATE24_ARGS=+test=nothing,the testbench did not pass)
	$(call power_expect_failure,window,$(MAKE) --no-print-directory -f $(POWER_MAKEFILE) $(POWER_SELFTEST)/window/rate24.vcd \
	    POWER_DIR=$(POWER_SELFTEST)/window POWER_RATE24_WINDOW=9,did not open and close)
	$(call power_expect_failure,bench_period,$(MAKE) --no-print-directory -f $(POWER_MAKEFILE) $(POWER_SELFTEST)/bench_period/idle.vcd \
	    POWER_DIR=$(POWER_SELFTEST)/bench_period POWER_PERIOD_ARGS=+period_ns=2,FAIL the testbench ran at)
	$(call power_expect_failure,record,python3 scripts/power_record.py --before $(POWER_SELFTEST)/empty --before-name test \
	    --command test --out $(POWER_SELFTEST)/record.rst,power_record: FAIL no)
	@echo "power-selftest: every check failed on its bad input ($(POWER_SELFTEST)/record.txt)"
