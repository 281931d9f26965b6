# Level alkaid_wfq_1g2: the speed grade of alkaid_wfq at 1.2 GHz, on alkaid_wfq's netlist, outline
# and pins

DESIGN_JSON := designs/alkaid_wfq_1g2.json
# Documents of the level: spare list, pictures
DOC_PREFIX := doc/alkaid_wfq_1g2_
# The abstract must equal release 1.3's in size and every pin; only the cell name differs
LEF_COMPARE_REFERENCE := runs/lef_pins_1.3.txt
# Synthesis runs at 1,000 ps from the same RTL and script as alkaid_wfq, and must give alkaid_wfq's
# frozen netlist of release 1.7 byte for byte (SHA-256 of its synth.v); the grade's period applies
# from floorplan on.
FROZEN_SYNTH_SHA256 := 47caa05cab070d9c9c4969d6ac56533156fdaa1fa3bedd2b1a00ee4c5ecc01c0
# Skew of registers and macro clock pins at every corner and mode: the plan's 100 ps scaled with the period
CLOCK_SKEW_LIMIT_PS := 80
# Every port group closes at SS with at least 18 ps in the block, since the budgets stay in ps as the
# period shrinks, and a chip's timing from the views lacks the block's reconvergence credit.
READBACK_PORT_MARGIN_PS := 18
# The level reads alkaid_wfq's RTL and benches, whose function checks CI runs in alkaid_wfq's part
CI_FUNCTION_CHECKS := no
