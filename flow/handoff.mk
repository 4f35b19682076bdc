# HAND-OFF VIEWS
# Each level's routed database gives the views that a level above, or the
# next team, builds on: GDS, LEF, netlist, the functional SDC and the SDC
# of every mode, and Liberty and SPEF for each corner. Liberty is written in
# a session of its own for each corner, since a session with several
# corners gives every view the slow corner's clock-to-output. It is written
# from the SDC without the set_driving_cell lines, whose delay would
# otherwise go into every arc.
#
# The reports beside them: timing of every mode at slow and fast, the top
# flat with the partitions' netlists, the scan chains of each level as
# traced on the final layout, the stagger groups, and static IR of every
# mode. The stagger and IR reports take the outputs of their project checks,
# which run again first where the final layout is newer. A manifest lists
# every file with its checksum, the commit and the run.
HANDOFF = $(BUILD_DIR)/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func bist capture shift
HANDOFF_TIMING_CORNERS = slow fast
HANDOFF_SESSIONS ?= 4
HANDOFF_THREADS ?= 3
HANDOFF_EXCERPTS ?= runs/excerpts/handoff

.PHONY: handoff handoff-views handoff-part handoff-top handoff-excerpts

# Sessions run side by side, HANDOFF_SESSIONS at a time.
handoff:
	$(MAKE) --no-print-directory -j$(HANDOFF_SESSIONS) handoff-views
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --build $(BUILD_DIR) --goals "$(or $(MAKECMDGOALS),handoff)" \
	  --layout $(PART_WORK)/final/ddmp_part.def --layout $(TOP_WORK)/final/ddmp_top.def

handoff-views: handoff-part handoff-top handoff-fill $(HANDOFF)/scan_stagger.rpt $(HANDOFF)/ir_static.rpt

# 0 when an output of $(1) is missing or older than an input of $(2)
handoff_stale = ( for output in $(1); do [ -s $$output ] || exit 0; \
                  for input in $(2); do [ $$output -nt $$input ] || exit 0; done; done; exit 1 )

# $(1) level, $(2) design name, $(3) target suffix, $(4) views that the
# level's timing reads, $(5) settings that point the flow at them, $(6) the
# flat timing settings of the level, $(7) other files that they name
define handoff
$(1)_HANDOFF = $$(HANDOFF)/$(2)
$(1)_HANDOFF_FILES = $$(addprefix $$($(1)_HANDOFF)/$(2),.gds .lef .v .sdc $$(HANDOFF_MODES:%=_%.sdc) _scan_chains.tsv \
                       $$(foreach corner,$$(HANDOFF_CORNERS),_$$(corner).lib _$$(corner).spef))
$(1)_HANDOFF_TIMING = $$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(HANDOFF_TIMING_CORNERS), \
                        $$($(1)_HANDOFF)/timing/$(2)_$$(mode)_$$(corner).rpt))
$(1)_HANDOFF_SDC_FILES = $$(wildcard $$(dir $$($(1)_SDC))*.sdc $$(dir $$($(1)_SDC))*.tcl)

handoff-$(3): $$($(1)_HANDOFF_FILES) $$($(1)_HANDOFF)/timing/$(2)_timing_summary.rpt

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
	$$($(1)_ORFS) run RUN_SCRIPT=flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$$* CORNERS=$$* $(5) NUM_CORES=$$(HANDOFF_THREADS) \
	  HANDOFF_DIR=$$(abspath $$(@D)) HANDOFF_SDC=handoff_$$*.sdc > $$($(1)_WORK)/handoff_$$*.log 2>&1 \
	  || { tail -30 $$($(1)_WORK)/handoff_$$*.log; exit 1; }
	test -s $$($(1)_HANDOFF)/$(2)_$$*.lib

$$($(1)_HANDOFF)/$(2).lef: $$($(1)_HANDOFF)/$(2)_slow.lib

# MODE CONSTRAINTS
$$($(1)_HANDOFF)/$(2)_%.sdc: $$($(1)_WORK)/final/$(2).def scripts/handoff_sdc.tcl flow/timing_modes.tcl $$($(1)_HANDOFF_SDC_FILES)
	mkdir -p $$(@D)
	$$($(1)_ORFS) run RUN_SCRIPT=scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$* NUM_CORES=$$(HANDOFF_THREADS) \
	  HANDOFF_MODE=$$* HANDOFF_SDC_OUT=$$(abspath $$@).new > $$($(1)_WORK)/handoff_sdc_$$*.log 2>&1 \
	  || { tail -30 $$($(1)_WORK)/handoff_sdc_$$*.log; exit 1; }
	grep -q '^create_clock' $$@.new
	mv $$@.new $$@

# SCAN CHAINS
$$($(1)_HANDOFF)/$(2)_scan_chains.tsv: $$($(1)_WORK)/final/$(2).def scripts/handoff_chains.tcl
	mkdir -p $$(@D)
	$$($(1)_ORFS) run RUN_SCRIPT=scripts/handoff_chains.tcl RUN_LOG_NAME_STEM=handoff_chains NUM_CORES=$$(HANDOFF_THREADS) \
	  HANDOFF_CHAINS=$$(abspath $$@).new > $$($(1)_WORK)/handoff_chains.log 2>&1 \
	  || { tail -30 $$($(1)_WORK)/handoff_chains.log; exit 1; }
	mv $$@.new $$@

# TIMING
# One session of the flat timing's own linking for each mode and corner,
# on the hand-off SPEF of that corner. A session that fails leaves no
# report, and the summary then fails.
$$($(1)_HANDOFF)/timing/$(2)_%.rpt: $$($(1)_WORK)/final/$(2).def $$($(1)_HANDOFF)/$(2)_slow.spef $$($(1)_HANDOFF)/$(2)_fast.spef \
    $$$$(FLAT_OUT)/$(2).libraries scripts/handoff_timing.tcl scripts/flat_design.tcl $$($(1)_HANDOFF_SDC_FILES) $(7)
	mkdir -p $$(@D) $$($(1)_WORK)/handoff_timing
	rm -f $$@
	mode=$$(word 1,$$(subst _, ,$$*)); corner=$$(word 2,$$(subst _, ,$$*)); \
	THREADS=$$(HANDOFF_THREADS) CORNER=$$$$corner SDC=$$(dir $$($(1)_SDC))$$$$mode.sdc LIB_SETTINGS=$$(FLAT_OUT)/$(2).libraries \
	  $(6) HANDOFF_REPORT=$$@.new $$(TIMING_RUN) scripts/handoff_timing.tcl > $$($(1)_WORK)/handoff_timing/$$*.log 2>&1 \
	  || { tail -30 $$($(1)_WORK)/handoff_timing/$$*.log; exit 1; }
	mv $$@.new $$@

$$($(1)_HANDOFF)/timing/$(2)_timing_summary.rpt: $$($(1)_HANDOFF_TIMING) scripts/handoff_summary.py
	$$(PYTHON) scripts/handoff_summary.py --design $(2) --modes $$(HANDOFF_MODES) --corners $$(HANDOFF_TIMING_CORNERS) \
	  --dir $$(@D) --out $$@
endef

$(eval $(call handoff,PART,ddmp_part,part,,,$$(FLAT_PART_TIMING) SPEF=$$(PART_HANDOFF)/ddmp_part_$$$$corner.spef))
# The top is timed with the routed partition's own hand-off Liberty, and
# flat with the partition's netlist and hand-off SPEF.
$(eval $(call handoff,TOP,ddmp_top,top,$$(PART_HANDOFF)/ddmp_part_%.lib,HARD_BLOCK_VIEWS=$$(PART_HANDOFF)/ddmp_part,$$(FLAT_TOP_TIMING) \
  NETLIST=$$(TOP_RESULTS)/6_final.v SPEF=$$(TOP_HANDOFF)/ddmp_top_$$$$corner.spef BLOCK_SPEF=$$(PART_HANDOFF)/ddmp_part_$$$$corner.spef, \
  $$(PART_HANDOFF)/ddmp_part_slow.spef $$(PART_HANDOFF)/ddmp_part_fast.spef $$(PART_RESULTS)/6_final.v))

# TIMING WITH FILL
# The fill lives in the GDS alone, and the timing above reads the
# database's extraction without it. Each level's SPEF of each corner is
# extracted again with every metal fill shape of its GDS added as grounded
# metal (flow/fill_spef.tcl), every mode is timed again on it at slow and
# fast, the top flat with the partitions' filled SPEF, and
# scripts/fill_timing.py sets each worst slack beside the one without fill
# and fails on a negative one.
FILL_TIMING_CORNERS = $(HANDOFF_TIMING_CORNERS)
FILL_NOTE = every metal fill shape of the GDS, extracted as grounded metal (a bound, not the timing of record)

# $(1) level, $(2) design name, $(3) target suffix, $(4) views that the
# level's extraction session reads, $(5) settings that point the flow at
# them, $(6) the flat timing settings of the level with filled SPEF, $(7)
# other files that they name
define fill_timing
$(1)_FILL_DIR = $$($(1)_HANDOFF)/fill
$(1)_FILL_TIMING = $$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(FILL_TIMING_CORNERS), \
                     $$($(1)_FILL_DIR)/timing/$(2)_$$(mode)_$$(corner).rpt))

handoff-fill-$(3): $$($(1)_FILL_DIR)/$(2)_fill_timing.rpt

$$($(1)_FILL_DIR)/$(2)_%.spef: $$($(1)_WORK)/final/$(2).gds $$($(1)_WORK)/final/$(2).def flow/fill_spef.tcl flow/corner_spef.tcl $(4)
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$($(1)_RESULTS)/6_final.sdc > $$($(1)_RESULTS)/fill_$$*.sdc
	$$($(1)_ORFS) run RUN_SCRIPT=flow/fill_spef.tcl RUN_LOG_NAME_STEM=fill_spef_$$* CORNERS=$$* $(5) NUM_CORES=$$(HANDOFF_THREADS) \
	  HANDOFF_SDC=fill_$$*.sdc FILL_SHAPES=$$(abspath $$($(1)_WORK)/fill/fill_shapes.txt) FILL_SPEF=$$(abspath $$@).new \
	  > $$($(1)_WORK)/fill_spef_$$*.log 2>&1 || { tail -30 $$($(1)_WORK)/fill_spef_$$*.log; exit 1; }
	mv $$@.new $$@

$$($(1)_FILL_DIR)/timing/$(2)_%.rpt: $$($(1)_FILL_DIR)/$(2)_slow.spef $$($(1)_FILL_DIR)/$(2)_fast.spef \
    $$$$(FLAT_OUT)/$(2).libraries scripts/handoff_timing.tcl scripts/flat_design.tcl $$($(1)_HANDOFF_SDC_FILES) $(7)
	mkdir -p $$(@D) $$($(1)_WORK)/fill_timing
	rm -f $$@
	mode=$$(word 1,$$(subst _, ,$$*)); corner=$$(word 2,$$(subst _, ,$$*)); \
	THREADS=$$(HANDOFF_THREADS) CORNER=$$$$corner SDC=$$(dir $$($(1)_SDC))$$$$mode.sdc LIB_SETTINGS=$$(FLAT_OUT)/$(2).libraries \
	  $(6) HANDOFF_REPORT=$$@.new HANDOFF_FILL="$$(FILL_NOTE)" $$(TIMING_RUN) scripts/handoff_timing.tcl \
	  > $$($(1)_WORK)/fill_timing/$$*.log 2>&1 \
	  || { tail -30 $$($(1)_WORK)/fill_timing/$$*.log; exit 1; }
	mv $$@.new $$@

$$($(1)_FILL_DIR)/timing/$(2)_timing_summary.rpt: $$($(1)_FILL_TIMING) scripts/handoff_summary.py
	$$(PYTHON) scripts/handoff_summary.py --design $(2) --modes $$(HANDOFF_MODES) --corners $$(FILL_TIMING_CORNERS) \
	  --dir $$(@D) --out $$@ --fill "$$(FILL_NOTE)"

$$($(1)_FILL_DIR)/$(2)_fill_timing.rpt: $$($(1)_FILL_DIR)/timing/$(2)_timing_summary.rpt \
    $$($(1)_HANDOFF)/timing/$(2)_timing_summary.rpt scripts/fill_timing.py
	$$(PYTHON) scripts/fill_timing.py --design $(2) --without $$($(1)_HANDOFF)/timing/$(2)_timing_summary.rpt \
	  --with $$< --modes $$(HANDOFF_MODES) --corners $$(FILL_TIMING_CORNERS) --out $$@.new || { mv $$@.new $$@.failed; exit 1; }
	mv $$@.new $$@
endef

$(eval $(call fill_timing,PART,ddmp_part,part,,,$$(FLAT_PART_TIMING) SPEF=$$(PART_FILL_DIR)/ddmp_part_$$$$corner.spef))
$(eval $(call fill_timing,TOP,ddmp_top,top,$$(PART_HANDOFF)/ddmp_part_%.lib,HARD_BLOCK_VIEWS=$$(PART_HANDOFF)/ddmp_part,$$(FLAT_TOP_TIMING) \
  NETLIST=$$(TOP_RESULTS)/6_final.v SPEF=$$(TOP_FILL_DIR)/ddmp_top_$$$$corner.spef BLOCK_SPEF=$$(PART_FILL_DIR)/ddmp_part_$$$$corner.spef, \
  $$(PART_FILL_DIR)/ddmp_part_slow.spef $$(PART_FILL_DIR)/ddmp_part_fast.spef $$(PART_RESULTS)/6_final.v))

.PHONY: handoff-fill handoff-fill-part handoff-fill-top fill-timing-selftest
handoff-fill: handoff-fill-part handoff-fill-top

# The comparison gets made-up summaries: a sound pair must pass, then a
# negative slack with fill, a row missing with fill and a summary that
# reports a failure must each fail.
FILL_SELFTEST = $(HANDOFF)/fill-selftest
FILL_MADE_UP_HEAD = 'mode     corner setup_wns  setup_tns setup_viol  hold_wns  hold_tns hold_viol flop_setup max_borrow'
FILL_MADE_UP_ROWS = 'func     slow       0.000      0.000          0     0.178     0.000         0      0.439      1.452' \
                    'func     fast       0.000      0.000          0     0.051     0.000         0      1.669      0.714'
fill-timing-selftest:
	mkdir -p $(FILL_SELFTEST)
	printf '%s\n' $(FILL_MADE_UP_HEAD) $(FILL_MADE_UP_ROWS) > $(FILL_SELFTEST)/without.rpt
	cp $(FILL_SELFTEST)/without.rpt $(FILL_SELFTEST)/sound.rpt
	sed 's/0.051/-0.004/' $(FILL_SELFTEST)/without.rpt > $(FILL_SELFTEST)/negative.rpt
	grep -v ' fast ' $(FILL_SELFTEST)/without.rpt > $(FILL_SELFTEST)/missing.rpt
	( cat $(FILL_SELFTEST)/without.rpt; echo 'FAIL func slow: no report' ) > $(FILL_SELFTEST)/failed.rpt
	$(PYTHON) scripts/fill_timing.py --design made_up --without $(FILL_SELFTEST)/without.rpt --with $(FILL_SELFTEST)/sound.rpt \
	  --modes func --corners slow fast --out $(FILL_SELFTEST)/sound.out
	for fault in negative missing failed; do \
	  ! $(PYTHON) scripts/fill_timing.py --design made_up --without $(FILL_SELFTEST)/without.rpt --with $(FILL_SELFTEST)/$$fault.rpt \
	    --modes func --corners slow fast --out $(FILL_SELFTEST)/$$fault.out > /dev/null || exit 1; \
	done
	grep -q '^FAIL func fast: hold_wns with fill is -0.004 ns' $(FILL_SELFTEST)/negative.out
	grep -q '^FAIL with fill: no row for func fast' $(FILL_SELFTEST)/missing.out
	grep -q '^FAIL with fill: .* reports a failure' $(FILL_SELFTEST)/failed.out
	@echo "PASS fill timing self-test: the negative slack, the missing row and the failed summary failed"

# STAGGER AND CHAINS
# The stagger check also reads the fill SPEFs, which are made here first,
# so that the check's own make does not write them beside this one's.
STAGGER_FLOPS = $(STAGGER_CORNERS:%=$(STAGGER_OUT)/%.flops) $(FILL_BOUND_CORNERS:%=$(STAGGER_FILL_OUT)/%.flops)
HANDOFF_FLAT_INPUTS = $(PART_RESULTS)/6_final.v $(PART_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef \
                      $(PART_FILL_SPEFS) $(TOP_FILL_SPEFS) scripts/stagger.tcl scripts/flat_design.tcl sdc/ddmp_top/shift.sdc

$(HANDOFF)/scan_stagger.rpt: $(PART_HANDOFF)/ddmp_part_scan_chains.tsv $(TOP_HANDOFF)/ddmp_top_scan_chains.tsv scripts/handoff_scan.py \
    $$(PART_FILL_SPEFS) $$(TOP_FILL_SPEFS)
	if $(call handoff_stale,$(STAGGER_FLOPS),$(HANDOFF_FLAT_INPUTS)); then \
	  $(MAKE) --no-print-directory check-stagger || echo "stagger check failed, see the summaries in $(STAGGER_OUT)"; \
	fi
	$(PYTHON) scripts/handoff_scan.py --top $(TOP_HANDOFF)/ddmp_top_scan_chains.tsv \
	  --partition $(PART_HANDOFF)/ddmp_part_scan_chains.tsv --stagger $(STAGGER_OUT) --corners $(STAGGER_CORNERS) \
	  --verdict $(STAGGER_OUT)/summary.txt $(STAGGER_FILL_OUT)/summary.txt --out $@

# STATIC IR
HANDOFF_IR_INPUTS = $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.odb \
                    $(TOP_RESULTS)/6_final.spef scripts/ir_mode.tcl

$(HANDOFF)/ir_static.rpt: $(PART_WORK)/final/ddmp_part.def $(TOP_WORK)/final/ddmp_top.def scripts/handoff_ir.py
	if $(call handoff_stale,$(IR_OUT)/report.txt,$(HANDOFF_IR_INPUTS)); then \
	  $(MAKE) --no-print-directory check-ir-modes || echo "IR check failed, see $(IR_OUT)/report.txt"; \
	fi
	$(PYTHON) scripts/handoff_ir.py --top ddmp_top $(IR_OUT)/ddmp_top --partition ddmp_part $(IR_OUT)/ddmp_part \
	  --modes $(IR_MODES) --supply-v $(IR_SUPPLY_V) --verdict $(IR_OUT)/report.txt --out $@

# EXCERPTS
# A few lines of each report, with the commit and build, for the run
# records. Nothing is rebuilt here.
handoff-excerpts:
	$(PYTHON) scripts/handoff_excerpts.py --folder $(HANDOFF) --out $(HANDOFF_EXCERPTS)
