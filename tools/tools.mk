# Commands and options of the synthesis, layout, simulation and equivalence tools

# Synthesis: gatesyn with the script beside this file
SYNTH = gatesyn --run-record $(BUILD)/synth.run.json tools/synth.tcl

# Place and route: laypnr takes the OpenROAD scripts in flow/
PNR = laypnr -exit

# Simulation
SIM = poppy sim

# Equivalence: eqcheck against a word-level reference of the RTL, both without the scan outputs
EQUIV = python3 tools/eqcheck_run.py --ignore-cell TAPCELL_ASAP7_75t_L --budget 3600

# Reports of the tools that the CI flow reads
FLOW_CHECKS = python3 tools/flow_checks.py

# Gate simulation
# $(call SIM_GATE,TOP,INCLUDE FOLDERS,FILES AND PLUSARGS): four states with registers from x, the
# cells' specify blocks off, and a time unit for files that set none
SIM_THREADS ?= 4
# The level's defines (RTL_DEFINES, NAME=VALUE) reach the bench as they reach the RTL.
SIM_GATE = poppy sim --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) --top $(1) $(addprefix +define+,$(RTL_DEFINES)) \
    $(addprefix +incdir+,$(2)) $(3)
