# Command lines of the synthesis and layout tools

THREADS ?= 8

SYNTH_EFFORT ?= medium
SYNTH_RUN = gatesyn --run-record $(1)/synth.run.json tools/synth.tcl

PNR_RUN = laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(2) $(1)

# laypnr's own settings, sourced by the flow's hooks
PNR_HOOK_DIR = tools/hooks
