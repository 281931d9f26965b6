# Bench cases that the RTL does not meet yet, each a listed miss in signoff/pending. They run here
# rather than in the sign-off lists, because one failing run there would stop the coverage and
# mutants checks from judging the others. Every run must end in BENCH PASS for this target to
# pass; a run that ends otherwise, or not at all, is a failure.

MISSES_DIR ?= build/$(LEVEL)/misses
MISSES_RUNS ?= +test=scarce+seed=13
MISSES_CELLS ?= $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)

ifndef SIM_GATE
include tools/tools.mk
endif

.PHONY: bench-misses

bench-misses:
	@mkdir -p $(MISSES_DIR)
	@failed=0; \
	for run in $(MISSES_RUNS); do \
	    args=$$(echo $$run | sed 's/+/ +/g'); name=$$(echo $$run | tr -c 'a-z0-9\n' '_'); \
	    $(call SIM_GATE,alkaid_wfq_tb,tb,tb/wfq_tb_pkg.sv tb/alkaid_wfq_tb.sv $(RTL_FILES) \
	        sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv $(MISSES_CELLS) $$args) \
	        > $(MISSES_DIR)/$$name.log 2>&1; \
	    if grep -q '^BENCH PASS' $(MISSES_DIR)/$$name.log; then echo "bench-misses: $$args passes"; \
	    else failed=$$((failed + 1)); echo "bench-misses: $$args fails:"; \
	         grep -E '^(ERROR|FIGURE)' $(MISSES_DIR)/$$name.log | head -8; fi; \
	done; \
	echo "bench-misses: $$failed failing runs in $(MISSES_DIR)"; test $$failed -eq 0
