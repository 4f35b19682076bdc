# LAYOUT FLOW
# Each stage leaves its database in the level's results folder, and make
# restarts from the first stage whose inputs or hooks changed in content.

BUILD_DIR ?= build
PART_JSON ?= designs/ddmp_part.json
TOP_JSON ?= design.json
IMG_DIR ?= doc/img

include flow/design.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOLS)

PART_WORK = $(BUILD_DIR)/ddmp_part
PART_RESULTS = $(PART_WORK)/results/ihp-sg13g2/ddmp_part/base
PART_REPORTS = $(PART_WORK)/reports/ihp-sg13g2/ddmp_part/base
PART_ORFS = $(ORFS) DESIGN_CONFIG=flow/ddmp_part/config.mk WORK_HOME=$(PART_WORK) DESIGN_JSON=$(PART_JSON)
PART_SDC = $(or $(call design_sdc,$(PART_JSON)),sdc/ddmp_part/func.sdc)

TOP_WORK = $(BUILD_DIR)/ddmp_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/ddmp_top/base
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/ddmp_top/base
TOP_ORFS = $(ORFS) DESIGN_CONFIG=flow/ddmp_top/config.mk WORK_HOME=$(TOP_WORK) DESIGN_JSON=$(TOP_JSON) \
           HARD_BLOCK_VIEWS=$(PART_WORK)/views/ddmp_part STAGGER_PARTITION_NETLIST=$(PART_RESULTS)/$(PART_VIEW_STAGE).v
TOP_SDC = $(or $(call design_sdc,$(TOP_JSON)),sdc/ddmp_top/func.sdc)

PART_VIEWS = $(addprefix $(PART_WORK)/views/ddmp_part,.lef _slow.lib _typ.lib _fast.lib)

.PHONY: part-synth part-floorplan part-place part-netlist part-abstract top-synth top-floorplan top-place top-netlist images
.PHONY: part-cts part-grt part-route part-gds top-cts top-grt top-route top-gds routed-images

part-synth: $(PART_RESULTS)/1_synth.odb
part-floorplan: $(PART_RESULTS)/2_floorplan.odb
part-place: $(PART_RESULTS)/3_place.odb $(PART_REPORTS)/3_place_timing.rpt $(PART_RESULTS)/3_place.def
part-netlist: $(PART_RESULTS)/3_place.v
part-abstract: $(PART_VIEWS)
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb $(TOP_REPORTS)/3_place_timing.rpt $(TOP_RESULTS)/3_place.def
top-netlist: $(TOP_RESULTS)/3_place.v
images: $(IMG_DIR)/ddmp_part_placed.png $(IMG_DIR)/ddmp_top_placed.png

# Each routing target also writes its stage summary (setup and hold slack,
# cell and hold-buffer area, router violations, SRAM clock lead).
part-cts: $(PART_RESULTS)/4_cts.odb $(PART_REPORTS)/4_cts_summary.rpt
part-grt: $(PART_RESULTS)/5_1_grt.odb $(PART_REPORTS)/5_1_grt_summary.rpt
part-route: $(PART_RESULTS)/5_route.odb $(PART_REPORTS)/5_route_summary.rpt
part-gds: $(PART_WORK)/final/ddmp_part.def $(PART_WORK)/final/ddmp_part.gds $(PART_REPORTS)/6_final_summary.rpt
top-cts: $(TOP_RESULTS)/4_cts.odb $(TOP_REPORTS)/4_cts_summary.rpt
top-grt: $(TOP_RESULTS)/5_1_grt.odb $(TOP_REPORTS)/5_1_grt_summary.rpt
top-route: $(TOP_RESULTS)/5_route.odb $(TOP_REPORTS)/5_route_summary.rpt
top-gds: $(TOP_WORK)/final/ddmp_top.def $(TOP_WORK)/final/ddmp_top.gds $(TOP_REPORTS)/6_final_summary.rpt
routed-images: $(IMG_DIR)/ddmp_part_routed.png $(IMG_DIR)/ddmp_top_routed.png

# CONTENT STAMPS
# A target depends on the stamp of its inputs, which holds their SHA-256
# sums and is rewritten only when a sum changes. A fresh clone or a touched
# file therefore reruns nothing, and an edit reruns the stages that read it.
# NAME_INPUTS lists the files of stamp NAME.
STAMPS = $(BUILD_DIR)/stamps

.PHONY: stamp-check
stamp-check:

.SECONDEXPANSION:
$(STAMPS)/%.sha256: $$($$*_INPUTS) stamp-check
	@mkdir -p $(@D)
	@sha256sum $($*_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $* changed"; fi

# SETTINGS
# Every stage reads the level's variables and writes out its constraints, so
# each stamp holds these files and the level's constraint files. A stage's
# SDC is written from what the stage read, so a constraint that changes
# nothing else must still rerun the stages after it.
PART_SETTINGS = flow/common.mk flow/layer_rc.tcl flow/design.mk flow/ddmp_part/config.mk $(sort $(wildcard sdc/ddmp_part/*))
# Every stage of the top reads the partition's views: its LEF lands in the
# database at the first stage, and its timing views in every stage's timing.
TOP_SETTINGS = flow/common.mk flow/layer_rc.tcl flow/design.mk flow/ddmp_top/config.mk $(sort $(wildcard sdc/ddmp_top/*)) \
               $(PART_VIEWS)

# SYNTHESIS
PART_synth_INPUTS = $(PART_JSON) $(call design_files,$(PART_JSON)) $(PART_SDC) $(wildcard $(dir $(PART_SDC))*.tcl) \
                    tools/synth.tcl $(PART_SETTINGS)
$(PART_RESULTS)/1_2_yosys.v: $(STAMPS)/PART_synth.sha256
	mkdir -p $(PART_WORK)/synth
	$(PART_ORFS) $(SYNTH_RUN) SYNTH_DIR=$(PART_WORK)/synth > $(PART_WORK)/synth/synth.log 2>&1 || { tail -30 $(PART_WORK)/synth/synth.log; exit 1; }
	mkdir -p $(PART_RESULTS)
	cp $(PART_WORK)/synth/ddmp_part.v $(PART_RESULTS)/1_2_yosys.v
	cp $(PART_SDC) $(PART_RESULTS)/1_2_yosys.sdc

TOP_synth_INPUTS = $(TOP_JSON) $(call design_files,$(TOP_JSON)) $(TOP_SDC) $(wildcard $(dir $(TOP_SDC))*.tcl) \
                   tools/synth.tcl $(TOP_SETTINGS) $(PART_VIEWS)
$(TOP_RESULTS)/1_2_yosys.v: $(STAMPS)/TOP_synth.sha256
	mkdir -p $(TOP_WORK)/synth
	$(TOP_ORFS) $(SYNTH_RUN) SYNTH_DIR=$(TOP_WORK)/synth > $(TOP_WORK)/synth/synth.log 2>&1 || { tail -30 $(TOP_WORK)/synth/synth.log; exit 1; }
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_WORK)/synth/ddmp_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

# STAGES
# $(1) level, $(2) stage, $(3) stage before, $(4) hooks read there
define stage
$(1)_$(2)_INPUTS = $$($(1)_RESULTS)/$(3) $$($(1)_SETTINGS) $(4)
$$($(1)_RESULTS)/$(2).odb: $$(STAMPS)/$(1)_$(2).sha256
	$$($(1)_ORFS) do-$(2)
endef

define level
$(call stage,$(1),1_synth,1_2_yosys.v,flow/kept_cells.tcl)
$(call stage,$(1),2_1_floorplan,1_synth.odb,flow/$(2)/outline.tcl flow/scan_cells.tcl flow/tracks.tcl flow/fastroute.tcl)
$(call stage,$(1),2_2_floorplan_macro,2_1_floorplan.odb,flow/$(2)/macros.tcl)
$(call stage,$(1),2_3_floorplan_tapcell,2_2_floorplan_macro.odb,flow/rows.tcl)
$(call stage,$(1),2_4_floorplan_pdn,2_3_floorplan_tapcell.odb,flow/$(2)/pdn.tcl flow/after_grid.tcl $(wildcard flow/$(2)/taps.tcl flow/$(2)/partition_feeds.tcl))
$(call stage,$(1),2_floorplan,2_4_floorplan_pdn.odb,)
	$$($(1)_ORFS) do-2_floorplan.sdc
$(call stage,$(1),3_1_place_gp_skip_io,2_floorplan.odb,flow/scan_chains.tcl)
$(call stage,$(1),3_2_place_iop,3_1_place_gp_skip_io.odb,flow/$(2)/pins.tcl)
$(call stage,$(1),3_3_place_gp,3_2_place_iop.odb,flow/free_kept_cells.tcl $(wildcard flow/$(2)/scan_ends.tcl))
$(call stage,$(1),3_4_place_resized,3_3_place_gp.odb,flow/keep_freed_cells.tcl)
$(call stage,$(1),3_5_place_dp,3_4_place_resized.odb,)
$(call stage,$(1),3_place,3_5_place_dp.odb,)
	$$($(1)_ORFS) do-3_place.sdc
$(call stage,$(1),4_1_cts,3_place.odb,flow/after_tree.tcl flow/timing_modes.tcl flow/sram_clock_lead.tcl flow/sram_clocks.tcl flow/clock_slew_repair.tcl \
  $(wildcard $(dir $($(1)_SDC))*.sdc $(dir $($(1)_SDC))*.tcl))
$(call stage,$(1),4_cts,4_1_cts.odb,)
$(call stage,$(1),5_1_grt,4_cts.odb,$(wildcard flow/$(2)/port_buffers.tcl) \
  $(if $(wildcard flow/$(2)/antennas.tcl),flow/$(2)/antennas.tcl flow/timing_modes.tcl \
  $(wildcard $(dir $($(1)_SDC))*.sdc $(dir $($(1)_SDC))*.tcl)))
$(call stage,$(1),5_2_route,5_1_grt.odb,)
$(call stage,$(1),5_3_fillcell,5_2_route.odb,)

# The last setup and hold misses of every mode are repaired on the routed
# database, on extracted wires, before fill; a level may then give clock
# buffer inputs over a slew threshold a repeater (flow/clock_slew_routed.tcl).
$(1)_5_route_INPUTS = $$($(1)_RESULTS)/5_3_fillcell.odb $$($(1)_SETTINGS) flow/route_repair.tcl flow/timing_modes.tcl \
  flow/clock_slew_routed.tcl \
  $(ROUTE_REPAIR_TCL) $(wildcard $(dir $($(1)_SDC))*.sdc $(dir $($(1)_SDC))*.tcl)
$$($(1)_RESULTS)/5_route.odb: $$(STAMPS)/$(1)_5_route.sha256
	$$($(1)_ORFS) run RUN_SCRIPT=flow/route_repair.tcl RUN_LOG_NAME_STEM=5_4_route_repair ROUTE_REPAIR_TCL=$(ROUTE_REPAIR_TCL)
	$$($(1)_ORFS) do-5_route.sdc
$(call stage,$(1),6_1_fill,5_route.odb,)
	$$($(1)_ORFS) do-6_1_fill.sdc

# The final stage writes the DEF and netlist and extracts the wires.
$(1)_final_INPUTS = $$($(1)_RESULTS)/6_1_fill.odb $$($(1)_SETTINGS)
$$($(1)_RESULTS)/6_final.def: $$(STAMPS)/$(1)_final.sha256
	$$($(1)_ORFS) do-6_final.sdc do-6_report
$$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.sdc $$($(1)_RESULTS)/6_final.v $$($(1)_RESULTS)/6_final.spef: $$($(1)_RESULTS)/6_final.def ;

$(1)_gds_INPUTS = $$($(1)_RESULTS)/6_final.def $$($(1)_SETTINGS)
$$($(1)_RESULTS)/6_final.gds: $$(STAMPS)/$(1)_gds.sha256
	$$($(1)_ORFS) do-gds

# FILL
# The kit's density rules want fill on Activ and every metal. It goes into
# the GDS alone, in the level's top cell, after the routed ECO: flow/fill.py
# draws a scratch layout of what fill must keep clear of, the kit's filler
# fills its top metals, flow/fill.py fills Activ and Metal1 to Metal5, and
# the fill shapes join the routed GDS. The database and its DEF hold no
# fill.
$(1)_fill_INPUTS = $$($(1)_RESULTS)/6_final.gds flow/fill.py flow/flow.mk $$($(1)_FILL_INPUTS)
$$($(1)_WORK)/fill/$(2).gds: $$(STAMPS)/$(1)_fill.sha256
	mkdir -p $$(@D)
	rm -f $$@ $$(@D)/scratch_filled.gds
	$$(FILL_PYTHON) flow/fill.py scratch --gds $$($(1)_RESULTS)/6_final.gds --top $(2) --out $$(@D)/scratch.gds \
	  $$($(1)_FILL_ARGS) > $$(@D)/fill.log 2>&1 || { tail -5 $$(@D)/fill.log; exit 1; }
	$$(KIT_FILLER) -rd output_file=$$(@D)/scratch_filled.gds $$(@D)/scratch.gds >> $$(@D)/fill.log 2>&1 \
	  && test -s $$(@D)/scratch_filled.gds || { tail -5 $$(@D)/fill.log; exit 1; }
	$$(FILL_PYTHON) flow/fill.py merge --gds $$($(1)_RESULTS)/6_final.gds --top $(2) --filled $$(@D)/scratch_filled.gds \
	  --out $$@ --report $$(@D)/fill.rpt --shapes $$(@D)/fill_shapes.txt >> $$(@D)/fill.log 2>&1 || { tail -5 $$(@D)/fill.log; exit 1; }

# Sign-off reads the final layout from the level's final folder: the
# database's DEF and the filled GDS.
$$($(1)_WORK)/final/$(2).gds: $$($(1)_WORK)/fill/$(2).gds
	mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_WORK)/final/$(2).%: $$($(1)_RESULTS)/6_final.%
	mkdir -p $$(@D)
	cp $$< $$@

# STAGE SUMMARIES
$(1)_summary_INPUTS = $$($(1)_SETTINGS) flow/stage_report.tcl flow/sram_clocks.tcl flow/stagger_report.tcl \
                      flow/timing_modes.tcl $(wildcard $(dir $($(1)_SDC))*.sdc $(dir $($(1)_SDC))*.tcl)
$$($(1)_REPORTS)/%_summary.rpt: $$($(1)_RESULTS)/%.odb $$(STAMPS)/$(1)_summary.sha256
	$$($(1)_ORFS) run RUN_SCRIPT=flow/stage_report.tcl RUN_LOG_NAME_STEM=$$*_summary REPORT_STAGE=$$*

$(1)_report_INPUTS = $$($(1)_RESULTS)/3_place.odb $$($(1)_SETTINGS) flow/place_report.tcl
$$($(1)_REPORTS)/3_place_timing.rpt: $$(STAMPS)/$(1)_report.sha256
	$$($(1)_ORFS) run RUN_SCRIPT=flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

# The placed DEF serves the early sign-off checks, the floorplan check and
# the picture, which openroad draws, as it does not read the router's
# database.
$(1)_def_INPUTS = $$($(1)_RESULTS)/3_place.odb $$($(1)_SETTINGS) flow/def.tcl
$$($(1)_RESULTS)/3_place.def: $$(STAMPS)/$(1)_def.sha256
	$$($(1)_ORFS) run RUN_SCRIPT=flow/def.tcl RUN_LOG_NAME_STEM=3_place_def PLACED_DEF=$$@

# The placed netlist goes to the equivalence check.
$(1)_netlist_INPUTS = $$($(1)_RESULTS)/3_place.odb $$($(1)_SETTINGS) flow/netlist.tcl
$$($(1)_RESULTS)/3_place.v: $$(STAMPS)/$(1)_netlist.sha256
	$$($(1)_ORFS) run RUN_SCRIPT=flow/netlist.tcl RUN_LOG_NAME_STEM=3_place_netlist PLACED_NETLIST=$$@

$(1)_image_INPUTS = $$($(1)_RESULTS)/3_place.def $$($(1)_SETTINGS) flow/image.tcl
$$(IMG_DIR)/$(2)_placed.png: $$(STAMPS)/$(1)_image.sha256
	mkdir -p $$(IMG_DIR)
	QT_QPA_PLATFORM=offscreen $$($(1)_ORFS) run RUN_SCRIPT=flow/image.tcl RUN_LOG_NAME_STEM=3_place_image \
	  OPENROAD_EXE=$$(shell command -v openroad) IMAGE_DEF=$$($(1)_RESULTS)/3_place.def IMAGE_PNG=$$@

$(1)_routed_image_INPUTS = $$($(1)_RESULTS)/6_final.def $$($(1)_SETTINGS) flow/image.tcl
$$(IMG_DIR)/$(2)_routed.png: $$(STAMPS)/$(1)_routed_image.sha256
	mkdir -p $$(IMG_DIR)
	QT_QPA_PLATFORM=offscreen $$($(1)_ORFS) run RUN_SCRIPT=flow/image.tcl RUN_LOG_NAME_STEM=6_final_image \
	  OPENROAD_EXE=$$(shell command -v openroad) IMAGE_DEF=$$($(1)_RESULTS)/6_final.def IMAGE_PNG=$$@
endef

# The partition's TopMetal2 fill leaves free the bands where the top's
# supply straps cross it, which it reads from the top's placed DEF. Its fill
# keeps no clearance from clock nets: 5 um on their pin patches' layer and
# 3 um on the layers beside them, as at the top, took the partition's
# Metal2 to 31.4% and Metal3 to 34.7% after fill, under the 35% minimum.
FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_FILLER = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
  klayout -n sg13g2 -zz -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py -rd no_activ -rd no_metal
PART_FILL_INPUTS = $(TOP_RESULTS)/3_place.def
PART_FILL_ARGS = --crossings $(TOP_RESULTS)/3_place.def

# The top's clock nets keep fill 5 um off their pin patches (the DEF's RECT
# shapes at their pins) on the patches' layer and 3 um on the layers above
# and below. With fill at the metal spacing, the extraction with grounded
# fill put 115 ps more on the top's tree to the readout registers and 70 ps
# more on the partitions' trees, and the ports' hold in shift at fast fell
# from +0.046 to -0.001 ns. A sg13g2_buf_8 driving 0.11 pF of tree wire
# (0.159 ns of slew at slow without fill) reached 0.2027 ns with fill at
# 1.5 and 1 um, 0.2018 ns at 2.5 and 1.5 um, and 0.1982 ns at 5 and 3 um.
# Bands that wide along every clock wire would take 34 to 43% of the
# outline on Metal1 to Metal5, more than the fill can spare. Clock nets with
# a millimetre of wire or more keep fill 10 um off all their wires on their
# own layer and 8 um on the two layers above and below: a 1.5 mm ring_clk
# trunk net on Metal5 read 0.1712 ns of slew at slow without fill and
# 0.2135 ns with fill at its wires.
TOP_FILL_INPUTS = $(TOP_RESULTS)/6_final.def
TOP_FILL_ARGS = --clock-def $(TOP_RESULTS)/6_final.def --clock-clearance 5.0 --clock-clearance-adjacent 3.0 \
  --clock-long-um 1000 --clock-long-clearance 10.0 --clock-long-clearance-adjacent 8.0 --clock-long-reach 2

$(eval $(call level,PART,ddmp_part))
$(eval $(call level,TOP,ddmp_top))

# PARTITION VIEWS
# One session a corner, so that each view gets its own corner's delays.
# The views are written from an SDC without the partition's driving cells,
# whose delay the model would otherwise count into every arc. They come
# from the routed partition, with its clock tree in every arc, unless
# PART_VIEW_STAGE names an earlier stage (3_place for a quick top).
PART_VIEW_STAGE ?= 6_final
PART_views_INPUTS = $(PART_RESULTS)/$(PART_VIEW_STAGE).odb $(PART_RESULTS)/$(PART_VIEW_STAGE).sdc $(PART_SETTINGS) \
                    flow/abstract.tcl flow/corner_spef.tcl
$(PART_WORK)/views/ddmp_part_%.lib: $(STAMPS)/PART_views.sha256
	grep -v '^set_driving_cell' $(PART_RESULTS)/$(PART_VIEW_STAGE).sdc > $(PART_RESULTS)/abstract.sdc
	$(PART_ORFS) run RUN_SCRIPT=flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$* CORNERS=$* ABSTRACT_DIR=$(PART_WORK)/views \
	  VIEW_STAGE=$(PART_VIEW_STAGE)

$(PART_WORK)/views/ddmp_part.lef: $(PART_WORK)/views/ddmp_part_slow.lib

# The top's GDS takes in the routed partition's.
$(PART_WORK)/views/ddmp_part.gds: $(PART_WORK)/final/ddmp_part.gds
	cp $< $@

TOP_gds_INPUTS += $(PART_WORK)/views/ddmp_part.gds

# The top's stagger balance after the tree counts the partition's flip-flops
# in the netlist of its views.
TOP_4_1_cts_INPUTS += flow/stagger_balance.tcl $(PART_RESULTS)/$(PART_VIEW_STAGE).v
