# Tool commands for the flow, included by the Makefile

# fixed thread count, so that repeated runs give the same results
THREADS := 8

SYNTH_SCRIPT := tools/synth.tcl
SYNTH := gatesyn $(SYNTH_SCRIPT)
LAYOUT := laypnr -exit -no_splash -threads $(THREADS)
SIM := $(abspath tools/sim.sh)
EQUIV := eqcheck --config
