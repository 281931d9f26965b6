# Alkaid-WFQ build: synthesis, floorplan and placement, checks
#
# Each stage keeps a SHA-256 stamp of its inputs and runs again only when that content changes.
# build/ is a link to the build cache outside the checkout, so every path here stays relative.

# Levels: alkaid_wfq (96 functions), alkaid_wfq128 (128) and alkaid_wfq_1g2 (alkaid_wfq at 1.2 GHz),
# the same RTL top built from the level's design description, with the level's settings, pin file,
# build folder and hand-off names.
LEVELS := alkaid_wfq alkaid_wfq128 alkaid_wfq_1g2
LEVEL ?= alkaid_wfq
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL=$(LEVEL) is none of $(LEVELS))
endif
include flow/levels/$(LEVEL).mk
PIN_FILE := $(shell sed -n 's/^set pin_file //p' flow/levels/$(LEVEL).tcl)

TOP := alkaid_wfq
BUILD ?= build/$(LEVEL)
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
# NAME=VALUE for each define of the design description, for synthesis, simulation and equivalence
RTL_DEFINES ?= $(shell python3 -c 'import json; print(" ".join(f"{k}={v}" for k, v in json.load(open("$(DESIGN_JSON)")).get("defines", {}).items()))')

export BUILD_DIR := $(BUILD)
export PLATFORM_DIR THREADS LEVEL

include tools/tools.mk

STAGE_COMMON := flow/setup.tcl flow/settings.tcl flow/levels/$(LEVEL).tcl
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group))) \
              $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_64x64.lib
EQUIV_DIR = $(BUILD)/equiv
NETLIST ?= place

.PHONY: all synth frozen-synth floorplan place picture equiv early leaf-count check-floorplan ci-flow test-floorplan-check clean-layout FORCE
all: place

# $(call stamp,FILES,WORDS): the target holds the SHA-256 of the files and words, and its date
# moves only when that changes.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# $(call timed,NAME,COMMAND): runs a stage with its log, and notes its wall time
define timed
	@echo "== $(1)"
	@start=$$(date +%s); $(2) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(BUILD)/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(BUILD)/$(1).log; exit $$status; fi
endef

# Synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) constraints/func.sdc tools/synth.tcl,$(RTL_FILES) $(RTL_DEFINES) $(SYNTH))

$(BUILD)/synth.v: $(BUILD)/synth.sha
	@mkdir -p $(BUILD)/stages
	@printf '%s\n' $(RTL_FILES) > $(BUILD)/rtl_files.txt
	$(call timed,synth,$(SYNTH) $(TOP) $(BUILD)/rtl_files.txt constraints/func.sdc $(BUILD) $(RTL_DEFINES))

# A level that places another level's frozen netlist names its SHA-256 (FROZEN_SYNTH_SHA256), and
# the layout starts only from that netlist.
frozen-synth: $(BUILD)/synth.v
ifdef FROZEN_SYNTH_SHA256
	@sum=$$(sha256sum $< | cut -d' ' -f1); \
	if [ "$$sum" = "$(FROZEN_SYNTH_SHA256)" ]; then echo "frozen-synth: PASS $< is the frozen netlist ($$sum)"; \
	else echo "frozen-synth: FAIL $< has SHA-256 $$sum, not the frozen netlist's $(FROZEN_SYNTH_SHA256)"; exit 1; fi
else
	@echo "frozen-synth: $(LEVEL) synthesizes its own netlist"
endif

# Floorplan, macros, pins, power grid and scan flip-flops
floorplan: $(BUILD)/scan.odb

$(BUILD)/floorplan.sha: $(BUILD)/synth.v FORCE
	@$(MAKE) --no-print-directory frozen-synth
	$(call stamp,$(BUILD)/synth.v flow/floorplan.tcl $(STAGE_COMMON),$(PNR))
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sha
	$(call timed,floorplan,$(PNR) flow/floorplan.tcl)

$(BUILD)/macros.sha: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb flow/macros.tcl $(STAGE_COMMON),$(PNR))
$(BUILD)/macros.odb: $(BUILD)/macros.sha
	$(call timed,macros,$(PNR) flow/macros.tcl)

$(BUILD)/pins.sha: $(BUILD)/macros.odb FORCE
	$(call stamp,$(BUILD)/macros.odb flow/pins.tcl $(PIN_FILE) $(STAGE_COMMON),$(PNR))
$(BUILD)/pins.odb: $(BUILD)/pins.sha
	$(call timed,pins,$(PNR) flow/pins.tcl)

$(BUILD)/pdn.sha: $(BUILD)/pins.odb FORCE
	$(call stamp,$(BUILD)/pins.odb flow/pdn.tcl $(STAGE_COMMON),$(PNR))
$(BUILD)/pdn.odb: $(BUILD)/pdn.sha
	$(call timed,pdn,$(PNR) flow/pdn.tcl)

$(BUILD)/scan.sha: $(BUILD)/pdn.odb FORCE
	$(call stamp,$(BUILD)/pdn.odb flow/scan_swap.tcl $(STAGE_COMMON),$(PNR))
$(BUILD)/scan.odb: $(BUILD)/scan.sha
	$(call timed,scan_swap,$(PNR) flow/scan_swap.tcl)

# Placement with scan stitching and timing repair
place: $(BUILD)/place.odb

$(BUILD)/place.sha: $(BUILD)/scan.odb FORCE
	$(call stamp,$(BUILD)/scan.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl constraints/func.sdc $(STAGE_COMMON),$(PNR))
$(BUILD)/place.odb: $(BUILD)/place.sha
	$(call timed,place,$(PNR) flow/place.tcl)
$(BUILD)/place.v $(BUILD)/place.def: $(BUILD)/place.odb

# Layout picture
picture: $(BUILD)/place.png

$(BUILD)/place.png: $(BUILD)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=$@ openroad -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

# A netlist (placed by default, NETLIST=synth for synthesis) against the RTL, with scan held
# off and the scan outputs removed
equiv: $(BUILD)/$(NETLIST).v
	@start=$$(date +%s); $(EQUIV) --top $(TOP) --netlist $(BUILD)/$(NETLIST).v --work $(EQUIV_DIR) \
	    --stages $(BUILD)/stages --threads $(THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(addprefix --define ,$(RTL_DEFINES)) $(RTL_FILES); status=$$?; \
	echo "equiv $(NETLIST): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(BUILD)/times.txt; exit $$status

# Sign-off's early check of constraints and taps on the placed design
early: $(BUILD)/place.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/place.def --out build/signoff/$(LEVEL)-early

# The synthesized netlist holds one sorter leaf for each of the level's functions
LEVEL_FUNCTIONS := $(or $(patsubst WFQ_NUM_FUNCS=%,%,$(filter WFQ_NUM_FUNCS=%,$(RTL_DEFINES))),96)

leaf-count: $(BUILD)/synth.v
	python3 scripts/leaf_count.py $(BUILD)/synth.v --functions $(LEVEL_FUNCTIONS)

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place.def --settings flow/settings.tcl \
	    --settings flow/levels/$(LEVEL).tcl --floorplan-def $(BUILD)/scan.def --limits signoff/$(LEVEL).limits.toml

test-floorplan-check:
	python3 -m pytest -q tests/test_check_floorplan.py

# CI: synthesis through placement, failing on what the tools' reports show
ci-flow: $(BUILD)/place.odb
	$(FLOW_CHECKS) $(BUILD)

clean-layout:
	rm -f $(BUILD)/*.sha $(BUILD)/*.odb $(BUILD)/*.def

FORCE:

# Landing checks, the README's test command: own tests, the sign-off command's function
# checks with coverage and mutants, the flow through placement with its report checks, equivalence of the placed
# netlist, the floorplan and scan targets, and the early constraint check
SIGNOFF_JOBS ?= 6

# The levels run side by side, each with pinned threads and a log of its own, and the end of a
# failing level's log is printed once both have finished. Two levels at these counts fit the
# machine's 15 cores.
CI_THREADS ?= 4
CI_SIGNOFF_JOBS ?= 6

ci:
	python3 -m pytest -q -p no:cacheprovider tests
	@mkdir -p build
	@jobs=; \
	for level in $(LEVELS); do \
	    ( start=$$(date +%s); \
	      $(MAKE) --no-print-directory ci-level LEVEL=$$level THREADS=$(CI_THREADS) SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS); result=$$?; \
	      echo "ci $$level: $$(( $$(date +%s) - start )) s, exit $$result"; exit $$result ) > build/ci-$$level.log 2>&1 & \
	    jobs="$$jobs $$level:$$!"; \
	done; \
	echo "ci: $(LEVELS) side by side, logs in build/ci-<level>.log"; \
	status=0; \
	for job in $$jobs; do \
	    level=$${job%%:*}; \
	    if wait $${job#*:}; then \
	        tail -n 1 build/ci-$$level.log; \
	    else \
	        status=1; echo "ci $$level: FAIL, the end of build/ci-$$level.log:"; tail -n 40 build/ci-$$level.log; \
	    fi; \
	done; \
	exit $$status

# A level that places another level's frozen netlist (CI_FUNCTION_CHECKS = no in its settings) reads
# the same RTL and benches as that level, so CI runs its function checks once, in that level's part,
# and here only its design check (its own description and run lists, held equal to that level's by
# tests/test_grade_lists.py) and what reads the level's own netlist and constraints.
CI_FUNCTION_CHECKS ?= yes
CI_FUNCTION_GROUPS := lock,design,bench,coverage,mutants
CI_SIGNOFF_ONLY = $(if $(filter yes,$(CI_FUNCTION_CHECKS)),$(CI_FUNCTION_GROUPS),lock,design)

# A level's part runs three chains side by side, since none reads another's results: the sign-off
# command's function checks, the flow through placement with the checks on its netlist, and the
# simulator's four-state runs. Each chain logs to build/LEVEL/ci-CHAIN.log and
# prints its time; a failing chain prints the end of its log.
CI_CHAINS = ci-function ci-layout $(if $(filter yes,$(CI_FUNCTION_CHECKS)),ci-sims)

# $(call ci_chain,NAME,COMMANDS): runs a chain's commands into its log, with its wall time
define ci_chain
	@mkdir -p $(BUILD)
	@start=$$(date +%s); ( $(2) ) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	echo "$(LEVEL) $(1): $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -ne 0 ]; then tail -n 40 $(BUILD)/$(1).log; fi; exit $$status
endef

ci-level:
	@$(MAKE) --no-print-directory -j3 $(CI_CHAINS)

ci-function:
	$(call ci_chain,ci-function,signoff run signoff/$(LEVEL).toml --only $(CI_SIGNOFF_ONLY) -j $(SIGNOFF_JOBS) --out build/signoff/$(LEVEL)-ci-function)

ci-layout:
	$(call ci_chain,ci-layout,set -e; \
	  $(MAKE) -j1 ci-flow; $(MAKE) -j1 leaf-count; $(MAKE) -j1 equiv; $(MAKE) -j1 check-floorplan; \
	  signoff run signoff/$(LEVEL).toml --early $(BUILD)/place.def -j $(SIGNOFF_JOBS) --out build/signoff/$(LEVEL)-ci-early)

# The port traces against release 1.1's RTL (make port-compare) stay out of CI: the repairs of
# the grant rate and of configuration writes change the cycles in which headers leave.
ci-sims:
	$(call ci_chain,ci-sims,set -e; \
	  $(MAKE) -j2 xcheck-sims XCHECK_DIR=$(BUILD)/xcheck XCHECK_SIGNOFF=signoff/$(LEVEL).toml)

.PHONY: ci ci-level ci-function ci-layout ci-sims

# Four-state runs of every bench with the output X check, and the port traces of the 96-function
# RTL against release 1.1's
include tests/compare/xcheck.mk
include tests/compare/compare.mk

# Seed sweep of the errors test
include tests/sweep/errors_sweep.mk

# Bench cases not met yet
include tests/misses/misses.mk

# Unit benches at both function counts, outside CI
include tests/unit/unit.mk

# Clock tree, routing, final views and the whole sign-off
include flow/backend.mk

# Functional ECO on the spare cells, and its test
include flow/functional_eco.mk

# Own checks of the final layout: clock tree, static drop, outline, pins, threshold mix and the
# read-back of the hand-off views
include flow/checks.mk

# Pictures of the floorplan and the static drop for the documents
include flow/pictures.mk

# Protocol models, outside CI
include model/murphi/model.mk

# Gate simulations of the final netlist
include tests/final/final.mk

# The README's picture of the final layout, half a micron a pixel
$(DOC_PREFIX)layout.png: $(BUILD)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 openroad -exit flow/picture.tcl > $(BUILD)/doc_picture.log 2>&1
