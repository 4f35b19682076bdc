export DESIGN_NAME = ddmp_top
DESIGN_JSON ?= design.json
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
HARD_BLOCK_VIEWS ?= build/ddmp_part/views/ddmp_part

include flow/common.mk

# Synthesis
export SYNTH_BLACKBOXES = ddmp_part

# Floorplan
export PRE_FLOORPLAN_TCL = flow/ddmp_top/outline.tcl
export MACRO_PLACEMENT_TCL = flow/ddmp_top/macros.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = flow/ddmp_top/pdn.tcl
export POST_PDN_TCL = flow/ddmp_top/taps.tcl

# Placement
export PLACE_DENSITY = 0.60

# Scan
# One chain for each stagger group, of the flops behind that group's clock.
# The lockup latch and retiming flop of groups 1 to 3 are not built yet.
export SCAN_CHAIN_PORTS = 16 17 18 19
export SCAN_GROUP_CLOCKS = clk u_clocks.u_group1_mux.u_mux/X u_clocks.u_group2_mux.u_mux/X u_clocks.u_group3_mux.u_mux/X
