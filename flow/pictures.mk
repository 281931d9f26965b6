# Alkaid-WFQ pictures for the documents: the floorplan by unit and the static drop of both rails
#
# Included by the Makefile after flow/checks.mk, whose IR map the drop pictures are drawn from.
# Wall times go to $(BUILD)/times.txt.

PICTURE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                  asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeregfile_64x64.lef)
PICTURE_LIMIT_KB ?= 300
IR_PICTURES := $(patsubst %,$(DOC_PREFIX)ir_%.png,$(shell echo $(IR_RAILS) | tr A-Z a-z))

.PHONY: pictures ir-pictures

pictures: $(DOC_PREFIX)floorplan.png ir-pictures

# $(call picture_size,FILES): fails on a picture above the size limit, and removes it
picture_size = for png in $(1); do \
	    size=$$(( ($$(stat -c %s $$png) + 1023) / 1024 )); echo "$$png: $$size KB"; \
	    if [ $$size -gt $(PICTURE_LIMIT_KB) ]; then echo "$$png: above the limit of $(PICTURE_LIMIT_KB) KB"; rm -f $$png; exit 1; fi; \
	done

# Cells by unit, macros with halos, M8 and M9 straps and pins by interface, from the final DEF
$(DOC_PREFIX)floorplan.png: $(BUILD)/final.def scripts/floorplan_picture.py scripts/ir_map_picture.py
	@start=$$(date +%s); \
	python3 scripts/floorplan_picture.py --def $(BUILD)/final.def $(addprefix --lef ,$(PICTURE_LEFS)) --name $(LEVEL) --png $@; status=$$?; \
	echo "floorplan-picture: $$(( $$(date +%s) - start )) s, exit $$status" >> $(CHECK_TIMES); \
	exit $$status
	@$(call picture_size,$@)

# Static drop at IR_SCALE times the peak workload's power, with the worst point and the feed points.
# The map runs again every time, so that the pictures show the layout in BUILD.
ir-pictures: ir-map
	@status=0; \
	supply=$$(awk -F', ' 'NR == 1 { print $$4 }' $(IR_DIR)/VDD.sources); \
	for rail in $(IR_RAILS); do \
	    volts=$$(awk -F', ' 'NR == 1 { print $$4 }' $(IR_DIR)/$$rail.sources); \
	    python3 scripts/ir_map_picture.py --voltage $(IR_DIR)/$$rail.voltage.csv --outline $(IR_DIR)/outline.csv \
	        --rail $$rail --volts $$volts --supply $$supply --summary $(IR_DIR)/ir_map.csv --factor $(IR_SCALE) \
	        --sources $(IR_DIR)/$$rail.sources --scale 3 --png $(DOC_PREFIX)ir_$$(echo $$rail | tr A-Z a-z).png || status=1; \
	done; \
	exit $$status
	@$(call picture_size,$(IR_PICTURES))

$(IR_PICTURES): ir-pictures ;
