# Level alkaid_wfq: 96 functions, the outline and pins of release 1.3

DESIGN_JSON := design.json
# Documents of the level: spare list, pictures
DOC_PREFIX := doc/
# The abstract must equal release 1.3's
LEF_COMPARE_REFERENCE := runs/lef_pins_1.3.txt
