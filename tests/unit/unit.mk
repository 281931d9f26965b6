# Unit benches at each function count, outside CI. A run passes only when the simulator exits
# with 0, the log holds the bench's pass line (BENCH PASS, or NAME_tb: PASS for the ECC and edge
# benches) and no line reports a failure. The sorter bench ends with 0 after BENCH FAIL, so the
# exit status alone would pass it, and a run that stops early prints no pass line at all.

UNIT_DIR ?= build/$(LEVEL)/unit
UNIT_COUNTS ?= 96 128
UNIT_THREADS ?= 1
UNIT_CELLS ?= $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)

# BENCH+PLUSARGS, BENCH naming tests/unit/BENCH_tb.sv
UNIT_RUNS ?= \
    sorter+test=random+seed=1 sorter+test=random+seed=2 sorter+test=random+seed=3 \
    sorter+test=random+seed=4 sorter+test=scarce+seed=1 sorter+test=scarce+seed=2 \
    sorter+test=stale+seed=1 sorter+test=stale+seed=2 \
    sorter+test=rate+set=first+nb=24 sorter+test=rate+set=random+nb=24+seed=3 \
    sorter+test=rate+set=grouped+nb=24 sorter+test=rate+set=grouped+nb=32 sorter+test=rate+set=all \
    sorter+test=rate+set=rate24+nb=24 sorter+test=rate+set=heavy4+nb=24 sorter+test=rate+set=group4 \
    sorter+test=rate+set=scarceph+nb=24 \
    sorter+test=large+seed=1 sorter+test=large+seed=2+dlimit=48+rgap=2 \
    sorter+test=large+seed=3+dlimit=64+rgap=4 sorter+test=large+seed=4+dlimit=32+rgap=8 \
    sorter+test=large+seed=5+dlimit=128+rgap=1 sorter+test=large+seed=6+dlimit=32+rgap=1 \
    store+seed=1 store+seed=2 store+seed=3 store+seed=4 \
    tags+seed=1 tags+seed=2 \
    edge \
    ecc

ifndef SIM_GATE
include tools/tools.mk
endif

UNIT_COUNT_TARGETS := $(addprefix unit-benches-,$(UNIT_COUNTS))

.PHONY: unit-benches $(UNIT_COUNT_TARGETS)

unit-benches: $(UNIT_COUNT_TARGETS)
	@echo "unit-benches: every run passes at $(UNIT_COUNTS) functions"

$(UNIT_DIR)/ecc_vectors.hex: model/ecc.py
	@mkdir -p $(dir $@)
	python3 model/ecc.py --vectors $@

# the level's define gives way to the count of the target
$(UNIT_COUNT_TARGETS): RTL_DEFINES = WFQ_NUM_FUNCS=$*
$(UNIT_COUNT_TARGETS): SIM_THREADS = $(UNIT_THREADS)

$(UNIT_COUNT_TARGETS): unit-benches-%: $(UNIT_DIR)/ecc_vectors.hex
	@mkdir -p $(UNIT_DIR)/$*
	@failed=0; \
	for run in $(UNIT_RUNS); do \
	    bench=$${run%%+*}; args=$$(echo "$${run#$$bench}" | sed 's/+/ +/g'); \
	    if [ $$bench = ecc ]; then args="$$args +vectors=$(UNIT_DIR)/ecc_vectors.hex"; fi; \
	    log=$(UNIT_DIR)/$*/$$(echo $$run | tr -c 'a-z0-9\n' '_').log; \
	    $(call SIM_GATE,$${bench}_tb,,$(RTL_FILES) sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv \
	        $(UNIT_CELLS) tests/unit/$${bench}_tb.sv $$args) > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -Eq "^(BENCH PASS|$${bench}_tb: PASS)$$" $$log && ! grep -q 'FAIL' $$log; then \
	        echo "unit-benches $*: $$bench$$args passes"; \
	    else failed=$$((failed + 1)); echo "unit-benches $*: $$bench$$args fails (exit $$status):"; \
	         { grep -E 'ERROR|FAIL' $$log || tail -3 $$log; } | head -6; fi; \
	done; \
	echo "unit-benches $*: $$failed failing runs in $(UNIT_DIR)/$*"; test $$failed -eq 0
