# Murphi models of the arbiter's messages and of its grant pipeline

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_NAMES := messages pipeline
MODEL_TIMEOUT ?= 300

RUMUR ?= rumur
MODEL_CC ?= gcc

# Deadlock is checked by the models' own properties, and a drained model has
# no enabled rule, which the stock check would report.
RUMUR_FLAGS := --threads 2 --deadlock-detection off --pack-state off
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model
.PRECIOUS: $(MODEL_OUT)/%.c $(MODEL_OUT)/%.verifier

model: $(MODEL_NAMES:%=$(MODEL_OUT)/%.log)

$(MODEL_OUT):
	mkdir -p $@

$(MODEL_OUT)/%.c: $(MODEL_SRC)/%.m | $(MODEL_OUT)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error, and timeout fails a run that does
# not finish. A failed run keeps its trace in the .out file.
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.out || { tail -n 40 $(MODEL_OUT)/$*.out; exit 1; }
	grep -q "No error found" $(MODEL_OUT)/$*.out
	grep -v "^[[:space:]]*thread [0-9]*:" $(MODEL_OUT)/$*.out > $@
	@echo "$*: $$(grep -A2 'State Space Explored' $@ | tail -n 1)"
