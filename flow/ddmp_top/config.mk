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

# Sign-off reads routed wires at 1.12 times the nominal capacitance at the
# slow corner, where an SRAM output of the readout FIFO came to 66 fF against
# its limit of 64, so the repairs keep 20% under every capacitance limit.
export CAP_MARGIN = 20

# Scan
# One chain for each stagger group, of the flops behind that group's clock.
# The chains of groups 1 to 3, four through each partition and one at the
# top, start at a lockup latch and end at a retiming flop on clk, which are
# fixed beside the scan pins before the second global placement.
export SCAN_CHAIN_PORTS = 16 17 18 19
export SCAN_GROUP_CLOCKS = clk u_clocks.u_group1_mux.u_mux/X u_clocks.u_group2_mux.u_mux/X u_clocks.u_group3_mux.u_mux/X
export SCAN_LOCKUP_PORTS = 4 5 6 7 8 9 10 11 12 13 14 15 17 18 19
export SCAN_LOCKUP_CLOCK = clk
export PRE_GLOBAL_PLACE_TCL = flow/ddmp_top/scan_ends.tcl

# Clock tree
# Repair after the tree also works on the shift mode, where the lockup
# latches meet the delayed groups.
export SHIFT_SDC_FILE := $(dir $(SDC_FILE))shift.sdc

# Tree cells are sized up from 0.155 ns at placement, against 0.17 ns in the
# partition: at 0.17 ns one branch of the top's tree ended at 0.2016 ns
# on the routed layout with the slow corner's 1.12 times the wire
# capacitance, over the 0.2 ns limit, and fill adds to it.
export CLOCK_SLEW_REPAIR_NS = 0.155

# Hold is repaired to zero after the tree, against 0.1 ns in the partition,
# and closed on the routed layout, whose extraction is close to sign-off's.
# Paths between stagger groups share no clock path below the group muxes, so
# the 5% derate on the whole tree counts against their hold. With a margin of
# 0.03 ns after the tree, 1,054 hold cells went in there and 642 more on the
# routed layout (2.46% of the cell area). With none, 739 went in after the
# tree and none at route, where hold had 0.034 ns left.
export HOLD_SLACK_MARGIN = 0

# Global routing
# Diodes at the partition pins, then setup repair in every mode
export PRE_GLOBAL_ROUTE_TCL = flow/ddmp_top/antennas.tcl
