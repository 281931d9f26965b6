# Alkaid-WFQ back end: clock tree, routing, final database, GDS, hand-off views and sign-off
#
# Included by the Makefile, whose stamp and timed helpers it uses. Each layout stage keeps a
# stamp of its inputs and runs again only when that content changes.

export LAYOUT_HOOKS := tools/layout_hooks.tcl
BACKEND_COMMON := flow/corners.tcl flow/settings.tcl flow/levels/$(LEVEL).tcl flow/levels/$(LEVEL).mk constraints/func.sdc $(LAYOUT_HOOKS) flow/backend.mk Makefile tools/tools.mk
VIEW_CORNERS := slow typical fast
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml
SIGNOFF_ARGS ?= -j 4

.PHONY: cts groute test-groute-check route final gds views handoff signoff release

# Clock tree and timing repair
cts: $(BUILD)/cts.odb

$(BUILD)/cts.sha: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.odb flow/cts.tcl $(BACKEND_COMMON),$(PNR))
$(BUILD)/cts.odb: $(BUILD)/cts.sha
	$(call timed,cts,$(PNR) flow/cts.tcl)

# Global routing and repair on its routes
groute: $(BUILD)/groute.odb

$(BUILD)/groute.sha: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.odb flow/groute.tcl flow/route_overflow.tcl $(BACKEND_COMMON),$(PNR))
$(BUILD)/groute.odb: $(BUILD)/groute.sha
	$(call timed,groute,$(PNR) flow/groute.tcl)

# Overflow check of the global-routing stage on stub outputs and a tiny case
GROUTE_TEST_BUILD ?= build/groute-test

test-groute-check:
	PNR='$(PNR)' sh tests/groute/groute_check_test.sh $(GROUTE_TEST_BUILD)

# Fill, detailed routing and antenna check
route: $(BUILD)/route.odb

$(BUILD)/route.sha: $(BUILD)/groute.odb FORCE
	$(call stamp,$(BUILD)/groute.odb flow/route.tcl $(BACKEND_COMMON),$(PNR))
$(BUILD)/route.odb: $(BUILD)/route.sha
	$(call timed,route,$(PNR) flow/route.tcl)

# Timing ECO on the extracted wires of the routed database
include flow/eco.mk

# Final database, DEF, netlist, parasitics, abstract and picture
final: $(BUILD)/final.odb $(BUILD)/final.png

$(BUILD)/final.sha: $(BUILD)/eco.odb FORCE
	$(call stamp,$(BUILD)/eco.odb flow/final.tcl $(BACKEND_COMMON),$(PNR))
$(BUILD)/final.odb: $(BUILD)/final.sha
	$(call timed,final,$(PNR) flow/final.tcl)
$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/final.lef $(BUILD)/final.sdc: $(BUILD)/final.odb

$(BUILD)/final.png: $(BUILD)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$@ openroad -exit flow/picture.tcl > $(BUILD)/final_picture.log 2>&1

# GDS: the final DEF with the cells' layouts, streamed by KLayout with the platform's layer map
gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py
	$(call timed,gds,klayout -zz -r flow/gds.py -rd def=$(BUILD)/final.def -rd platform=$(PLATFORM_DIR) -rd gds=$@)

# Hand-off views: abstract, timing views of both modes, constraints and the netlist with supplies.
# Each timing view has a session of its own, from constraints without the drivers of the ports.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_LIBS := func_ss func_tt func_ff shift_ss shift_ff
HANDOFF_VIEWS := $(LEVEL).lef $(LEVEL)_func.sdc $(LEVEL)_shift.sdc $(foreach view,$(HANDOFF_LIBS),$(LEVEL)_$(view).lib)
HANDOFF_HEADER = python3 scripts/handoff_header.py --level $(LEVEL) --module $(TOP)
VIEW_CORNER_OF = $(patsubst ss,slow,$(patsubst tt,typical,$(patsubst ff,fast,$(1))))

# A level named otherwise than the RTL top hands its layout off as a GDS whose top cell has the
# level's name, as its abstract's FOREIGN says, and with a logic netlist and parasitics for the
# chip's timing under that name. Sign-off reads final.gds, final.v and final.spef, named as the RTL.
HANDOFF_GDS := $(if $(filter-out $(TOP),$(LEVEL)),$(HANDOFF_DIR)/$(LEVEL).gds)
HANDOFF_TIMING := $(if $(filter-out $(TOP),$(LEVEL)),$(HANDOFF_DIR)/$(LEVEL).v $(HANDOFF_DIR)/$(LEVEL).spef)

views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/$(LEVEL)_pg.v $(HANDOFF_GDS) $(HANDOFF_TIMING)

$(HANDOFF_DIR)/$(LEVEL).gds: $(BUILD)/final.odb flow/gds.py
	@mkdir -p $(HANDOFF_DIR)
	$(call timed,handoff_gds,klayout -zz -r flow/gds.py -rd def=$(BUILD)/final.def -rd platform=$(PLATFORM_DIR) -rd gds=$@ -rd top_cell=$(LEVEL))

$(BUILD)/views_%.sdc: constraints/%.sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/$(LEVEL)_%.lib: $(BUILD)/final.odb flow/views.tcl scripts/handoff_header.py $(BACKEND_COMMON) \
        $(BUILD)/views_func.sdc $(BUILD)/views_shift.sdc
	@mkdir -p $(HANDOFF_DIR)
	$(call timed,views_$*,HANDOFF_NAME=$(LEVEL) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(call VIEW_CORNER_OF,$(word 2,$(subst _, ,$*))) $(PNR) flow/views.tcl)
	$(HANDOFF_HEADER) $@.raw $@ --generator "flow/views.tcl (make views)"
	@rm -f $@.raw

$(HANDOFF_DIR)/$(LEVEL)_%.sdc: $(BUILD)/final.odb flow/handoff_sdc.tcl scripts/handoff_header.py constraints/%.sdc $(BACKEND_COMMON)
	@mkdir -p $(HANDOFF_DIR)
	$(call timed,sdc_$*,HANDOFF_NAME=$(LEVEL) VIEW_MODE=$* VIEW_CORNER=slow $(PNR) flow/handoff_sdc.tcl)
	$(HANDOFF_HEADER) $@.raw $@ --generator "flow/handoff_sdc.tcl (make views)"
	@rm -f $@.raw

$(HANDOFF_DIR)/$(LEVEL).lef: $(BUILD)/final.lef scripts/handoff_header.py
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_HEADER) $< $@ --generator "flow/final.tcl (make views)"

$(HANDOFF_DIR)/$(LEVEL)_pg.v: $(BUILD)/final_pg.v scripts/handoff_header.py
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_HEADER) $< $@ --generator "flow/final.tcl (make views)"
$(BUILD)/final_pg.v: $(BUILD)/final.odb

$(HANDOFF_DIR)/$(LEVEL).v: $(BUILD)/final.v scripts/handoff_header.py
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_HEADER) $< $@ --generator "flow/final.tcl (make views)"

$(HANDOFF_DIR)/$(LEVEL).spef: $(BUILD)/final.spef scripts/handoff_header.py
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_HEADER) $< $@ --generator "flow/final.tcl (make views)"

# The committed hand-off views are copies of the built abstract, timing views and constraints. The
# GDS, SPEF, logic netlist and netlist with supplies stay build products, listed with their sizes
# and SHA-256 sums, and so do their copies under the level's name.
handoff: views gds
	mkdir -p handoff
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) handoff/
	python3 scripts/spare_list.py --def $(BUILD)/final.def --out $(DOC_PREFIX)spares.csv
	@cd $(BUILD) && for file in final.gds final.spef final.v handoff/$(LEVEL)_pg.v $(HANDOFF_GDS:$(BUILD)/%=%) $(HANDOFF_TIMING:$(BUILD)/%=%); do \
	    printf '%s %s %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); done

# Sign-off of the final layout, then the project's own checks of the final netlist and layout and
# the ECO stage's test on a copy of the routed database; every part runs, and any failure fails
# the target
signoff: final gds views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory final-sims || status=1; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	$(MAKE) --no-print-directory leaf-count || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory eco-test || status=1; \
	echo "signoff and own checks: exit $$status"; exit $$status

# The release run: the same sign-off with the sign-off command's release bars, under which nothing
# may be open
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS="$(SIGNOFF_ARGS) --release"
