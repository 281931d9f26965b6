# Level alkaid_wfq128: 128 functions on an outline of its own

DESIGN_JSON := designs/alkaid_wfq128.json
DOC_PREFIX := doc/alkaid_wfq128_
# The abstract must equal release 1.2's
LEF_COMPARE_REFERENCE := runs/lef_pins_128_1.2.txt
