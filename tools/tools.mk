SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -exit
TOOL_VERSIONS := $(shell $(SYNTH) --version; $(PNR) -version)

# options of the layout tool's own that the flow's scripts take from here
FLOW_HOOKS := tools/hooks
