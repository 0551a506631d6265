# TOOLS
# Generic names for the four team tools. The rest of the project calls only these.
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# COMMAND LINES
THREADS := 4
SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
# The layout stages take the thread count that the level's settings pin.
LAYOUT_RUN = $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS)
EQUIV_RUN = bash tools/equiv.sh
ECO_EQUIV_RUN = bash tools/eco_equiv.sh

# VERSIONS
# Part of every stage's stamp, so that a new tool redoes the stages it runs.
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
