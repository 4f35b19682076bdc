export DESIGN_NAME = ddmp_part
DESIGN_JSON ?= designs/ddmp_part.json
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist

include flow/common.mk

# Floorplan
export PRE_FLOORPLAN_TCL = flow/ddmp_part/outline.tcl
export MACRO_PLACEMENT_TCL = flow/ddmp_part/macros.tcl
export MACRO_PLACE_HALO = 20 20
export PDN_TCL = flow/ddmp_part/pdn.tcl
export POST_PDN_TCL = flow/after_grid.tcl

# Placement
export PLACE_DENSITY = 0.70

# Scan
export SCAN_CHAIN_PORTS = 0 1 2 3

# Global route
export PRE_GLOBAL_ROUTE_TCL = flow/ddmp_part/port_buffers.tcl
