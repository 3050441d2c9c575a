# Tool commands for synthesis, place and route, simulation and equivalence

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

SYNTH_SCRIPT := tools/synth.tcl
# The script, then the netlist, the SDC and the RTL
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
# A stage script of the layout flow, run to its end, with the tool's own options
export PNR_HOOKS := $(abspath tools/pnr_hooks.tcl)
export SPARE_HOOKS := $(abspath tools/spare_hooks.tcl)
export ROUTER_MESSAGES := $(abspath tools/router_messages.py)
PNR_RUN = $(PNR_TOOL) -exit
