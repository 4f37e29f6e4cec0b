# tool paths and command lines; included by the Makefile

THREADS := 4

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis reads its settings from the environment (tools/synth.tcl)
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_VERSION = $(SYNTH) --version

# the place-and-route tool runs the flow's OpenROAD scripts
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
PNR_VERSION = $(PNR) --version
