# Timing ECO after detailed routing, and its test
#
# Included after flow/backend.mk, whose stamp, timed and BACKEND_COMMON it uses. ECO_SETUP_MARGIN
# and ECO_HOLD_MARGIN (ps) override the margins in flow/corners.tcl, and ECO_REPAIR=0 leaves the
# repair out, which the test uses to see itself fail.

ECO_REPAIR ?= 1
export ECO_REPAIR ECO_SETUP_MARGIN ECO_HOLD_MARGIN

.PHONY: eco eco-test

eco: $(BUILD)/eco.odb

$(BUILD)/eco.sha: $(BUILD)/route.odb FORCE
	$(call stamp,$(BUILD)/route.odb flow/eco.tcl flow/eco.mk constraints/shift.sdc $(BACKEND_COMMON),$(PNR) $(ECO_REPAIR) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))
$(BUILD)/eco.odb: $(BUILD)/eco.sha
	$(call timed,eco,$(PNR) flow/eco.tcl)
$(BUILD)/eco.def $(BUILD)/eco_changes.txt: $(BUILD)/eco.odb

# A routed copy with its worst setup path weakened must come back to non-negative slack at both
# corners. The test works in a folder of its own and refuses build/$(LEVEL) as one.
ECO_TEST_ROUTED ?= $(BUILD)/route.odb
ECO_TEST_BUILD ?= build/$(LEVEL)-eco-test

eco-test:
	PNR='$(PNR)' sh tests/eco/eco_test.sh $(ECO_TEST_ROUTED) $(ECO_TEST_BUILD) build/$(LEVEL)
