# Tool commands, included by the Makefile

SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -no_init -no_splash -threads $(THREADS) -exit
export PNR_HOOKS = tools/layout_hooks.tcl
export SYNTH_THREADS ?= $(THREADS)

tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version

.PHONY: tool-versions
