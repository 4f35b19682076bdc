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

# Tree cells are sized up from 0.135 ns at placement. From 0.155 ns one
# branch ended at 0.213 ns at slow with the fill extracted as grounded metal,
# 1.37 times the sizing threshold, over the 0.2 ns limit.
export CLOCK_SLEW_REPAIR_NS = 0.135
# With the technology LEF's cut resistance, 6 clock pins read up to
# 0.2117 ns at slow with the fill extracted as grounded metal: inputs on
# 0.9 to 1.8 mm tree nets that a sg13g2_buf_16 already drives, and a clock
# gate's output with 168 um of wire to its first buffer. Such nets over the
# threshold get wider wires, a clock gate's net a buffer beside the gate,
# and the nets whose estimate stays over 0.165 ns a repeater (flow/
# clock_slew_repair.tcl). With wider wires alone 3 pins stayed at up to
# 0.2072 ns; repeaters on all 11 wire-bound nets took the flat hold of the
# sample and scan ports with fill to +0.005 ns at fast and the hold cells
# to 2.14%; the tree builder's own repeaters every 400 um
# (CTS_BUF_DISTANCE) left 5 pins at up to 0.2197 ns and group 3 8.508 ns
# after the lockup latches. With TopMetal1 straps near 50 um instead of
# 75 um, one ring_clk pin read 0.2070 ns with fill at a repeat threshold of
# 0.165 ns; from 0.155 ns all pins met 0.2 ns.
export CLOCK_SLEW_WIRES = 1
export CLOCK_SLEW_REPEAT_NS = 0.155

# On the routed wires of one layout (commit 3ae9040) a ring_clk buffer input
# that the tree's repeater had left read 0.1888 ns on extracted wires at
# nominal capacitance and 0.2092 ns in sign-off's slow corner. After the
# routed repair, clock buffer inputs over 0.17 ns on extracted wires get a
# repeater (flow/clock_slew_routed.tcl). A repeater placed ahead of the
# routed repair instead left that repair 0.147 ns short of hold.
export CLOCK_SLEW_ROUTED_NS = 0.17

# The mean gaps between the stagger groups at fast are evened after the tree
# by delay cells ahead of the muxes of groups 1 and 2 (flow/
# stagger_balance.tcl). Without it the gap between groups 0 and 1 came out
# between 0.976 and 1.014 ns with fill in the builds of runs/fill-margin.rst,
# against the 1 ns limit, while the gap between groups 1 and 2 was 1.083
# and 1.092 ns with fill at step Q and the second TopMetal1 trial.
export STAGGER_BALANCE = 1
export STAGGER_PARTITION_NETLIST ?= build/ddmp_part/results/ihp-sg13g2/ddmp_part/base/6_final.v

# Hold is repaired on the routed layout alone. After the tree, the
# placement estimate of the trees is 0.2 to 0.3 ns slower than the routed
# wires, and 634 to 739 hold cells went in on ends, mostly between stagger
# groups, that met hold by 0.05 to 0.1 ns without them once routed. The
# routed repair pads no end that meets its aim: padding put 444 to 1,171
# cells on 7 to 15 missing ends. It aims at 0.07 ns. Aiming the whole
# level at 0.1 ns instead took the hold cells from 1.07% to 1.78% of the
# cell area.
export HOLD_SLACK_MARGIN = 0
export TREE_HOLD_REPAIR = 0
export ROUTE_HOLD_MARGIN = 0.07
export ROUTE_HOLD_MISSED_ONLY = 1

# The ports count from the mean clock arrival. The repair sees the
# partitions as macros, so its mean is that of the top's own flip-flops,
# while sign-off reads the layout flat and counts the partitions' too. The
# top's mean is the later one, by about 0.1 ns at fast and 0.2 ns at slow,
# and the fill as grounded metal slows the top's tree further. The
# registers behind the sample, readout, ring and scan inputs therefore get
# 0.1 ns of hold uncertainty in the repair's constraints, and those behind
# the sample and scan inputs, whose paths are the shortest, 0.2 ns. The
# readout FIFO's output registers behind rdo_ready get 0.15 ns: their paths
# also carry the port's setup budget, and at 0.2 ns the routed repair could
# not pad them without a setup miss of 0.015 to 0.048 ns with fill (every
# round undone), while at 0.1 ns the flat check read +0.003 ns of hold with
# fill on an earlier layout. The ring ports reach hundreds of registers that
# need no more (0.2 ns on all of them took the hold cells to 3.3% of the
# cell area).
# scan_en reaches every flip-flop, so its registers cannot take that
# uncertainty without tightening every path between them; the repair's
# capture mode launches it 0.15 ns earlier instead.
export PORT_HOLD_UNCERTAINTY = 0.10
export PORT_HOLD_INPUTS = smp_* rdo_ready ring_sel ring_ce ring_se ring_ue ring_si scan_in*
export PORT_HOLD_TIGHT_UNCERTAINTY = 0.20
export PORT_HOLD_TIGHT_INPUTS = smp_* scan_in*
export PORT_HOLD_MID_UNCERTAINTY = 0.15
export PORT_HOLD_MID_INPUTS = rdo_ready
export PORT_HOLD_EARLY_INPUTS = scan_en
export PORT_HOLD_EARLY = 0.15

# The retiming flip-flops at the scan outputs get the same. They clock on
# group 0's longest trunk. When the router's extraction took a tenth of the
# technology LEF's cut resistance (since set from the LEF, flow/
# layer_rc.tcl), it read that trunk at about half of sign-off's resistance,
# and the chain of group 3 ending at scan_retime_19 failed sign-off's hold
# at fast by 0.025 ns where the router read +0.115 ns. The extra
# uncertainty was kept after that fix; no build has tried it without.
export PORT_HOLD_OUTPUTS = scan_out*

# The routed repair counts the fill as 15% more wire capacitance, near its
# aim and where hold would fail by it, and keeps 1.5% of the period in hand
# for setup on top of 0.2 ns: the fill as grounded metal adds 14.4% to the
# top's net capacitance, and took 0.276 ns at slow from the scheduler's
# pass flags, which the repair had left at +0.257 ns.
export ROUTE_FILL_SHARE = 0.015
export ROUTE_SETUP_MARGIN = 0.2

# Global routing
# Diodes at the partition pins, then setup repair in every mode. Setup is
# repaired to 0.25 ns here: the fill, extracted as grounded metal at slow,
# took 0.216 ns from the calibration unit's worst paths, which the repair
# had left at +0.132 ns. At 0.35 ns the faster paths took the routed
# layout's hold from -0.32 to -0.56 ns before its repair.
export PRE_GLOBAL_ROUTE_TCL = flow/ddmp_top/antennas.tcl
export SETUP_REPAIR_MARGIN = 0.25
