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
