# Functional ECO on the spare cells of a signed-off layout, and its test
#
# Included after flow/backend.mk. FUNCTIONAL_ECO names the ECO description, FUNCTIONAL_ECO_SOURCE
# the folder of the signed-off final.odb, and FUNCTIONAL_ECO_BUILD the folder for the new
# final.odb, final.def, final.v, final_pg.v, final.spef and final.gds. Neither target makes the
# source's stages, so that a copied folder never runs them again.

FUNCTIONAL_ECO_SOURCE ?= $(BUILD)
FUNCTIONAL_ECO_BUILD ?= build/$(LEVEL)-functional-eco
FUNCTIONAL_ECO_TEST_BUILD ?= build/$(LEVEL)-functional-eco-test

.PHONY: functional-eco functional-eco-test

functional-eco:
	@test -n "$(FUNCTIONAL_ECO)" || { echo "functional-eco: FUNCTIONAL_ECO names no ECO description"; exit 1; }
	@case "$$(realpath -m $(FUNCTIONAL_ECO_BUILD))/" in "$$(realpath -m build/$(LEVEL))"/*) \
	    echo "functional-eco: $(FUNCTIONAL_ECO_BUILD) lies in build/$(LEVEL), which is never written"; exit 1 ;; esac
	@mkdir -p $(FUNCTIONAL_ECO_BUILD)
	@echo "== functional_eco"
	@start=$$(date +%s); BUILD_DIR=$(FUNCTIONAL_ECO_BUILD) FUNCTIONAL_ECO_SOURCE=$(FUNCTIONAL_ECO_SOURCE) \
	    FUNCTIONAL_ECO=$(FUNCTIONAL_ECO) $(PNR) flow/functional_eco.tcl > $(FUNCTIONAL_ECO_BUILD)/functional_eco.log 2>&1; \
	status=$$?; echo "functional_eco: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(FUNCTIONAL_ECO_BUILD)/times.txt; \
	grep -h "^functional_eco:" $(FUNCTIONAL_ECO_BUILD)/functional_eco.log; exit $$status
	@echo "== gds"
	@start=$$(date +%s); klayout -zz -r flow/gds.py -rd def=$(FUNCTIONAL_ECO_BUILD)/final.def -rd platform=$(PLATFORM_DIR) \
	    -rd gds=$(FUNCTIONAL_ECO_BUILD)/final.gds > $(FUNCTIONAL_ECO_BUILD)/gds.log 2>&1; \
	status=$$?; echo "gds: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(FUNCTIONAL_ECO_BUILD)/times.txt; exit $$status
	python3 scripts/functional_eco_compare.py $(FUNCTIONAL_ECO_SOURCE)/final.def $(FUNCTIONAL_ECO_BUILD)/final.def \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --gds $(FUNCTIONAL_ECO_SOURCE)/final.gds $(FUNCTIONAL_ECO_BUILD)/final.gds \
	    --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp

# A spare inverter on eg_err_corr, proved equal to the patched RTL and frozen in its base layers
# against the source; the test works on a copy in a folder of its own and refuses build/$(LEVEL).
functional-eco-test:
	PNR='$(PNR)' EQUIV='$(EQUIV)$(foreach define,$(RTL_DEFINES), --define $(define))' EQUIV_LIBS='$(EQUIV_LIBS)' \
	    sh tests/eco/functional_eco_test.sh $(FUNCTIONAL_ECO_SOURCE) $(FUNCTIONAL_ECO_TEST_BUILD) build/$(LEVEL)
