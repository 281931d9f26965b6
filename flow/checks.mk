# Alkaid-WFQ checks of the final layout: clock tree, clock gate timing, static IR drop, outline, pins,
# layers, SLVT share and the abstract against release 1.0
#
# Included by the Makefile after tools/tools.mk. Wall times go to $(BUILD)/times.txt.

LIMITS_FILE = signoff/$(LEVEL).limits.toml
CHECK_TIMES = $(BUILD)/times.txt

.PHONY: clock-report ir-map check-final layout-checks spare-list lef-compare lef-compare-selftest gate-timing gate-timing-selftest

CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

LAYOUT_CHECKS := clock-report ir-map check-final readback $(if $(filter-out $(TOP),$(LEVEL)),readback-netlist) spare-list \
    lef-compare gate-timing

layout-checks:
	@status=0; \
	for check in $(LAYOUT_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check || status=1; \
	done; \
	exit $$status

# Clock insertion delay and skew, a session for each corner and mode
CLOCK_SKEW_LIMIT_PS ?= 100
CLOCK_DIR = $(BUILD)/clock_report
CLOCK_CORNERS := slow typical fast
CLOCK_MODES := func shift
CLOCK_SESSIONS := $(words $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_MODES)))
CLOCK_COLUMNS := corner,mode,clock,registers,register_min_ps,register_max_ps,register_mean_ps,register_skew_ps,macro_pins,macro_min_ps,macro_max_ps,macro_mean_ps,macro_skew_ps,macro_offset_min_ps,macro_offset_max_ps,unclocked,skew_limit_ps,result

clock-report: $(BUILD)/final.odb $(BUILD)/final.spef
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/*.csv
	@start=$$(date +%s); status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    for mode in $(CLOCK_MODES); do \
	        VIEW_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
	            $(PNR) flow/clock_report.tcl > $(CLOCK_DIR)/$${corner}_$$mode.log 2>&1 || status=1; \
	    done; \
	done; \
	{ echo '$(CLOCK_COLUMNS)'; for process in SS TT FF; do for mode in $(CLOCK_MODES); do \
	    cat $(CLOCK_DIR)/$${process}_$$mode.csv 2>/dev/null; done; done; } > $(CLOCK_DIR)/clock_report.csv; \
	column -t -s, $(CLOCK_DIR)/clock_report.csv > $(CLOCK_DIR)/clock_report.txt; \
	sessions=$$(for process in SS TT FF; do for mode in $(CLOCK_MODES); do printf '%s_%s ' $$process $$mode; done; done); \
	{ printf 'pin,gate'; printf ',%s_ps' $$sessions; echo; \
	    for session in $$sessions; do cat $(CLOCK_DIR)/macro_pins_$$session.csv 2>/dev/null; done | \
	    awk -F, -v sessions="$$sessions" 'BEGIN { count = split(sessions, order, " ") } \
	        { gate[$$3] = $$4; arrival[$$3, $$1 "_" $$2] = $$5 } \
	        END { for (pin in gate) { line = pin "," gate[pin]; \
	            for (i = 1; i <= count; i++) line = line "," (((pin, order[i]) in arrival) ? arrival[pin, order[i]] : "-"); \
	            print line } }' | sort; } > $(CLOCK_DIR)/macro_pins.csv; \
	column -t -s, $(CLOCK_DIR)/macro_pins.csv > $(CLOCK_DIR)/macro_pins.txt; \
	rows=$$(($$(wc -l < $(CLOCK_DIR)/clock_report.csv) - 1)); \
	if [ $$rows -ne $(CLOCK_SESSIONS) ]; then status=1; fi; \
	echo "clock-report: $$(( $$(date +%s) - start )) s, exit $$status" >> $(CHECK_TIMES); \
	awk -F, -v status=$$status -v rows=$$rows -v table=$(CLOCK_DIR)/clock_report.txt 'NR > 1 { \
	        if ($$8 >= register) { register = $$8; register_at = $$1 " " $$2 } \
	        if ($$13 >= macro) { macro = $$13; macro_at = $$1 " " $$2 } \
	        if ($$16 > unclocked) unclocked = $$16; limit = $$17 } \
	    END { printf "clock-report: %s, %d of $(CLOCK_SESSIONS) corner and mode sessions, register skew at most %.1f ps (%s), macro skew at most %.1f ps (%s), %d unclocked pins in a session, limit %s ps (%s)\n", \
	        status ? "FAIL" : "pass", rows, register, register_at, macro, macro_at, unclocked, limit, table }' $(CLOCK_DIR)/clock_report.csv; \
	awk -F, 'NR > 1 { pins++; if ($$2 == "?") untraced++; else if ($$2 != "-") gated++ } \
	    END { printf "clock-report: %d macro clock pins, %d of them behind clock gates, %d not traced to the clock ($(CLOCK_DIR)/macro_pins.txt)\n", \
	        pins, gated, untraced }' $(CLOCK_DIR)/macro_pins.csv; \
	grep -h 'FAIL macro clock pin' $(CLOCK_DIR)/*.log | head -5; \
	exit $$status

# Outline and pins of the built abstract against the level's released abstract (LEF_COMPARE_REFERENCE,
# from the level's settings), so that any change of the interface fails here. The built cell has the
# level's name, which may differ from the reference's (alkaid_wfq_1g2 against release 1.3's list).
LEF_COMPARE_LEF ?= $(BUILD)/handoff/$(LEVEL).lef
LEF_COMPARE_REPORT ?= $(BUILD)/lef_compare.txt
LEF_COMPARE_SELFTEST = $(BUILD)/lef_compare_selftest

lef-compare: $(LEF_COMPARE_LEF) $(LEF_COMPARE_REFERENCE)
	@mkdir -p $(dir $(LEF_COMPARE_REPORT))
	@start=$$(date +%s); \
	python3 scripts/lef_pins.py compare $(LEF_COMPARE_LEF) --reference $(LEF_COMPARE_REFERENCE) --cell $(LEVEL) > $(LEF_COMPARE_REPORT) 2>&1; status=$$?; \
	echo "lef-compare: $$(( $$(date +%s) - start )) s, exit $$status" >> $(CHECK_TIMES); \
	grep '^FAIL' $(LEF_COMPARE_REPORT) | head -10; \
	tail -n 1 $(LEF_COMPARE_REPORT); \
	exit $$status

# The comparison on abstracts with a wider outline, a moved pin and a missing pin
lef-compare-selftest: $(LEF_COMPARE_LEF) $(LEF_COMPARE_REFERENCE)
	@rm -rf $(LEF_COMPARE_SELFTEST)
	@mkdir -p $(LEF_COMPARE_SELFTEST)
	@status=0; \
	expect_failure() { \
	    name=$$1; reason=$$2; shift 2; \
	    python3 scripts/lef_pins.py spoil $(LEF_COMPARE_LEF) $(LEF_COMPARE_SELFTEST)/$$name.lef "$$@" || status=1; \
	    $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) lef-compare LEF_COMPARE_LEF=$(LEF_COMPARE_SELFTEST)/$$name.lef \
	        LEF_COMPARE_REPORT=$(LEF_COMPARE_SELFTEST)/$$name.txt > $(LEF_COMPARE_SELFTEST)/$$name.log 2>&1; result=$$?; \
	    if [ $$result -ne 0 ] && grep -qF -- "$$reason" $(LEF_COMPARE_SELFTEST)/$$name.txt; then \
	        echo "lef-compare-selftest $$name: fails as it must ($$reason)"; \
	    else \
	        echo "lef-compare-selftest $$name: FAIL, exit $$result without '$$reason' ($(LEF_COMPARE_SELFTEST)/$$name.txt)"; status=1; \
	    fi; \
	}; \
	expect_failure size "FAIL size " --size; \
	expect_failure moved "FAIL pin clk lacks the shape" --move-pin clk; \
	expect_failure missing "FAIL missing pin eg_valid" --drop-pin eg_valid; \
	echo "lef-compare-selftest: $$( [ $$status -eq 0 ] && echo pass || echo FAIL )"; \
	exit $$status

# Setup and hold at the enable (ENA) and test (SE) pins of every clock gate, a session for each
# corner and mode, with the gates before macro clock pins listed on their own
GATE_TIMING_DIR ?= $(BUILD)/gate_timing
GATE_TIMING_DB ?= $(BUILD)/final.odb
GATE_TIMING_SPEF ?= $(BUILD)/final.spef
GATE_TIMING_SDC_DIR ?= constraints
GATE_TIMING_CORNERS ?= slow typical fast
GATE_TIMING_MODES ?= func shift
GATE_TIMING_PROCESSES = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(GATE_TIMING_CORNERS))))
GATE_TIMING_SELFTEST = $(BUILD)/gate_timing_selftest

gate-timing: $(GATE_TIMING_DB) $(GATE_TIMING_SPEF)
	@mkdir -p $(GATE_TIMING_DIR)
	@rm -f $(GATE_TIMING_DIR)/*.csv $(GATE_TIMING_DIR)/*.part $(GATE_TIMING_DIR)/gate_timing.txt
	@start=$$(date +%s); status=0; \
	for corner in $(GATE_TIMING_CORNERS); do \
	    for mode in $(GATE_TIMING_MODES); do \
	        VIEW_CORNER=$$corner GATE_MODE=$$mode GATE_TIMING_DIR=$(GATE_TIMING_DIR) GATE_TIMING_DB=$(GATE_TIMING_DB) \
	        GATE_TIMING_SPEF=$(GATE_TIMING_SPEF) GATE_TIMING_SDC_DIR=$(GATE_TIMING_SDC_DIR) \
	            $(PNR) flow/gate_timing.tcl > $(GATE_TIMING_DIR)/$${corner}_$$mode.log 2>&1 || status=1; \
	    done; \
	done; \
	python3 scripts/gate_timing_table.py --dir $(GATE_TIMING_DIR) --corners $(GATE_TIMING_PROCESSES) \
	    --modes $(GATE_TIMING_MODES) --csv $(GATE_TIMING_DIR)/gate_timing.csv --table $(GATE_TIMING_DIR)/gate_timing.txt || status=1; \
	echo "gate-timing: $$(( $$(date +%s) - start )) s, exit $$status" >> $(CHECK_TIMES); \
	exit $$status

# The check at the slow corner in functional mode, once with a 600 ps clock and 300 ps of hold
# uncertainty, and once on a database cut short. The inner make gets -o for the layout, which
# make does not hand down, so that it never builds the layout again.
gate-timing-selftest: $(GATE_TIMING_DB) $(GATE_TIMING_SPEF)
	@rm -rf $(GATE_TIMING_SELFTEST)
	@mkdir -p $(GATE_TIMING_SELFTEST)/tight/constraints $(GATE_TIMING_SELFTEST)/cut
	@sed -e 's/-period $$clk_period /-period 600 /' -e 's/-hold 8 /-hold 300 /' constraints/func.sdc > $(GATE_TIMING_SELFTEST)/tight/constraints/func.sdc
	@head -c 1000000 $(GATE_TIMING_DB) > $(GATE_TIMING_SELFTEST)/cut/final.odb
	@status=0; \
	expect_failure() { \
	    name=$$1; shift; \
	    $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) -o $(GATE_TIMING_DB) -o $(GATE_TIMING_SPEF) gate-timing \
	        GATE_TIMING_DIR=$(GATE_TIMING_SELFTEST)/$$name GATE_TIMING_CORNERS=slow GATE_TIMING_MODES=func "$$1" \
	        > $(GATE_TIMING_SELFTEST)/$$name/make.log 2>&1; result=$$?; \
	    shift; \
	    for reason in "$$@"; do \
	        if [ $$result -ne 0 ] && grep -qF -- "$$reason" $(GATE_TIMING_SELFTEST)/$$name/make.log; then \
	            echo "gate-timing-selftest $$name: fails as it must ($$reason)"; \
	        else \
	            echo "gate-timing-selftest $$name: FAIL, exit $$result without '$$reason' ($(GATE_TIMING_SELFTEST)/$$name)"; status=1; \
	        fi; \
	    done; \
	}; \
	expect_failure tight GATE_TIMING_SDC_DIR=$(GATE_TIMING_SELFTEST)/tight/constraints "ENA setup slack -" "ENA hold slack -"; \
	expect_failure cut GATE_TIMING_DB=$(GATE_TIMING_SELFTEST)/cut/final.odb "the session did not finish"; \
	echo "gate-timing-selftest: $$( [ $$status -eq 0 ] && echo pass || echo FAIL )"; \
	exit $$status

# Static IR drop at 1.25 times the power of the peak workload
IR_DIR = $(BUILD)/ir_map
IR_SCALE ?= 1.25
IR_LIMIT_PCT ?= $(shell python3 -c 'import tomllib; print(round(tomllib.load(open("$(LIMITS_FILE)", "rb"))["limits"]["ir_drop_pct"] * $(IR_SCALE), 3))')
IR_MACRO_MW = $(shell python3 -c 'import tomllib; print(" ".join(f"{name} {mw}" for name, mw in tomllib.load(open("$(LIMITS_FILE)", "rb"))["power"]["macro_mw"].items()))')
IR_RAILS := VDD VSS

# The peak workload of the main bench, run on the final netlist
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_INCLUDES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["inc"]))')
WORKLOAD_ARGS = $(shell python3 -c 'import json; print(next(a for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"] if "+test=workload" in a))')
MACRO_MODELS := sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

# The platform's cell models are RVT only. The netlist also uses LVT and SLVT cells, whose
# functions are the same, so the models are copied once for each suffix. The primitives keep their
# names, and their guards let only the first copy define them.
$(IR_DIR)/cells.v: $(CELL_MODELS)
	@mkdir -p $(IR_DIR)
	@for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODELS); done > $@

# Every net of the design under the bench, dumped over the whole run
$(IR_DIR)/dump.sv:
	@mkdir -p $(IR_DIR)
	@printf '%s\n' 'module workload_dump;' '  initial begin' '    $$dumpfile("$(IR_DIR)/workload.vcd");' \
	    '    $$dumpvars(0, $(BENCH_TOP).dut);' '  end' 'endmodule' '' 'bind $(BENCH_TOP) workload_dump dump ();' > $@

# The bench runs at the level's period, as sign-off runs it.
$(IR_DIR)/workload.vcd: $(BUILD)/final.v $(IR_DIR)/cells.v $(IR_DIR)/dump.sv $(MACRO_MODELS) $(BENCH_FILES) $(DESIGN_JSON)
	$(if $(value SIM_GATE),,$(error SIM_GATE, the gate simulation of tools/tools.mk, is not defined))
	@start=$$(date +%s); \
	$(call SIM_GATE,$(BENCH_TOP),$(BENCH_INCLUDES),$(BENCH_FILES) $(MACRO_MODELS) $(BUILD)/final.v $(IR_DIR)/cells.v \
	    $(IR_DIR)/dump.sv $(WORKLOAD_ARGS) $(POWER_PERIOD_ARGS)) > $(IR_DIR)/workload.log 2>&1; status=$$?; \
	grep -q '^BENCH PASS' $(IR_DIR)/workload.log || status=1; \
	echo "workload-vcd: $$(( $$(date +%s) - start )) s, exit $$status" >> $(CHECK_TIMES); \
	if [ $$status -ne 0 ]; then rm -f $@; tail -20 $(IR_DIR)/workload.log; exit 1; fi

ir-map: $(IR_DIR)/workload.vcd $(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/bumps.toml
	@rm -f $(IR_DIR)/ir_map.csv $(IR_DIR)/*.voltage.csv $(IR_DIR)/*.png
	@start=$$(date +%s); \
	VIEW_CORNER=typical IR_SCALE=$(IR_SCALE) IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_MACRO_MW='$(IR_MACRO_MW)' \
	IR_VCD=$(IR_DIR)/workload.vcd IR_VCD_SCOPE=$(BENCH_TOP)/dut \
	IR_WINDOW_NS="$$(sed -n 's/^FIGURE steady_start_ns //p' $(IR_DIR)/workload.log) $$(sed -n 's/^FIGURE steady_end_ns //p' $(IR_DIR)/workload.log)" \
	    $(PNR) flow/ir_map.tcl > $(IR_DIR)/ir_map.log 2>&1; status=$$?; \
	supply=$$(awk -F', ' 'NR == 1 { print $$4 }' $(IR_DIR)/VDD.sources 2>/dev/null); \
	for rail in $(IR_RAILS); do \
	    volts=$$(awk -F', ' 'NR == 1 { print $$4 }' $(IR_DIR)/$$rail.sources 2>/dev/null); \
	    python3 scripts/ir_map_picture.py --voltage $(IR_DIR)/$$rail.voltage.csv --outline $(IR_DIR)/outline.csv \
	        --rail $$rail --volts $$volts --supply $$supply --png $(IR_DIR)/$$rail.png >> $(IR_DIR)/ir_map.log 2>&1 || status=1; \
	done; \
	[ -s $(IR_DIR)/ir_map.csv ] && column -t -s, $(IR_DIR)/ir_map.csv > $(IR_DIR)/ir_map.txt || status=1; \
	echo "ir-map: $$(( $$(date +%s) - start )) s, exit $$status" >> $(CHECK_TIMES); \
	summary=$$(awk -F, 'NR > 1 { printf "%s%s %.2f mV %.3f%% at %s %s um (%s)", (NR > 2 ? ", " : ""), $$1, $$3, $$4, $$5, $$6, $$7; power = $$2 } \
	    END { printf ", at %s mW", power }' $(IR_DIR)/ir_map.csv 2>/dev/null); \
	echo "ir-map: $$( [ $$status -eq 0 ] && echo pass || echo FAIL ), $$summary, limit $(IR_LIMIT_PCT)% at $(IR_SCALE) x peak ($(IR_DIR)/ir_map.txt)"; \
	exit $$status

# Outline, utilization, pins, scan, layers and SLVT share of the final DEF
check-final: $(BUILD)/final.odb $(BUILD)/final.def
	@start=$$(date +%s); \
	python3 scripts/check_floorplan.py --final --def $(BUILD)/final.def --settings flow/settings.tcl --settings flow/levels/$(LEVEL).tcl \
	    --limits $(LIMITS_FILE) > $(BUILD)/check_final.log 2>&1; status=$$?; \
	echo "check-final: $$(( $$(date +%s) - start )) s, exit $$status" >> $(CHECK_TIMES); \
	faults=$$(grep -c '^FAIL ' $(BUILD)/check_final.log); \
	echo "check-final: $$( [ $$status -eq 0 ] && echo pass || echo FAIL ), $$faults faults, $$(sed -n 's/.*utilization \([0-9.]*%\) (.*/utilization \1/p' $(BUILD)/check_final.log), $$(sed -n 's/^final: \(.*SLVT.*\)/\1/p' $(BUILD)/check_final.log) ($(BUILD)/check_final.log)"; \
	exit $$status

# Read-back of the committed hand-off views in a top level
include flow/readback.mk

# The committed list of spare cells against the final layout; make handoff writes it again
spare-list: $(BUILD)/final.def
	@python3 scripts/spare_list.py --def $(BUILD)/final.def --out $(BUILD)/spares.csv
	@if cmp -s $(BUILD)/spares.csv $(DOC_PREFIX)spares.csv; then echo "spare-list: pass, $(DOC_PREFIX)spares.csv lists the spares of $(BUILD)/final.def"; \
	else echo "spare-list: FAIL, $(DOC_PREFIX)spares.csv differs from the spares of $(BUILD)/final.def"; exit 1; fi

# Own power figures of the final layout and their breakdown
include flow/power.mk

# Setup slack by group of endpoints and SLVT share by unit of one stage's database at the slow
# corner, at the level's period: GROUP_STAGE=final reads the final SPEF, an earlier stage the
# global-routing estimate. GROUP_DB and GROUP_PARASITICS may name another level's layout.
GROUP_STAGE ?= final
GROUP_DB ?= $(BUILD)/$(GROUP_STAGE).odb
GROUP_PARASITICS ?= $(if $(filter final,$(GROUP_STAGE)),$(BUILD)/final.spef,$(if $(filter place cts,$(GROUP_STAGE)),placement,global_routing))
GROUP_OUT ?= $(BUILD)/group_slack_$(GROUP_STAGE).txt

.PHONY: group-slack
group-slack:
	@test -f $(GROUP_DB) || { echo "group-slack: no $(GROUP_DB)"; exit 1; }
	@start=$$(date +%s); VIEW_CORNER=slow GROUP_DB=$(GROUP_DB) GROUP_PARASITICS=$(GROUP_PARASITICS) GROUP_OUT=$(GROUP_OUT) \
	    $(PNR) flow/group_slack.tcl > $(GROUP_OUT).log 2>&1; status=$$?; \
	echo "group-slack: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(CHECK_TIMES); \
	if [ $$status -ne 0 ]; then tail -5 $(GROUP_OUT).log; exit 1; fi
	@cat $(GROUP_OUT)
