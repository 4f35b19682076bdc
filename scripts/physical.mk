# PHYSICAL CHECKS
# The checks read each level's layout as it stands and never start a flow
# step, so a missing stage fails them. PART_STAGE and TOP_STAGE name an
# earlier stage while a level is not routed yet.

PYTHON ?= python3
SIGNOFF ?= signoff
PART_STAGE ?= 6_final
TOP_STAGE ?= 6_final
PHYSICAL_OUT = $(BUILD_DIR)/checks
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
PLATFORM_RC = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

.PHONY: check-hold-area check-utilization check-tm2-spacing check-ir-modes
.PHONY: check-hold-area-selftest check-utilization-selftest check-tm2-spacing-selftest check-ir-modes-selftest

# $(1) database, $(2) table. A layout that can't be read leaves no table,
# which the check then reports.
define cell_table
	rm -f $(2)
	LAYOUT_DB=$(1) CELLS_TABLE=$(2) $(PNR_BATCH) scripts/layout_cells.tcl > $(basename $(2)).log 2>&1 \
	  || echo "cannot read $(1), see $(basename $(2)).log"
endef

# HOLD-BUFFER AREA
# Cells that hold repair added after placement, against the cell area of
# each level and of the whole design.
HOLD_OUT = $(PHYSICAL_OUT)/hold-area

check-hold-area:
	mkdir -p $(HOLD_OUT)
	$(call cell_table,$(PART_RESULTS)/$(PART_STAGE).odb,$(HOLD_OUT)/ddmp_part.final.tsv)
	$(call cell_table,$(PART_RESULTS)/3_place.odb,$(HOLD_OUT)/ddmp_part.placed.tsv)
	$(call cell_table,$(TOP_RESULTS)/$(TOP_STAGE).odb,$(HOLD_OUT)/ddmp_top.final.tsv)
	$(call cell_table,$(TOP_RESULTS)/3_place.odb,$(HOLD_OUT)/ddmp_top.placed.tsv)
	$(PYTHON) scripts/check_hold_area.py --top ddmp_top \
	  --level ddmp_part $(HOLD_OUT)/ddmp_part.final.tsv $(HOLD_OUT)/ddmp_part.placed.tsv \
	  --level ddmp_top $(HOLD_OUT)/ddmp_top.final.tsv $(HOLD_OUT)/ddmp_top.placed.tsv \
	  --report $(HOLD_OUT)/report.txt

check-hold-area-selftest:
	$(PYTHON) scripts/physical_selftest.py hold-area --work $(HOLD_OUT)/selftest

# HOLD CELLS BY PATH CLASS
# Not a check: a record of the paths that need each level's hold cells. The
# cells are found as the hold-area check finds them and grouped into chains
# by the net they are inserted on. Every mode is timed at slow and fast on
# sign-off's corner capacitance, the top flat with the partitions, and each
# chain's paths are written with their slack, the chain's delay and their
# clock figures. The tables class the chains by start and end unit, stagger
# group and endpoint. HOLD_CLASS_PARASITICS=fill reads the hand-off's
# parasitics with the fill as grounded metal instead, a bound and not the
# timing of record, which must have been written already.
HOLD_CLASS_MODES = func bist capture shift
HOLD_CLASS_CORNERS = slow fast
HOLD_CLASS_TABLES = $(PYTHON) scripts/hold_classes.py tables --top ddmp_top
HOLD_CLASS_PARASITICS ?= corner

ifeq ($(HOLD_CLASS_PARASITICS),fill)
HOLD_CLASS_OUT = $(PHYSICAL_OUT)/hold-classes-fill
hold_class_spef = $(HANDOFF)/$(1)/fill/$(1)_$(2).spef
HOLD_CLASS_SPEFS =
else
HOLD_CLASS_OUT = $(PHYSICAL_OUT)/hold-classes
hold_class_spef = $(CORNER_SPEF_OUT)/$(1)_$(2).spef
HOLD_CLASS_SPEFS = $(PART_CORNER_SPEFS) $(TOP_CORNER_SPEFS)
endif

.PHONY: hold-cell-classes hold-cell-classes-selftest

# $(1) level, $(2) its timing settings, $(3) output folder, $(4) hold cell
# list, $(5) modes, $(6) corners, $(7) settings that replace those before
define hold_class_sessions
	mkdir -p $(3)
	rm -f $(3)/*.paths $(3)/*.paths.part
	for mode in $(5); do for corner in $(6); do \
	  echo "hold classes $(1) $$mode $$corner"; \
	  THREADS=$(THREADS) CORNER=$$corner SDC=sdc/$(1)/$$mode.sdc LIB_SETTINGS=$(FLAT_OUT)/$(1).libraries REPORT_DIR=$(3) \
	    HOLD_CELLS=$(4) $(2) SPEF=$(call hold_class_spef,$(1),$$corner) BLOCK_SPEF=$(call hold_class_spef,ddmp_part,$$corner) $(7) \
	    $(TIMING_RUN) scripts/hold_classes.tcl > $(3)/$${mode}_$$corner.log 2>&1 \
	    || tail -3 $(3)/$${mode}_$$corner.log; \
	done; done
endef

# $(1) level, $(2) its results folder, $(3) output folder. The layouts after
# the tree and after global routing tell which repair inserted each cell;
# the rest came with the repair on the routed layout.
define hold_class_cells
	$(call cell_table,$(2)/6_final.odb,$(3)/$(1).final.tsv)
	$(call cell_table,$(2)/3_place.odb,$(3)/$(1).placed.tsv)
	$(call cell_table,$(2)/4_cts.odb,$(3)/$(1).tree.tsv)
	$(call cell_table,$(2)/5_1_grt.odb,$(3)/$(1).global.tsv)
	$(PYTHON) scripts/hold_classes.py cells --level $(1) --final $(3)/$(1).final.tsv --placed $(3)/$(1).placed.tsv \
	  --stage 4_cts $(3)/$(1).tree.tsv --stage 5_1_grt $(3)/$(1).global.tsv --rest 5_route --out $(3)/$(1).cells
endef

hold-cell-classes: $(FLAT_OUT)/ddmp_part.libraries $(FLAT_OUT)/ddmp_top.libraries flat-top-views $(HOLD_CLASS_SPEFS)
	mkdir -p $(HOLD_CLASS_OUT)
	$(call hold_class_cells,ddmp_part,$(PART_RESULTS),$(HOLD_CLASS_OUT))
	$(call hold_class_cells,ddmp_top,$(TOP_RESULTS),$(HOLD_CLASS_OUT))
	$(call hold_class_sessions,ddmp_part,$(FLAT_PART_TIMING),$(HOLD_CLASS_OUT)/ddmp_part,$(HOLD_CLASS_OUT)/ddmp_part.cells,$(HOLD_CLASS_MODES),$(HOLD_CLASS_CORNERS))
	$(call hold_class_sessions,ddmp_top,$(FLAT_TOP_TIMING),$(HOLD_CLASS_OUT)/ddmp_top,$(HOLD_CLASS_OUT)/ddmp_top.cells,$(HOLD_CLASS_MODES),$(HOLD_CLASS_CORNERS))
	$(HOLD_CLASS_TABLES) --modes $(HOLD_CLASS_MODES) --corners $(HOLD_CLASS_CORNERS) --out $(HOLD_CLASS_OUT) \
	  --level ddmp_part $(HOLD_CLASS_OUT)/ddmp_part.cells $(HOLD_CLASS_OUT)/ddmp_part sdc/ddmp_part \
	  --level ddmp_top $(HOLD_CLASS_OUT)/ddmp_top.cells $(HOLD_CLASS_OUT)/ddmp_top sdc/ddmp_top

# The self-test times the partition in func and shift at fast, whose tables
# must pass. It then expects a failure from each of: a session whose
# parasitics file is missing, a mode without a table, a table line cut
# short, a made-up layout table with a hold cell that the netlist lacks,
# and tables in which the timer found no hold cell.
HOLD_CLASS_SELFTEST = $(HOLD_CLASS_OUT)/selftest
HOLD_CLASS_SOUND = ddmp_part $(HOLD_CLASS_SELFTEST)/ddmp_part.cells $(HOLD_CLASS_SELFTEST)/sound sdc/ddmp_part

hold-cell-classes-selftest: $(FLAT_OUT)/ddmp_part.libraries $(HOLD_CLASS_SPEFS)
	rm -rf $(HOLD_CLASS_SELFTEST)
	mkdir -p $(HOLD_CLASS_SELFTEST)
	$(call hold_class_cells,ddmp_part,$(PART_RESULTS),$(HOLD_CLASS_SELFTEST))
	$(call hold_class_sessions,ddmp_part,$(FLAT_PART_TIMING),$(HOLD_CLASS_SELFTEST)/sound,$(HOLD_CLASS_SELFTEST)/ddmp_part.cells,func shift,fast)
	$(HOLD_CLASS_TABLES) --modes func shift --corners fast --out $(HOLD_CLASS_SELFTEST)/sound/tables --level $(HOLD_CLASS_SOUND)
	$(call hold_class_sessions,ddmp_part,$(FLAT_PART_TIMING),$(HOLD_CLASS_SELFTEST)/no_spef,$(HOLD_CLASS_SELFTEST)/ddmp_part.cells,func,fast,SPEF=$(HOLD_CLASS_SELFTEST)/missing.spef)
	! $(HOLD_CLASS_TABLES) --modes func --corners fast --out $(HOLD_CLASS_SELFTEST)/no_spef \
	  --level ddmp_part $(HOLD_CLASS_SELFTEST)/ddmp_part.cells $(HOLD_CLASS_SELFTEST)/no_spef sdc/ddmp_part
	grep -q '^FAIL ddmp_part func fast: no table func_fast.paths' $(HOLD_CLASS_SELFTEST)/no_spef/report.txt
	! $(HOLD_CLASS_TABLES) --modes func shift bist --corners fast --out $(HOLD_CLASS_SELFTEST)/no_mode --level $(HOLD_CLASS_SOUND)
	grep -q '^FAIL ddmp_part bist fast: no table bist_fast.paths' $(HOLD_CLASS_SELFTEST)/no_mode/report.txt
	mkdir -p $(HOLD_CLASS_SELFTEST)/cut
	cp $(HOLD_CLASS_SELFTEST)/sound/*.paths $(HOLD_CLASS_SELFTEST)/cut/
	sed -i '0,/^path\t/s/^\(path\t.*\)\t[^\t]*$$/\1/' $(HOLD_CLASS_SELFTEST)/cut/shift_fast.paths
	! $(HOLD_CLASS_TABLES) --modes func shift --corners fast --out $(HOLD_CLASS_SELFTEST)/cut \
	  --level ddmp_part $(HOLD_CLASS_SELFTEST)/ddmp_part.cells $(HOLD_CLASS_SELFTEST)/cut sdc/ddmp_part
	grep -q '^FAIL ddmp_part shift fast: shift_fast.paths:[0-9]*: unparsed line' $(HOLD_CLASS_SELFTEST)/cut/report.txt
	mkdir -p $(HOLD_CLASS_SELFTEST)/made_up
	sed '$$i inst\thold999999\tsg13g2_buf_1\tCORE\tTIMING\tPLACED\t0\t0\t1\t1\t0\t0\t0\t0' \
	  $(HOLD_CLASS_SELFTEST)/ddmp_part.final.tsv > $(HOLD_CLASS_SELFTEST)/made_up/ddmp_part.final.tsv
	$(PYTHON) scripts/hold_classes.py cells --level ddmp_part --final $(HOLD_CLASS_SELFTEST)/made_up/ddmp_part.final.tsv \
	  --placed $(HOLD_CLASS_SELFTEST)/ddmp_part.placed.tsv --out $(HOLD_CLASS_SELFTEST)/made_up/ddmp_part.cells
	$(call hold_class_sessions,ddmp_part,$(FLAT_PART_TIMING),$(HOLD_CLASS_SELFTEST)/made_up,$(HOLD_CLASS_SELFTEST)/made_up/ddmp_part.cells,func,fast)
	grep -q 'hold cell hold999999 is not in the netlist' $(HOLD_CLASS_SELFTEST)/made_up/func_fast.log
	! $(HOLD_CLASS_TABLES) --modes func --corners fast --out $(HOLD_CLASS_SELFTEST)/made_up \
	  --level ddmp_part $(HOLD_CLASS_SELFTEST)/made_up/ddmp_part.cells $(HOLD_CLASS_SELFTEST)/made_up sdc/ddmp_part
	grep -q '^FAIL ddmp_part func fast: no table' $(HOLD_CLASS_SELFTEST)/made_up/report.txt
	mkdir -p $(HOLD_CLASS_SELFTEST)/none_found
	for table in $(HOLD_CLASS_SELFTEST)/sound/*.paths; do \
	  grep -v '^\(chain\|path\|open\|chains\)\b' $$table | sed '$$i chains\t0\t0\t0' > $(HOLD_CLASS_SELFTEST)/none_found/$$(basename $$table) || exit 1; \
	done
	! $(HOLD_CLASS_TABLES) --modes func shift --corners fast --out $(HOLD_CLASS_SELFTEST)/none_found \
	  --level ddmp_part $(HOLD_CLASS_SELFTEST)/ddmp_part.cells $(HOLD_CLASS_SELFTEST)/none_found sdc/ddmp_part
	grep -q "^FAIL ddmp_part: the timer's chains cover 0 of [1-9][0-9]* hold cells" $(HOLD_CLASS_SELFTEST)/none_found/report.txt
	@echo "PASS hold-cell-classes self-test: the sound tables passed and every faulty input failed"

# UTILIZATION
# Against the 62% ceiling on the final layout, with the placed figure for
# comparison.
UTILIZATION_OUT = $(PHYSICAL_OUT)/utilization

check-utilization:
	mkdir -p $(UTILIZATION_OUT)
	$(call cell_table,$(PART_RESULTS)/$(PART_STAGE).odb,$(UTILIZATION_OUT)/ddmp_part.final.tsv)
	$(call cell_table,$(PART_RESULTS)/3_place.odb,$(UTILIZATION_OUT)/ddmp_part.placed.tsv)
	$(call cell_table,$(TOP_RESULTS)/$(TOP_STAGE).odb,$(UTILIZATION_OUT)/ddmp_top.final.tsv)
	$(call cell_table,$(TOP_RESULTS)/3_place.odb,$(UTILIZATION_OUT)/ddmp_top.placed.tsv)
	$(PYTHON) scripts/check_utilization.py \
	  --level ddmp_part $(UTILIZATION_OUT)/ddmp_part.final.tsv --placed ddmp_part $(UTILIZATION_OUT)/ddmp_part.placed.tsv \
	  --level ddmp_top $(UTILIZATION_OUT)/ddmp_top.final.tsv --placed ddmp_top $(UTILIZATION_OUT)/ddmp_top.placed.tsv \
	  --report $(UTILIZATION_OUT)/report.txt

check-utilization-selftest:
	$(PYTHON) scripts/physical_selftest.py utilization --work $(UTILIZATION_OUT)/selftest

# TOPMETAL2 SPACING
# On the top's final GDS, or on a DEF named by TM2_LAYOUT (such as the
# placed one, which holds the whole grid) while the top is not routed.
TM2_OUT = $(PHYSICAL_OUT)/tm2-spacing
TM2_LAYOUT ?= $(TOP_RESULTS)/6_final.gds

check-tm2-spacing:
	mkdir -p $(TM2_OUT)
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py \
	  $(if $(filter %.def,$(TM2_LAYOUT)),--def $(TM2_LAYOUT) --lef $(PLATFORM_TECH_LEF),--gds $(TM2_LAYOUT)) \
	  --markers $(TM2_OUT)/violations.txt --report $(TM2_OUT)/report.txt

check-tm2-spacing-selftest:
	$(PYTHON) scripts/physical_selftest.py tm2-spacing --work $(TM2_OUT)/selftest --klayout-python $(KLAYOUT_PYTHON)

# STATIC IR IN EVERY MODE
# Each mode's power and the drop of both rails, on each level at the typical
# corner: the partition fed at its TopMetal1 pins, the top at its TopMetal2
# taps with each partition drawing that mode's partition power. The
# workload's instance powers come from the sign-off power check, which runs
# the bench on the final netlist. Each level must keep within its share of
# the limit in every mode, and both together within the limit.
IR_OUT = $(PHYSICAL_OUT)/ir-modes
IR_MODES = func bist shift capture
IR_SUPPLY_V = 1.2

IR_PART_SPEF = $(wildcard $(PART_RESULTS)/$(PART_STAGE).spef)
IR_TOP_SPEF = $(wildcard $(TOP_RESULTS)/$(TOP_STAGE).spef)
IR_RUN = IR_SUPPLY_V=$(IR_SUPPLY_V) IR_RC_SCRIPT=$(PLATFORM_RC) $(PNR_BATCH) scripts/ir_mode.tcl
IR_WORKLOAD = $(IR_OUT)/workload/$(1)/power/instances.tsv

# The sign-off power run starts again when the level's final DEF is newer
# than its table. A failed run leaves no table, and the workload then fails.
define ir_workload
	if [ ! -s $(call IR_WORKLOAD,$(1)) ] || [ $(BUILD_DIR)/$(1)/final/$(1).def -nt $(call IR_WORKLOAD,$(1)) ]; then \
	  mkdir -p $(IR_OUT)/workload; \
	  $(SIGNOFF) run signoff/$(1).toml --only power -D build=$(BUILD_DIR) -j $(THREADS) --out $(IR_OUT)/workload/$(1) \
	    > $(IR_OUT)/workload/$(1).log 2>&1 || echo "no workload power for $(1), see $(IR_OUT)/workload/$(1).log"; \
	fi
endef

check-ir-modes:
	mkdir -p $(IR_OUT)
	$(call ir_workload,ddmp_part)
	$(call ir_workload,ddmp_top)
	$(PART_ORFS) print-TYP_LIB_FILES > $(IR_OUT)/ddmp_part.settings
	$(TOP_ORFS) print-TYP_LIB_FILES > $(IR_OUT)/ddmp_top.settings
	for mode in $(IR_MODES); do \
	  rm -rf $(IR_OUT)/ddmp_part/$$mode; \
	  IR_MODE=$$mode IR_OUT=$(IR_OUT)/ddmp_part/$$mode IR_DB=$(PART_RESULTS)/$(PART_STAGE).odb IR_SPEF="$(IR_PART_SPEF)" \
	    IR_LIBS="$$(sed -n 's/^TYP_LIB_FILES: *//p' $(IR_OUT)/ddmp_part.settings)" IR_SDC=sdc/ddmp_part/$$mode.sdc \
	    IR_INSTANCE_POWER="$$([ $$mode = func ] && echo $(call IR_WORKLOAD,ddmp_part))" IR_BLOCK_POWER= \
	    $(IR_RUN) > $(IR_OUT)/ddmp_part.$$mode.log 2>&1 || echo "ddmp_part $$mode: run failed, see $(IR_OUT)/ddmp_part.$$mode.log"; \
	done
	for mode in $(IR_MODES); do \
	  rm -rf $(IR_OUT)/ddmp_top/$$mode; \
	  part_power=$$(sed -n 's/^level_power_w\t//p' $(IR_OUT)/ddmp_part/$$mode/power.tsv 2>/dev/null); \
	  IR_MODE=$$mode IR_OUT=$(IR_OUT)/ddmp_top/$$mode IR_DB=$(TOP_RESULTS)/$(TOP_STAGE).odb IR_SPEF="$(IR_TOP_SPEF)" \
	    IR_LIBS="$$(sed -n 's/^TYP_LIB_FILES: *//p' $(IR_OUT)/ddmp_top.settings)" IR_SDC=sdc/ddmp_top/$$mode.sdc \
	    IR_INSTANCE_POWER="$$([ $$mode = func ] && echo $(call IR_WORKLOAD,ddmp_top))" IR_BLOCK_POWER="ddmp_part $$part_power" \
	    $(IR_RUN) > $(IR_OUT)/ddmp_top.$$mode.log 2>&1 || echo "ddmp_top $$mode: run failed, see $(IR_OUT)/ddmp_top.$$mode.log"; \
	done
	$(PYTHON) scripts/check_ir_modes.py --top ddmp_top $(IR_OUT)/ddmp_top --partition ddmp_part $(IR_OUT)/ddmp_part \
	  --stage ddmp_part=$(PART_STAGE).odb --stage ddmp_top=$(TOP_STAGE).odb \
	  --supply-v $(IR_SUPPLY_V) --report $(IR_OUT)/report.txt

check-ir-modes-selftest:
	$(PYTHON) scripts/physical_selftest.py ir-modes --work $(IR_OUT)/selftest

# DENSITY RECORD
# Not a check: the sign-off DRC runs the kit's density deck. These tables
# record each level's densities before fill (the final GDS read without its
# fill shapes, the partitions' included) and after it, on the whole outline
# and in the lowest and highest of the deck's 800 um windows. Levels and
# their two GDS run side by side, three threads each; each holds one tile of
# shapes at a time.
DENSITY_OUT = $(PHYSICAL_OUT)/density
DENSITY_TABLES = $(addprefix $(DENSITY_OUT)/,ddmp_part.before.tsv ddmp_part.after.tsv ddmp_top.before.tsv ddmp_top.after.tsv)

.PHONY: density-tables
density-tables:
	mkdir -p $(DENSITY_OUT)
	rm -f $(DENSITY_TABLES)
	$(KLAYOUT_PYTHON) scripts/density_table.py $(PART_WORK)/final/ddmp_part.gds --top ddmp_part --without-fill --threads 3 --out $(DENSITY_OUT)/ddmp_part.before.tsv & \
	$(KLAYOUT_PYTHON) scripts/density_table.py $(PART_WORK)/final/ddmp_part.gds --top ddmp_part --threads 3 --out $(DENSITY_OUT)/ddmp_part.after.tsv & \
	$(KLAYOUT_PYTHON) scripts/density_table.py $(TOP_WORK)/final/ddmp_top.gds --top ddmp_top --without-fill --threads 3 --out $(DENSITY_OUT)/ddmp_top.before.tsv & \
	$(KLAYOUT_PYTHON) scripts/density_table.py $(TOP_WORK)/final/ddmp_top.gds --top ddmp_top --threads 3 --out $(DENSITY_OUT)/ddmp_top.after.tsv & \
	wait
	for table in $(DENSITY_TABLES); do test -s $$table || { echo "no density table $$table"; exit 1; }; done
