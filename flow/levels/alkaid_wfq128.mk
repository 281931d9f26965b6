# Level alkaid_wfq128: 128 functions on an outline of its own

DESIGN_JSON := designs/alkaid_wfq128.json
DOC_PREFIX := doc/alkaid_wfq128_
LEF_COMPARE := no
