# Alkaid-WFQ read-back of the hand-off views: abstract and Liberty in a top level against the routed
# block, and the renamed netlist and parasitics against the build's own
#
# Included by flow/checks.mk. The abstract and Liberty views are the committed hand-off, the netlist
# and parasitics those of the build; the READBACK_* paths choose others.

READBACK_LEF ?= handoff/$(LEVEL).lef
READBACK_SLOW_LIB ?= handoff/$(LEVEL)_func_ss.lib
READBACK_FAST_LIB ?= handoff/$(LEVEL)_func_ff.lib
READBACK_DB ?= $(BUILD)/final.odb
READBACK_SPEF ?= $(BUILD)/final.spef
READBACK_LIMITS ?= signoff/$(LEVEL).limits.toml
# With a pin file, each pin of the abstract must also stand where that file puts it.
READBACK_PIN_FILE ?= $(PIN_FILE)
READBACK_DIR ?= $(BUILD)/readback
READBACK_CASE_DIR ?= $(READBACK_DIR)
READBACK_SELFTEST = $(READBACK_DIR)/selftest
READBACK_CORNERS := slow fast
READBACK_BLOCK := $(foreach corner,$(READBACK_CORNERS),$(READBACK_DIR)/block_$(corner).csv)

# The top's clock driver loads the view's clock pin as one 15 fF capacitance, where the block's
# own driver sees the resistive net, and that moves every port's slack by 2.4 to 3.7 ps. With the
# clock driver left out on both sides, the views agree with the block within 0.9 ps.
READBACK_TOLERANCE_PS ?= 5
# Port margins: each port group's setup slack in the routed block at the slow corner
# (READBACK_PORT_MARGIN_PS, from the level's settings) and every group's slack from the views
# (READBACK_VIEW_MARGIN_PS), which lack the block's reconvergence credit.
READBACK_PORT_MARGIN_PS ?= 0
READBACK_VIEW_MARGIN_PS ?= 0

READBACK_MAKEFILE := $(firstword $(MAKEFILE_LIST))

.PHONY: readback readback-selftest

# Port slack and pins of the routed block, one session a corner
$(READBACK_DIR)/block_%.csv: $(READBACK_DB) $(READBACK_SPEF) flow/readback_block.tcl flow/corners.tcl flow/settings.tcl flow/levels/$(LEVEL).tcl constraints/func.sdc
	@mkdir -p $(READBACK_DIR)
	@start=$$(date +%s); \
	VIEW_CORNER=$* READBACK_DIR=$(READBACK_DIR) READBACK_DB=$(READBACK_DB) READBACK_SPEF=$(READBACK_SPEF) \
	    $(PNR) flow/readback_block.tcl > $(READBACK_DIR)/block_$*.log 2>&1; status=$$?; \
	echo "readback block $*: $$(( $$(date +%s) - start )) s, exit $$status" >> $(READBACK_DIR)/times.txt; \
	if [ $$status -ne 0 ]; then rm -f $@ $(READBACK_DIR)/block_$*.txt; tail -20 $(READBACK_DIR)/block_$*.log; exit 1; fi
$(READBACK_DIR)/block_%.txt: $(READBACK_DIR)/block_%.csv ;

# The views in a top level, one session a corner, then the abstract and the slack against the block
readback: $(READBACK_BLOCK) $(READBACK_LEF) $(READBACK_SLOW_LIB) $(READBACK_FAST_LIB)
	@mkdir -p $(READBACK_CASE_DIR)
	@rm -f $(READBACK_CASE_DIR)/top_* $(READBACK_CASE_DIR)/view_* $(READBACK_CASE_DIR)/readback.* \
	    $(READBACK_CASE_DIR)/lef.log $(READBACK_CASE_DIR)/slack.log
	@start=$$(date +%s); status=0; \
	for view in slow:$(READBACK_SLOW_LIB) fast:$(READBACK_FAST_LIB); do \
	    corner=$${view%%:*}; \
	    python3 scripts/readback_compare.py top --cell $(LEVEL) --ports $(READBACK_DIR)/block_$$corner.csv \
	        --reference $(READBACK_DIR)/block_$$corner.txt --limits $(READBACK_LIMITS) --constraints constraints/func.sdc \
	        --verilog $(READBACK_CASE_DIR)/top_$$corner.v --sdc $(READBACK_CASE_DIR)/top_$$corner.sdc || status=1; \
	    VIEW_CORNER=$$corner READBACK_LIB=$${view#*:} READBACK_LEF=$(READBACK_LEF) READBACK_CASE_DIR=$(READBACK_CASE_DIR) \
	        $(PNR) flow/readback.tcl > $(READBACK_CASE_DIR)/view_$$corner.log 2>&1 || status=1; \
	done; \
	python3 scripts/readback_compare.py lef --cell $(LEVEL) --lef $(READBACK_LEF) --block $(READBACK_DIR)/block_slow.csv \
	    --reference $(READBACK_DIR)/block_slow.txt --settings flow/settings.tcl --pin-file '$(READBACK_PIN_FILE)' > $(READBACK_CASE_DIR)/lef.log 2>&1 || status=1; \
	python3 scripts/readback_compare.py slack --corners $(READBACK_CORNERS) --tolerance $(READBACK_TOLERANCE_PS) \
	    --block-setup-margin $(READBACK_PORT_MARGIN_PS) --view-margin $(READBACK_VIEW_MARGIN_PS) \
	    --block $(READBACK_BLOCK) --view $(foreach corner,$(READBACK_CORNERS),$(READBACK_CASE_DIR)/view_$(corner).csv) \
	    --csv $(READBACK_CASE_DIR)/readback.csv --table $(READBACK_CASE_DIR)/readback.txt > $(READBACK_CASE_DIR)/slack.log 2>&1 || status=1; \
	echo "readback $(READBACK_CASE_DIR): $$(( $$(date +%s) - start )) s, exit $$status" >> $(READBACK_DIR)/times.txt; \
	grep -h '^FAIL' $(READBACK_CASE_DIR)/lef.log $(READBACK_CASE_DIR)/slack.log | head -10; \
	tail -qn 1 $(READBACK_CASE_DIR)/lef.log $(READBACK_CASE_DIR)/slack.log; \
	echo "readback: $$( [ $$status -eq 0 ] && echo pass || echo FAIL ), views $(READBACK_LEF) $(READBACK_SLOW_LIB) $(READBACK_FAST_LIB)"; \
	exit $$status

# The check on bad views, each of which it must fail for the reason given
readback-selftest: $(READBACK_BLOCK) $(READBACK_LEF) $(READBACK_SLOW_LIB) $(READBACK_FAST_LIB)
	@rm -rf $(READBACK_SELFTEST)
	@mkdir -p $(READBACK_SELFTEST)/arc $(READBACK_SELFTEST)/north $(READBACK_SELFTEST)/corner $(READBACK_SELFTEST)/truncated
	@python3 scripts/readback_compare.py drop-arc --pin 'cr_cpld[3]' --arc setup_rising $(READBACK_SLOW_LIB) $(READBACK_SELFTEST)/arc/slow.lib
	@python3 scripts/readback_compare.py move-pin --pin eg_valid $(READBACK_LEF) $(READBACK_SELFTEST)/north/block.lef
	@head -c 200000 $(READBACK_SLOW_LIB) > $(READBACK_SELFTEST)/truncated/slow.lib
	@start=$$(date +%s); status=0; \
	expect_failure() { \
	    name=$$1; reason=$$2; shift 2; \
	    $(MAKE) --no-print-directory -f $(READBACK_MAKEFILE) readback READBACK_CASE_DIR=$(READBACK_SELFTEST)/$$name "$$@" \
	        > $(READBACK_SELFTEST)/$$name/make.log 2>&1; result=$$?; \
	    if [ $$result -ne 0 ] && grep -qF -- "$$reason" $(READBACK_SELFTEST)/$$name/*.log; then \
	        echo "readback-selftest $$name: fails as it must ($$reason)"; \
	    else \
	        echo "readback-selftest $$name: FAIL, exit $$result without '$$reason' ($(READBACK_SELFTEST)/$$name)"; status=1; \
	    fi; \
	}; \
	expect_failure arc "setup of cr_cpld[3] is timed in the layout and not in the view" \
	    READBACK_SLOW_LIB=$(READBACK_SELFTEST)/arc/slow.lib; \
	expect_failure north "eg_valid is not on the east edge" READBACK_LEF=$(READBACK_SELFTEST)/north/block.lef; \
	expect_failure corner "fast: worst hold" READBACK_FAST_LIB=$(READBACK_SLOW_LIB); \
	expect_failure truncated "FAIL input: slow" READBACK_SLOW_LIB=$(READBACK_SELFTEST)/truncated/slow.lib; \
	echo "readback-selftest: $$(( $$(date +%s) - start )) s, exit $$status" >> $(READBACK_DIR)/times.txt; \
	echo "readback-selftest: $$( [ $$status -eq 0 ] && echo pass || echo FAIL )"; \
	exit $$status

# The hand-off's logic netlist and parasitics under the level's name, linked as the top of a timing
# session, against the build's own pair as signed off. Only a level named otherwise than the RTL top
# has them.
READBACK_NETLIST ?= $(HANDOFF_DIR)/$(LEVEL).v
READBACK_NETLIST_SPEF ?= $(HANDOFF_DIR)/$(LEVEL).spef
READBACK_NETLIST_DIR ?= $(READBACK_DIR)/netlist
READBACK_NETLIST_REFERENCE = $(READBACK_DIR)/netlist_reference.txt
READBACK_NETLIST_SELFTEST = $(READBACK_DIR)/netlist_selftest
READBACK_NETLIST_TOLERANCE_PS ?= 0.01
READBACK_NETLIST_INPUTS := flow/readback_netlist.tcl flow/corners.tcl flow/settings.tcl flow/levels/$(LEVEL).tcl constraints/func.sdc

.PHONY: readback-netlist readback-netlist-selftest

$(READBACK_NETLIST_REFERENCE): $(BUILD)/final.v $(BUILD)/final.spef $(READBACK_NETLIST_INPUTS)
	@mkdir -p $(READBACK_DIR)
	@start=$$(date +%s); \
	READBACK_CELL=$(TOP) READBACK_NETLIST=$(BUILD)/final.v READBACK_NETLIST_SPEF=$(BUILD)/final.spef READBACK_FIGURES=$@ \
	    $(PNR) flow/readback_netlist.tcl > $(READBACK_DIR)/netlist_reference.log 2>&1; status=$$?; \
	echo "readback-netlist reference: $$(( $$(date +%s) - start )) s, exit $$status" >> $(READBACK_DIR)/times.txt; \
	if [ $$status -ne 0 ]; then rm -f $@; tail -5 $(READBACK_DIR)/netlist_reference.log; exit 1; fi

readback-netlist: $(READBACK_NETLIST_REFERENCE) $(READBACK_NETLIST) $(READBACK_NETLIST_SPEF) $(READBACK_NETLIST_INPUTS)
	@mkdir -p $(READBACK_NETLIST_DIR)
	@rm -f $(READBACK_NETLIST_DIR)/netlist*
	@start=$$(date +%s); \
	READBACK_CELL=$(LEVEL) READBACK_NETLIST=$(READBACK_NETLIST) READBACK_NETLIST_SPEF=$(READBACK_NETLIST_SPEF) \
	READBACK_FIGURES=$(READBACK_NETLIST_DIR)/netlist.txt READBACK_REFERENCE=$(READBACK_NETLIST_REFERENCE) \
	READBACK_NETLIST_TOLERANCE_PS=$(READBACK_NETLIST_TOLERANCE_PS) \
	    $(PNR) flow/readback_netlist.tcl > $(READBACK_NETLIST_DIR)/netlist.log 2>&1; status=$$?; \
	echo "readback-netlist $(READBACK_NETLIST_DIR): $$(( $$(date +%s) - start )) s, exit $$status" >> $(READBACK_DIR)/times.txt; \
	grep -h '^FAIL' $(READBACK_NETLIST_DIR)/netlist.log | head -10; \
	grep -q '^readback netlist: pass' $(READBACK_NETLIST_DIR)/netlist.log || status=1; \
	echo "readback-netlist: $$( [ $$status -eq 0 ] && echo pass || echo FAIL ), $(READBACK_NETLIST) and $(READBACK_NETLIST_SPEF) ($(READBACK_NETLIST_DIR)/netlist.log)"; \
	exit $$status

# The check on a netlist and a SPEF that keep the RTL's name, and on a SPEF cut short. The inner make
# gets -o for the layout's netlist and parasitics, so that it never builds the layout again.
readback-netlist-selftest: $(READBACK_NETLIST_REFERENCE) $(READBACK_NETLIST) $(READBACK_NETLIST_SPEF)
	@rm -rf $(READBACK_NETLIST_SELFTEST)
	@mkdir -p $(READBACK_NETLIST_SELFTEST)/module $(READBACK_NETLIST_SELFTEST)/design $(READBACK_NETLIST_SELFTEST)/cut
	@sed '0,/^module $(LEVEL) /s//module $(TOP) /' $(READBACK_NETLIST) > $(READBACK_NETLIST_SELFTEST)/module/$(LEVEL).v
	@sed '0,/^\*DESIGN "$(LEVEL)"$$/s//*DESIGN "$(TOP)"/' $(READBACK_NETLIST_SPEF) > $(READBACK_NETLIST_SELFTEST)/design/$(LEVEL).spef
	@awk '/^\*D_NET / && ++nets > 90000 { exit } { print }' $(READBACK_NETLIST_SPEF) > $(READBACK_NETLIST_SELFTEST)/cut/$(LEVEL).spef
	@start=$$(date +%s); status=0; \
	expect_failure() { \
	    name=$$1; reason=$$2; shift 2; \
	    $(MAKE) --no-print-directory -f $(READBACK_MAKEFILE) -o $(BUILD)/final.v -o $(BUILD)/final.spef readback-netlist \
	        READBACK_NETLIST_DIR=$(READBACK_NETLIST_SELFTEST)/$$name "$$@" \
	        > $(READBACK_NETLIST_SELFTEST)/$$name/make.log 2>&1; result=$$?; \
	    if [ $$result -ne 0 ] && grep -qF -- "$$reason" $(READBACK_NETLIST_SELFTEST)/$$name/netlist.log; then \
	        echo "readback-netlist-selftest $$name: fails as it must ($$reason)"; \
	    else \
	        echo "readback-netlist-selftest $$name: FAIL, exit $$result without '$$reason' ($(READBACK_NETLIST_SELFTEST)/$$name)"; status=1; \
	    fi; \
	}; \
	expect_failure module "FAIL link: module $(LEVEL) of" READBACK_NETLIST=$(READBACK_NETLIST_SELFTEST)/module/$(LEVEL).v; \
	expect_failure design "FAIL design: $(READBACK_NETLIST_SELFTEST)/design/$(LEVEL).spef is for design \"$(TOP)\"" \
	    READBACK_NETLIST_SPEF=$(READBACK_NETLIST_SELFTEST)/design/$(LEVEL).spef; \
	expect_failure cut "FAIL annotation: " READBACK_NETLIST_SPEF=$(READBACK_NETLIST_SELFTEST)/cut/$(LEVEL).spef; \
	echo "readback-netlist-selftest: $$(( $$(date +%s) - start )) s, exit $$status" >> $(READBACK_DIR)/times.txt; \
	echo "readback-netlist-selftest: $$( [ $$status -eq 0 ] && echo pass || echo FAIL )"; \
	exit $$status
