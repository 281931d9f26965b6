# Alkaid-WFQ checks of the final layout: clock tree, static IR drop, outline, pins, layers and SLVT share
#
# Included by the Makefile after tools/tools.mk. Wall times go to $(BUILD)/times.txt.

LIMITS_FILE = signoff/$(TOP).limits.toml
CHECK_TIMES = $(BUILD)/times.txt

.PHONY: clock-report ir-map check-final layout-checks spare-list

CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

layout-checks:
	@status=0; \
	for check in clock-report ir-map check-final readback spare-list; do \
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
	rows=$$(($$(wc -l < $(CLOCK_DIR)/clock_report.csv) - 1)); \
	if [ $$rows -ne $(CLOCK_SESSIONS) ]; then status=1; fi; \
	echo "clock-report: $$(( $$(date +%s) - start )) s, exit $$status" >> $(CHECK_TIMES); \
	awk -F, -v status=$$status -v rows=$$rows -v table=$(CLOCK_DIR)/clock_report.txt 'NR > 1 { \
	        if ($$8 >= register) { register = $$8; register_at = $$1 " " $$2 } \
	        if ($$13 >= macro) { macro = $$13; macro_at = $$1 " " $$2 } \
	        if ($$16 > unclocked) unclocked = $$16; limit = $$17 } \
	    END { printf "clock-report: %s, %d of $(CLOCK_SESSIONS) corner and mode sessions, register skew at most %.1f ps (%s), macro skew at most %.1f ps (%s), %d unclocked pins in a session, limit %s ps (%s)\n", \
	        status ? "FAIL" : "pass", rows, register, register_at, macro, macro_at, unclocked, limit, table }' $(CLOCK_DIR)/clock_report.csv; \
	exit $$status

# Static IR drop at 1.25 times the power of the peak workload
IR_DIR = $(BUILD)/ir_map
IR_SCALE ?= 1.25
IR_LIMIT_PCT ?= $(shell python3 -c 'import tomllib; print(round(tomllib.load(open("$(LIMITS_FILE)", "rb"))["limits"]["ir_drop_pct"] * $(IR_SCALE), 3))')
IR_MACRO_MW = $(shell python3 -c 'import tomllib; print(" ".join(f"{name} {mw}" for name, mw in tomllib.load(open("$(LIMITS_FILE)", "rb"))["power"]["macro_mw"].items()))')
IR_RAILS := VDD VSS

# The peak workload of the main bench, run on the final netlist
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_INCLUDES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["inc"]))')
WORKLOAD_ARGS = $(shell python3 -c 'import json; print(next(a for a in json.load(open("design.json"))["bench"]["plusargs"] if "+test=workload" in a))')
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

$(IR_DIR)/workload.vcd: $(BUILD)/final.v $(IR_DIR)/cells.v $(IR_DIR)/dump.sv $(MACRO_MODELS) $(BENCH_FILES)
	$(if $(value SIM_GATE),,$(error SIM_GATE, the gate simulation of tools/tools.mk, is not defined))
	@start=$$(date +%s); \
	$(call SIM_GATE,$(BENCH_TOP),$(BENCH_INCLUDES),$(BENCH_FILES) $(MACRO_MODELS) $(BUILD)/final.v $(IR_DIR)/cells.v \
	    $(IR_DIR)/dump.sv $(WORKLOAD_ARGS)) > $(IR_DIR)/workload.log 2>&1; status=$$?; \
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
	python3 scripts/check_floorplan.py --final --def $(BUILD)/final.def --settings flow/settings.tcl \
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
	@if cmp -s $(BUILD)/spares.csv doc/spares.csv; then echo "spare-list: pass, doc/spares.csv lists the spares of $(BUILD)/final.def"; \
	else echo "spare-list: FAIL, doc/spares.csv differs from the spares of $(BUILD)/final.def"; exit 1; fi
