# SETTINGS SHARED BY BOTH LEVELS

export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

# SRAM layouts come from the platform where it has them, else from the kit.
# Their Liberty always comes from the kit: the platform's copies give
# max_capacitance as 6.4e-14 in pF, a limit that no net meets.
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
macro_view = $(firstword $(wildcard $(KIT_DIR)/$(2)/$(1)$(3) $(SRAM_DIR)/$(2)/$(1)$(3)))
sram_lib = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_$(1).lib)

# Design
include flow/design.mk
export VERILOG_FILES := $(call design_files,$(DESIGN_JSON))
export SDC_FILE := $(or $(call design_sdc,$(DESIGN_JSON)),sdc/$(DESIGN_NAME)/func.sdc)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(call sram_lib,slow_1p08V_125C) \
                        $(addsuffix _slow.lib,$(HARD_BLOCK_VIEWS))
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(call sram_lib,fast_1p32V_m55C) \
                        $(addsuffix _fast.lib,$(HARD_BLOCK_VIEWS))
export TYP_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(call sram_lib,typ_1p20V_25C) \
                       $(addsuffix _typ.lib,$(HARD_BLOCK_VIEWS))
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(call macro_view,$(macro),lef,.lef)) $(addsuffix .lef,$(HARD_BLOCK_VIEWS))
export ADDITIONAL_GDS = $(foreach macro,$(SRAMS),$(call macro_view,$(macro),gds,.gds)) $(addsuffix .gds,$(HARD_BLOCK_VIEWS))

# Synthesis
export SYNTH_HIERARCHICAL = 0
export REMOVE_ABC_BUFFERS = 1
export POST_SYNTH_TCL = flow/kept_cells.tcl
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_sighold

# Parasitics: the platform's layer values, with the technology LEF's cut
# resistance (flow/layer_rc.tcl).
export LAYER_PARASITICS_FILE = $(CURDIR)/flow/layer_rc.tcl

# Floorplan
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/scan_cells.tcl
export TAPCELL_TCL = flow/rows.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL = flow/$(DESIGN_NAME)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_chains.tcl
export PRE_GLOBAL_PLACE_TCL = flow/free_kept_cells.tcl
export POST_RESIZE_TCL = flow/keep_freed_cells.tcl

# Clock tree
# Liberty's fanout limit of 8 binds the tree's leaves too. Timing is
# repaired in POST_CTS_TCL, once the constraints are read again on the
# built tree, in functional use and then in the capture mode. SDC_FILE is
# unset by then, so the files go by other names.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/after_tree.tcl
export TREE_SDC_FILE := $(SDC_FILE)
export TEST_SDC_FILE := $(dir $(SDC_FILE))capture.sdc
export SRAM_CLOCK_LEAD = 0.95
export HOLD_SLACK_MARGIN = 0.1

# Routing
# Fill cells only, since decap cells break the kit's rule M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
