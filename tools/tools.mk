# TOOLS
SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQCHECK := eqcheck

# Four threads a run, pinned, on a machine that several people share.
THREADS ?= 4

# RECIPES
# Synthesis reads its settings from the environment that the calling rule exports.
RUN_SYNTH  = $(SYNTH) tools/synth.tcl
# The layout scripts source LAYOUT_PROCS for the commands and options that are the layout tool's
# own.
LAYOUT_PROCS := tools/layout.tcl
RUN_LAYOUT = env LAYOUT_PROCS=$(LAYOUT_PROCS) $(PNR) -threads $(THREADS) -no_splash -exit

SYNTH_VERSION  = $(shell $(SYNTH) --version)
LAYOUT_VERSION = $(shell $(PNR) -version)
