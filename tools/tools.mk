# ==============================================================
# tools.mk
# Tool commands and their common options
# ==============================================================

THREADS       ?= 8

# Synthesis
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
RUN_SYNTH      = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route
PNR           := laypnr
PNR_FLAGS      = -no_init -no_splash -exit -threads $(THREADS)
RUN_PNR        = $(PNR) $(PNR_FLAGS)

# Procedures on the place-and-route tool's own commands, which the
# layout scripts source
export PNR_HOOKS := tools/pnr_hooks.tcl

# Simulation
SIM           := poppy
SIM_FLAGS     := sim
RUN_SIM        = $(SIM) $(SIM_FLAGS)

# Equivalence
EQUIV         := eqcheck

# Versions, for the run records
TOOL_VERSIONS  = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version
