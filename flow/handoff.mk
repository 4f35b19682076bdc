# HAND-OFF VIEWS
# Each level's routed database gives the views that a level above, or the
# next team, builds on: GDS, LEF, netlist, the functional SDC, and Liberty
# and SPEF for each corner. Liberty is written in a session of its own for
# each corner, since a session with several corners gives every view the
# slow corner's clock-to-output. It is written from the SDC without the
# set_driving_cell lines, whose delay would otherwise go into every arc.
HANDOFF = $(BUILD_DIR)/handoff
HANDOFF_CORNERS = slow typ fast

.PHONY: handoff handoff-part handoff-top
handoff: handoff-part handoff-top

# $(1) level, $(2) design name, $(3) target suffix, $(4) views that the
# level's timing reads, $(5) settings that point the flow at them
define handoff
$(1)_HANDOFF = $$(HANDOFF)/$(2)
$(1)_HANDOFF_FILES = $$(addprefix $$($(1)_HANDOFF)/$(2),.gds .lef .v .sdc \
                       $$(foreach corner,$$(HANDOFF_CORNERS),_$$(corner).lib _$$(corner).spef))

handoff-$(3): $$($(1)_HANDOFF_FILES)

$$($(1)_HANDOFF)/$(2).gds: $$($(1)_WORK)/final/$(2).gds
	mkdir -p $$(@D)
	cp $$< $$@

# The final DEF's rule also writes the netlist and the SDC.
$$($(1)_HANDOFF)/$(2).v: $$($(1)_WORK)/final/$(2).def
	mkdir -p $$(@D)
	cp $$($(1)_RESULTS)/6_final.v $$@

$$($(1)_HANDOFF)/$(2).sdc: $$($(1)_WORK)/final/$(2).def
	mkdir -p $$(@D)
	cp $$($(1)_RESULTS)/6_final.sdc $$@

$$($(1)_HANDOFF)/$(2)_%.lib $$($(1)_HANDOFF)/$(2)_%.spef: $$($(1)_WORK)/final/$(2).def flow/handoff.tcl flow/corner_spef.tcl $(4)
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$($(1)_RESULTS)/6_final.sdc > $$($(1)_RESULTS)/handoff_$$*.sdc
	$$($(1)_ORFS) run RUN_SCRIPT=flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$$* CORNERS=$$* $(5) \
	  HANDOFF_DIR=$$(abspath $$(@D)) HANDOFF_SDC=handoff_$$*.sdc > $$($(1)_WORK)/handoff_$$*.log 2>&1 \
	  || { tail -30 $$($(1)_WORK)/handoff_$$*.log; exit 1; }
	test -s $$($(1)_HANDOFF)/$(2)_$$*.lib

$$($(1)_HANDOFF)/$(2).lef: $$($(1)_HANDOFF)/$(2)_slow.lib
endef

$(eval $(call handoff,PART,ddmp_part,part))
# The top is timed with the routed partition's own hand-off Liberty.
$(eval $(call handoff,TOP,ddmp_top,top,$$(PART_HANDOFF)/ddmp_part_%.lib,HARD_BLOCK_VIEWS=$$(PART_HANDOFF)/ddmp_part))
