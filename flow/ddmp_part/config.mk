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

# Clock tree
# Tree cells are sized up from 0.14 ns at placement. From 0.17 ns the
# routed tree reached 0.205 ns at slow with the fill extracted as grounded
# metal, 1.21 times the sizing threshold. From 0.15 ns one layout kept a
# sg13g2_buf_2 whose seven leaf buffers read 0.148 ns at placement, and
# 0.192 ns routed at slow, 0.2028 ns with fill.
export CLOCK_SLEW_REPAIR_NS = 0.14

# Hold is repaired on the routed layout alone, to 0.11 ns, with no padding
# of ends that meet that. On the placement and global-route estimates, which
# read the tree 0.25 ns slower than its routed wires, the repair put 254
# hold cells in after the tree and 614 after global routing (1.11% of the
# cell area), on ends that the routed layout mostly meets. The repair's
# nominal extraction reads hold about 0.027 ns better than sign-off does at
# fast: aimed at 0.09 ns, the lanes' paths came to +0.064 ns at sign-off.
export TREE_HOLD_REPAIR = 0
export ROUTE_HOLD_MARGIN = 0.11
export ROUTE_HOLD_MISSED_ONLY = 1

# Setup is repaired to 0.75 ns after global routing and to 0.65 ns on the
# routed layout. The worst path, out_ready into the record counter, counts
# from the mean clock arrival, and with the SRAM taps it fell from +0.691
# to +0.554 ns at slow while the repair aimed at 0.05 ns.
export ROUTE_SETUP_MARGIN = 0.65

# Global route
# The scan enable's port buffer, and setup repair alone
export PRE_GLOBAL_ROUTE_TCL = flow/ddmp_part/port_buffers.tcl
export SETUP_REPAIR_MARGIN = 0.75
