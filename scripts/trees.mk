# CLOCK TREES
# A reading of each level's trees from root to leaf (scripts/clock_tree.tcl
# for the timer's view, scripts/clock_tree_summary.py for stages, cells,
# wires from the routed DEF, insertion, the SRAM clock pins and the tree that
# two stagger groups share). Every mode at slow and fast on the sign-off
# corner capacitance, and func at slow with the fill as grounded metal, whose
# insertion the summary sets beside the one without fill.
TREE_OUT = $(CHECK_OUT)/clock_trees
TREE_MODES = func capture shift
TREE_CORNERS = slow fast

.PHONY: clock-trees clock-trees-part clock-trees-top

# $(1) level, $(2) its timing settings, $(3) output folder, $(4) modes,
# $(5) corners, $(6) and $(7) the parasitics of the level and of the block,
# each up to the corner's name
define tree_sessions
	mkdir -p $(3)
	for mode in $(4); do for corner in $(5); do \
	  rm -f $(3)/$${mode}_$$corner.tree; \
	  THREADS=$(THREADS) CORNER=$$corner SDC=sdc/$(1)/$$mode.sdc LIB_SETTINGS=$(FLAT_OUT)/$(1).libraries REPORT_DIR=$(3) \
	    $(2) SPEF=$(6)$$corner.spef BLOCK_SPEF=$(7)$$corner.spef $(TIMING_RUN) scripts/clock_tree.tcl > $(3)/$${mode}_$$corner.log 2>&1 \
	    || { tail -3 $(3)/$${mode}_$$corner.log; exit 1; }; \
	done; done
endef

# $(1) level, $(2) output folder, $(3) DEF arguments
define tree_summaries
	for mode in $(TREE_MODES); do for corner in $(TREE_CORNERS); do \
	  compare=; \
	  if [ $$mode = func ] && [ $$corner = slow ]; then compare="--compare $(2)/fill/func_slow.tree"; fi; \
	  $(PYTHON) scripts/clock_tree_summary.py --tree $(2)/$${mode}_$$corner.tree $(3) $$compare \
	    --out $(2)/$${mode}_$$corner.summary > /dev/null || exit 1; \
	done; done
	@echo "clock trees of $(1): $(2)/*.summary"
endef

clock-trees: clock-trees-part clock-trees-top

clock-trees-part: $(FLAT_OUT)/ddmp_part.libraries $(PART_CORNER_SPEFS) $(PART_FILL_DIR)/ddmp_part_slow.spef
	$(call tree_sessions,ddmp_part,$(FLAT_PART_TIMING),$(TREE_OUT)/ddmp_part,$(TREE_MODES),$(TREE_CORNERS),$(CORNER_SPEF_OUT)/ddmp_part_,)
	$(call tree_sessions,ddmp_part,$(FLAT_PART_TIMING),$(TREE_OUT)/ddmp_part/fill,func,slow,$(PART_FILL_DIR)/ddmp_part_,)
	$(call tree_summaries,ddmp_part,$(TREE_OUT)/ddmp_part,--def - $(PART_WORK)/final/ddmp_part.def)

clock-trees-top: $(FLAT_OUT)/ddmp_top.libraries flat-top-views $(PART_CORNER_SPEFS) $(TOP_CORNER_SPEFS) \
    $(PART_FILL_DIR)/ddmp_part_slow.spef $(TOP_FILL_DIR)/ddmp_top_slow.spef
	$(call tree_sessions,ddmp_top,$(FLAT_TOP_TIMING),$(TREE_OUT)/ddmp_top,$(TREE_MODES),$(TREE_CORNERS),$(CORNER_SPEF_OUT)/ddmp_top_,$(CORNER_SPEF_OUT)/ddmp_part_)
	$(call tree_sessions,ddmp_top,$(FLAT_TOP_TIMING),$(TREE_OUT)/ddmp_top/fill,func,slow,$(TOP_FILL_DIR)/ddmp_top_,$(PART_FILL_DIR)/ddmp_part_)
	$(call tree_summaries,ddmp_top,$(TREE_OUT)/ddmp_top,--def - $(TOP_WORK)/final/ddmp_top.def --def u_part $(PART_WORK)/final/ddmp_part.def)
