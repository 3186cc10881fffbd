# Tool commands

# Synthesis
SYNTH = gatesyn
SYNTH_THREADS = 8
SYNTH_SCRIPT = tools/synth.tcl

# Run synthesis: output folder, constraints, source files
synthesize = SYNTH_OUT=$(1) SYNTH_SDC=$(2) SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT) $(3)

# Place and route
PNR = laypnr
PNR_THREADS = 8
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -no_splash -exit
REPAIR_HOOK = tools/repair_hook.tcl
ECO_HOOK = tools/eco_hook.tcl

# Simulation
SIM = poppy

# Equivalence
EQUIV = eqcheck

# Cell models without delays, for netlist simulation: output file, Liberty files
cell_models = $(SYNTH) models $(foreach lib,$(2),--lib $(lib)) -o $(1)
