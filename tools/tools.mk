# TOOLS
SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

# The layout flow runs the router in place of openroad, since it takes the
# same commands, and synthesis through the flow's run-yosys hook so that the
# script sees the flow's variables.
ORFS_TOOLS = OPENROAD_EXE=$(shell command -v $(PNR))
SYNTH_RUN = run-yosys YOSYS_EXE=$(shell command -v $(SYNTH)) RUN_YOSYS_ARGS=tools/synth.tcl

# Simulation and equivalence
SIM_RUN = $(SIM) sim
EQUIV_RUN = $(EQUIV) --config

# Presence of the installed tools; a missing one stops the build
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) signoff openroad verilator yosys; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
