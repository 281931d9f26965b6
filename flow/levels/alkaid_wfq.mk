# Level alkaid_wfq: 96 functions, the outline and pins of release 1.0

DESIGN_JSON := design.json
# Documents of the level: spare list, pictures
DOC_PREFIX := doc/
# The abstract keeps release 1.0's outline and pins
LEF_COMPARE := yes
