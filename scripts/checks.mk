# FLAT TIMING AND STAGGER
# Both run on the final layouts: the partition alone, and the top linked
# with the partition's netlist and parasitics in each u_partK. One router
# session for each mode and corner. While the top's final layout is missing,
# FLAT_STAGE can name an earlier stage, whose wires are then estimated.
#
# Every session reads the database's extraction at sign-off's capacitance
# of its corner (CORNER PARASITICS below). The fill bound runs the same
# sessions again at slow and fast on the hand-off's SPEFs with every metal
# fill shape as grounded metal, the top with the partition's filled SPEF in
# each u_partK.

FLAT_MODES = func bist capture shift
FLAT_CORNERS = slow fast
STAGGER_CORNERS = slow typ fast
FILL_BOUND_CORNERS = slow fast
FLAT_STAGE ?= 6_final

# A chip team extracts the block with its fill, so the fill bound must keep
# the release target of hold slack.
FILL_HOLD_MARGIN_NS = 0.020

# Stagger limits (design plan, section Stagger)
STAGGER_LATEST_NS = 8.5
STAGGER_GAP_NS = 1.0
STAGGER_SHARE = 0.27

FLAT_OUT = $(CHECK_OUT)/flat_timing
FLAT_FILL_OUT = $(FLAT_OUT)/fill
STAGGER_OUT = $(CHECK_OUT)/stagger
STAGGER_FILL_OUT = $(STAGGER_OUT)/fill
FLAT_LIB_VARIABLES = $(addprefix print-,SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES)

FLAT_PART_TIMING = DESIGN=ddmp_part NETLIST=$(PART_RESULTS)/6_final.v SPEF=$(PART_RESULTS)/6_final.spef

ifeq ($(FLAT_STAGE),6_final)
FLAT_TOP_NETLIST = $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF = $(TOP_RESULTS)/6_final.spef
else
FLAT_TOP_NETLIST = $(FLAT_OUT)/stage/ddmp_top_$(FLAT_STAGE).v
FLAT_TOP_SPEF = $(FLAT_OUT)/stage/ddmp_top_$(FLAT_STAGE).spef
endif
FLAT_TOP_TIMING = DESIGN=ddmp_top NETLIST=$(FLAT_TOP_NETLIST) SPEF=$(FLAT_TOP_SPEF) BLOCK=ddmp_part BLOCK_SDC_DIR=sdc/ddmp_part \
              BLOCK_NETLIST=$(PART_RESULTS)/6_final.v BLOCK_SPEF=$(PART_RESULTS)/6_final.spef

# CORNER PARASITICS
# The router's extraction is nominal. Sign-off takes the wire capacitance
# 1.12 times at the slow corner and 0.88 times at the fast one, and so do
# these checks: each corner reads a copy of the level's SPEF whose
# capacitance unit carries the factor.
CORNER_SPEF_OUT = $(CHECK_OUT)/corner_spef
CORNER_CAP_slow = 1.12
CORNER_CAP_typ = 1
CORNER_CAP_fast = 0.88

define corner_spef
$(CORNER_SPEF_OUT)/$(1)_$(2).spef: $(3)
	mkdir -p $$(@D)
	sed '0,/^\*C_UNIT 1 PF$$$$/s//*C_UNIT $$(CORNER_CAP_$(2)) PF/' $$< > $$@.new
	grep -q '^\*C_UNIT $$(CORNER_CAP_$(2)) PF$$$$' $$@.new
	mv $$@.new $$@
endef
$(foreach corner,slow typ fast,$(eval $(call corner_spef,ddmp_part,$(corner),$(PART_RESULTS)/6_final.spef)))
$(foreach corner,slow typ fast,$(eval $(call corner_spef,ddmp_top,$(corner),$(FLAT_TOP_SPEF))))
PART_CORNER_SPEFS = $(FLAT_CORNERS:%=$(CORNER_SPEF_OUT)/ddmp_part_%.spef)
TOP_CORNER_SPEFS = $(FLAT_CORNERS:%=$(CORNER_SPEF_OUT)/ddmp_top_%.spef)
STAGGER_CORNER_SPEFS = $(foreach level,ddmp_part ddmp_top,$(STAGGER_CORNERS:%=$(CORNER_SPEF_OUT)/$(level)_%.spef))

# FILL BOUND PARASITICS
# Written by the hand-off (TIMING WITH FILL) from the filled GDS, the top's
# with the partition's hand-off Liberty. The bound is always that of the
# final layouts: while FLAT_STAGE names an earlier stage the top's are not
# built here, and its fill sessions fail without them.
PART_FILL_SPEFS = $(FILL_BOUND_CORNERS:%=$(PART_FILL_DIR)/ddmp_part_%.spef)
TOP_FILL_SPEFS = $(FILL_BOUND_CORNERS:%=$(TOP_FILL_DIR)/ddmp_top_%.spef)
FLAT_TOP_FILL_SPEFS = $(if $(filter 6_final,$(FLAT_STAGE)),$(TOP_FILL_SPEFS))

# SESSION SETTINGS
# $$corner is the corner of the session loop.
FLAT_PART_CORNER = $(FLAT_PART_TIMING) SPEF=$(CORNER_SPEF_OUT)/ddmp_part_$$corner.spef
FLAT_TOP_CORNER = $(FLAT_TOP_TIMING) SPEF=$(CORNER_SPEF_OUT)/ddmp_top_$$corner.spef \
                  BLOCK_SPEF=$(CORNER_SPEF_OUT)/ddmp_part_$$corner.spef
FLAT_PART_FILL = $(FLAT_PART_TIMING) SPEF=$(PART_FILL_DIR)/ddmp_part_$$corner.spef
FLAT_TOP_FILL = $(FLAT_TOP_TIMING) NETLIST=$(TOP_RESULTS)/6_final.v SPEF=$(TOP_FILL_DIR)/ddmp_top_$$corner.spef \
                BLOCK_SPEF=$(PART_FILL_DIR)/ddmp_part_$$corner.spef

# Files named in the summaries, for the record
PART_CORNER_RECORD = $(PART_RESULTS)/6_final.v $(PART_CORNER_SPEFS)
TOP_CORNER_RECORD = $(FLAT_TOP_NETLIST) $(PART_RESULTS)/6_final.v $(TOP_CORNER_SPEFS) $(PART_CORNER_SPEFS)
PART_FILL_RECORD = $(PART_RESULTS)/6_final.v $(PART_FILL_SPEFS)
TOP_FILL_RECORD = $(TOP_RESULTS)/6_final.v $(PART_RESULTS)/6_final.v $(TOP_FILL_SPEFS) $(PART_FILL_SPEFS)

.PHONY: check-flat-timing check-flat-timing-part check-flat-timing-top check-flat-timing-selftest
.PHONY: check-stagger check-stagger-selftest flat-top-views

# LIBRARY LISTS
# The flow's own lists of Liberty files by corner, for each level.
$(FLAT_OUT)/ddmp_part.libraries: $(PART_SETTINGS)
	mkdir -p $(@D)
	$(PART_ORFS) $(FLAT_LIB_VARIABLES) > $@

$(FLAT_OUT)/ddmp_top.libraries: $(TOP_SETTINGS)
	mkdir -p $(@D)
	$(TOP_ORFS) $(FLAT_LIB_VARIABLES) > $@

# TOP BEFORE ITS FINAL LAYOUT
# Nothing is rebuilt here: the stage must exist already.
flat-top-views: $(FLAT_OUT)/ddmp_top.libraries
	if [ "$(FLAT_STAGE)" != 6_final ]; then \
	  mkdir -p $(FLAT_OUT)/stage; \
	  THREADS=$(THREADS) STAGE_ODB=$(TOP_RESULTS)/$(FLAT_STAGE).odb STAGE_NETLIST=$(FLAT_TOP_NETLIST) STAGE_SPEF=$(FLAT_TOP_SPEF) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 LIB_FILES="$$(sed -n 's/^TYP_LIB_FILES: //p' $<)" \
	    $(TIMING_RUN) scripts/stage_netlist.tcl > $(FLAT_OUT)/stage/ddmp_top_$(FLAT_STAGE).log 2>&1 \
	    || { tail -5 $(FLAT_OUT)/stage/ddmp_top_$(FLAT_STAGE).log; exit 1; }; \
	fi

# The stage's netlist and SPEF are written by flat-top-views.
ifneq ($(FLAT_STAGE),6_final)
$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF): flat-top-views ;
endif

# FLAT TIMING
# $(1) level, $(2) its timing settings, $(3) output folder, $(4) modes,
# $(5) corners. Old figures go first, so that a session that stops leaves
# none behind.
define flat_sessions
	mkdir -p $(3)
	rm -f $(3)/*.figures
	for mode in $(4); do for corner in $(5); do \
	  echo "$(1) $$mode $$corner"; \
	  THREADS=$(THREADS) CORNER=$$corner SDC=sdc/$(1)/$$mode.sdc LIB_SETTINGS=$(FLAT_OUT)/$(1).libraries REPORT_DIR=$(3) \
	    $(2) $(TIMING_RUN) scripts/flat_timing.tcl > $(3)/$${mode}_$$corner.log 2>&1 \
	    || tail -3 $(3)/$${mode}_$$corner.log; \
	done; done
endef
FLAT_JUDGE = $(PYTHON) scripts/flat_timing_check.py
FILL_FLAT_LIMITS = --fill --hold-margin-ns $(FILL_HOLD_MARGIN_NS)

check-flat-timing: check-flat-timing-part check-flat-timing-top

# Both judges run, and the target fails if either of them failed.
check-flat-timing-part: $(FLAT_OUT)/ddmp_part.libraries $(PART_CORNER_SPEFS) $(PART_FILL_SPEFS)
	$(call flat_sessions,ddmp_part,$(FLAT_PART_CORNER),$(FLAT_OUT)/ddmp_part,$(FLAT_MODES),$(FLAT_CORNERS))
	$(call flat_sessions,ddmp_part,$(FLAT_PART_FILL),$(FLAT_FILL_OUT)/ddmp_part,$(FLAT_MODES),$(FILL_BOUND_CORNERS))
	status=0; \
	$(FLAT_JUDGE) --dir $(FLAT_OUT)/ddmp_part --level ddmp_part --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --inputs $(PART_CORNER_RECORD) || status=1; \
	$(FLAT_JUDGE) --dir $(FLAT_FILL_OUT)/ddmp_part --level ddmp_part --modes $(FLAT_MODES) --corners $(FILL_BOUND_CORNERS) \
	  $(FILL_FLAT_LIMITS) --inputs $(PART_FILL_RECORD) || status=1; \
	exit $$status

check-flat-timing-top: $(FLAT_OUT)/ddmp_top.libraries flat-top-views $(PART_CORNER_SPEFS) $(TOP_CORNER_SPEFS) \
    $(PART_FILL_SPEFS) $(FLAT_TOP_FILL_SPEFS)
	$(call flat_sessions,ddmp_top,$(FLAT_TOP_CORNER),$(FLAT_OUT)/ddmp_top,$(FLAT_MODES),$(FLAT_CORNERS))
	$(call flat_sessions,ddmp_top,$(FLAT_TOP_FILL),$(FLAT_FILL_OUT)/ddmp_top,$(FLAT_MODES),$(FILL_BOUND_CORNERS))
	status=0; \
	$(FLAT_JUDGE) --dir $(FLAT_OUT)/ddmp_top --level ddmp_top --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --inputs $(TOP_CORNER_RECORD) || status=1; \
	$(FLAT_JUDGE) --dir $(FLAT_FILL_OUT)/ddmp_top --level ddmp_top --modes $(FLAT_MODES) --corners $(FILL_BOUND_CORNERS) \
	  $(FILL_FLAT_LIMITS) --inputs $(TOP_FILL_RECORD) || status=1; \
	exit $$status

# The self-test first gives the judge made-up figures of the fill bound
# with hold 5 ps over the margin, which must pass, and 5 ps under it. Then
# it times the partition in func at slow three times: with 8 ns of setup
# uncertainty, which no path meets, with its parasitics file cut off
# halfway, and with only its first 5,000 nets. Each must fail.
FLAT_SELFTEST = $(FLAT_OUT)/selftest
FLAT_MADE_UP = 'mode func' 'corner fast' 'carried_pins 0' 'setup_wns_ns 0.5000' 'setup_tns_ns 0.0000' \
               'setup_wns_edge_ns 0.5000' 'hold_tns_ns 0.0000' 'unannotated_drivers 0'

check-flat-timing-selftest: $(FLAT_OUT)/ddmp_part.libraries
	mkdir -p $(FLAT_SELFTEST)/over_margin $(FLAT_SELFTEST)/under_margin
	rm -f $(FLAT_SELFTEST)/*_margin/summary.txt
	printf '%s\n' $(FLAT_MADE_UP) "hold_wns_ns $$(awk 'BEGIN { print $(FILL_HOLD_MARGIN_NS) + 0.005 }')" \
	  > $(FLAT_SELFTEST)/over_margin/func_fast.figures
	printf '%s\n' $(FLAT_MADE_UP) "hold_wns_ns $$(awk 'BEGIN { print $(FILL_HOLD_MARGIN_NS) - 0.005 }')" \
	  > $(FLAT_SELFTEST)/under_margin/func_fast.figures
	$(FLAT_JUDGE) --dir $(FLAT_SELFTEST)/over_margin --level made_up --modes func --corners fast $(FILL_FLAT_LIMITS)
	! $(FLAT_JUDGE) --dir $(FLAT_SELFTEST)/under_margin --level made_up --modes func --corners fast $(FILL_FLAT_LIMITS)
	grep -q '^FAIL made_up with fill func fast: hold WNS .* ns, under ' $(FLAT_SELFTEST)/under_margin/summary.txt
	echo 'set_clock_uncertainty -setup 8.0 [get_clocks clk]' > $(FLAT_SELFTEST)/uncertainty.sdc
	$(call flat_sessions,ddmp_part,$(FLAT_PART_TIMING) EXTRA_SDC=$(FLAT_SELFTEST)/uncertainty.sdc,$(FLAT_SELFTEST)/negative,func,slow)
	! $(FLAT_JUDGE) --dir $(FLAT_SELFTEST)/negative --level ddmp_part --modes func --corners slow
	grep -q '^FAIL ddmp_part func slow: setup WNS' $(FLAT_SELFTEST)/negative/summary.txt
	head -c $$(( $$(stat -c %s $(PART_RESULTS)/6_final.spef) / 2 )) $(PART_RESULTS)/6_final.spef > $(FLAT_SELFTEST)/truncated.spef
	$(call flat_sessions,ddmp_part,$(FLAT_PART_TIMING) SPEF=$(FLAT_SELFTEST)/truncated.spef,$(FLAT_SELFTEST)/truncated,func,slow)
	! $(FLAT_JUDGE) --dir $(FLAT_SELFTEST)/truncated --level ddmp_part --modes func --corners slow
	awk '/^\*D_NET/ { nets++ } nets <= 5000' $(PART_RESULTS)/6_final.spef > $(FLAT_SELFTEST)/partial.spef
	$(call flat_sessions,ddmp_part,$(FLAT_PART_TIMING) SPEF=$(FLAT_SELFTEST)/partial.spef,$(FLAT_SELFTEST)/partial,func,slow)
	! $(FLAT_JUDGE) --dir $(FLAT_SELFTEST)/partial --level ddmp_part --modes func --corners slow
	grep -q '^FAIL ddmp_part func slow: .* drivers other than ties have no parasitics' $(FLAT_SELFTEST)/partial/summary.txt
	@echo "PASS flat timing self-test: the hold under the fill margin and every faulty input failed"

# STAGGER AND GROUP SHARE
# Shift mode on the flat top, at every corner, and on the fill bound at slow
# and fast.
define stagger_sessions
	mkdir -p $(2)
	rm -f $(2)/*.flops
	for corner in $(3); do \
	  echo "stagger $$corner"; \
	  THREADS=$(THREADS) CORNER=$$corner SDC=sdc/ddmp_top/shift.sdc LIB_SETTINGS=$(FLAT_OUT)/ddmp_top.libraries REPORT_DIR=$(2) \
	    $(1) $(TIMING_RUN) scripts/stagger.tcl > $(2)/$$corner.log 2>&1 \
	    || tail -3 $(2)/$$corner.log; \
	done
endef
STAGGER_LIMITS = --latest-corner slow --latest-ns $(STAGGER_LATEST_NS) --gap-corner fast --gap-ns $(STAGGER_GAP_NS) \
                 --share $(STAGGER_SHARE)
STAGGER_JUDGE = $(PYTHON) scripts/stagger_check.py $(STAGGER_LIMITS)

check-stagger: $(FLAT_OUT)/ddmp_top.libraries flat-top-views $(STAGGER_CORNER_SPEFS) $(PART_FILL_SPEFS) $(FLAT_TOP_FILL_SPEFS)
	$(call stagger_sessions,$(FLAT_TOP_CORNER),$(STAGGER_OUT),$(STAGGER_CORNERS))
	$(call stagger_sessions,$(FLAT_TOP_FILL),$(STAGGER_FILL_OUT),$(FILL_BOUND_CORNERS))
	status=0; \
	$(STAGGER_JUDGE) --dir $(STAGGER_OUT) --corners $(STAGGER_CORNERS) \
	  --inputs $(FLAT_TOP_NETLIST) $(PART_RESULTS)/6_final.v $(STAGGER_CORNER_SPEFS) || status=1; \
	$(STAGGER_JUDGE) --dir $(STAGGER_FILL_OUT) --corners $(FILL_BOUND_CORNERS) --fill --inputs $(TOP_FILL_RECORD) || status=1; \
	exit $$status

# The self-test loads the output of group 3's stagger mux with 0.3 pF,
# which must break its latest arrival at slow. A source latency on
# group3_clk does not serve: the timer takes it in place of the latency up
# to the mux, so group 3 came earlier. The judge then gets a made-up table
# in which group 1 holds 40% of the flip-flops and sits 0.5 ns after group
# 0, another with no lockup latch, and two tables of the fill bound whose
# group 3 lands 0.1 ns inside the limit at slow, which must pass, and
# 0.1 ns past it.
STAGGER_SELFTEST = $(STAGGER_OUT)/selftest
STAGGER_FILL_MADE_UP = 'a 0 1.0 1.1' 'b 0 1.0 1.1' 'c 1 3.0 3.1' 'd 1 3.0 3.1' 'e 2 5.0 5.1' 'f 2 5.0 5.1' \
                       'g 3 9.0 9.1' 'k L 1.0 1.1'

check-stagger-selftest: $(FLAT_OUT)/ddmp_top.libraries flat-top-views
	mkdir -p $(STAGGER_SELFTEST)/made_up
	echo 'set_load 0.3 [get_nets -of_objects [get_pins u_clocks.u_group3_mux.u_mux/X]]' > $(STAGGER_SELFTEST)/late.sdc
	$(call stagger_sessions,$(FLAT_TOP_TIMING) EXTRA_SDC=$(STAGGER_SELFTEST)/late.sdc,$(STAGGER_SELFTEST)/late,slow)
	! $(STAGGER_JUDGE) --dir $(STAGGER_SELFTEST)/late --corners slow
	grep -q '^FAIL stagger slow: group 3 clocks as late as' $(STAGGER_SELFTEST)/late/summary.txt
	printf '%s\n' 'a 0 1.0 1.1' 'b 0 1.0 1.1' 'c 0 1.0 1.1' 'd 1 1.5 1.6' 'e 1 1.5 1.6' 'f 1 1.5 1.6' \
	  'g 1 1.5 1.6' 'h 2 3.0 3.1' 'i 2 3.0 3.1' 'j 3 4.5 4.6' 'k L 1.0 1.1' > $(STAGGER_SELFTEST)/made_up/fast.flops
	! $(STAGGER_JUDGE) --dir $(STAGGER_SELFTEST)/made_up --corners fast
	grep -q '^FAIL stagger fast: group 1 has 40.0% of the flip-flops' $(STAGGER_SELFTEST)/made_up/summary.txt
	grep -q '^FAIL stagger fast: groups 0 and 1 are' $(STAGGER_SELFTEST)/made_up/summary.txt
	mkdir -p $(STAGGER_SELFTEST)/no_latch
	grep -v ' L ' $(STAGGER_SELFTEST)/made_up/fast.flops > $(STAGGER_SELFTEST)/no_latch/slow.flops
	! $(STAGGER_JUDGE) --dir $(STAGGER_SELFTEST)/no_latch --corners slow
	grep -q '^FAIL stagger slow: no lockup latch clock pin' $(STAGGER_SELFTEST)/no_latch/summary.txt
	mkdir -p $(STAGGER_SELFTEST)/fill_inside $(STAGGER_SELFTEST)/fill_late
	printf '%s\n' $(STAGGER_FILL_MADE_UP) "h 3 9.0 $$(awk 'BEGIN { print 1.0 + $(STAGGER_LATEST_NS) - 0.1 }')" \
	  > $(STAGGER_SELFTEST)/fill_inside/slow.flops
	printf '%s\n' $(STAGGER_FILL_MADE_UP) "h 3 9.0 $$(awk 'BEGIN { print 1.0 + $(STAGGER_LATEST_NS) + 0.1 }')" \
	  > $(STAGGER_SELFTEST)/fill_late/slow.flops
	$(STAGGER_JUDGE) --dir $(STAGGER_SELFTEST)/fill_inside --corners slow --fill
	! $(STAGGER_JUDGE) --dir $(STAGGER_SELFTEST)/fill_late --corners slow --fill
	grep -q '^FAIL stagger with fill slow: group 3 clocks as late as' $(STAGGER_SELFTEST)/fill_late/summary.txt
	@echo "PASS stagger self-test: the loaded mux and the made-up tables failed, the fill bound's among them"

# CLOCK SLEW
# The slew at every pin of the clock network, in sessions like those of the
# flat timing: the partition alone and the top linked with the partitions,
# on the database's extraction at slow and fast and on the fill bound.
# The limit is the one that the constraints set on clock paths (design
# plan, section Clock slew).
CLOCK_SLEW_NS = 0.20
CLOCK_SLEW_MODES = $(FLAT_MODES)
CLOCK_SLEW_CORNERS = slow fast
CLOCK_SLEW_OUT = $(CHECK_OUT)/clock_slew
CLOCK_SLEW_FILL_OUT = $(CLOCK_SLEW_OUT)/fill

# $(1) level, $(2) its timing settings, $(3) output folder, $(4) modes,
# $(5) corners
define clock_slew_sessions
	mkdir -p $(3)
	rm -f $(3)/*.slews $(3)/*.slews.part
	for mode in $(4); do for corner in $(5); do \
	  echo "clock slew $(1) $$mode $$corner"; \
	  THREADS=$(THREADS) CORNER=$$corner SDC=sdc/$(1)/$$mode.sdc LIB_SETTINGS=$(FLAT_OUT)/$(1).libraries REPORT_DIR=$(3) \
	    $(2) $(TIMING_RUN) scripts/clock_slew.tcl > $(3)/$${mode}_$$corner.log 2>&1 \
	    || tail -3 $(3)/$${mode}_$$corner.log; \
	done; done
endef
CLOCK_SLEW_JUDGE = $(PYTHON) scripts/check_clock_slew.py --limit-ns $(CLOCK_SLEW_NS)
CLOCK_SLEW_PART_SDC = --sdc $(addprefix sdc/ddmp_part/,$(addsuffix .sdc,$(CLOCK_SLEW_MODES)))
CLOCK_SLEW_TOP_SDC = --sdc $(addprefix sdc/ddmp_top/,$(addsuffix .sdc,$(CLOCK_SLEW_MODES)))

.PHONY: check-clock-slew check-clock-slew-part check-clock-slew-top check-clock-slew-selftest

check-clock-slew: check-clock-slew-part check-clock-slew-top

check-clock-slew-part: $(FLAT_OUT)/ddmp_part.libraries $(PART_CORNER_SPEFS) $(PART_FILL_SPEFS)
	$(call clock_slew_sessions,ddmp_part,$(FLAT_PART_CORNER),$(CLOCK_SLEW_OUT)/ddmp_part,$(CLOCK_SLEW_MODES),$(CLOCK_SLEW_CORNERS))
	$(call clock_slew_sessions,ddmp_part,$(FLAT_PART_FILL),$(CLOCK_SLEW_FILL_OUT)/ddmp_part,$(CLOCK_SLEW_MODES),$(FILL_BOUND_CORNERS))
	status=0; \
	$(CLOCK_SLEW_JUDGE) --dir $(CLOCK_SLEW_OUT)/ddmp_part --level ddmp_part --modes $(CLOCK_SLEW_MODES) \
	  --corners $(CLOCK_SLEW_CORNERS) $(CLOCK_SLEW_PART_SDC) --inputs $(PART_CORNER_RECORD) || status=1; \
	$(CLOCK_SLEW_JUDGE) --dir $(CLOCK_SLEW_FILL_OUT)/ddmp_part --level ddmp_part --modes $(CLOCK_SLEW_MODES) \
	  --corners $(FILL_BOUND_CORNERS) --fill $(CLOCK_SLEW_PART_SDC) --inputs $(PART_FILL_RECORD) || status=1; \
	exit $$status

check-clock-slew-top: $(FLAT_OUT)/ddmp_top.libraries flat-top-views $(PART_CORNER_SPEFS) $(TOP_CORNER_SPEFS) \
    $(PART_FILL_SPEFS) $(FLAT_TOP_FILL_SPEFS)
	$(call clock_slew_sessions,ddmp_top,$(FLAT_TOP_CORNER),$(CLOCK_SLEW_OUT)/ddmp_top,$(CLOCK_SLEW_MODES),$(CLOCK_SLEW_CORNERS))
	$(call clock_slew_sessions,ddmp_top,$(FLAT_TOP_FILL),$(CLOCK_SLEW_FILL_OUT)/ddmp_top,$(CLOCK_SLEW_MODES),$(FILL_BOUND_CORNERS))
	status=0; \
	$(CLOCK_SLEW_JUDGE) --dir $(CLOCK_SLEW_OUT)/ddmp_top --level ddmp_top --modes $(CLOCK_SLEW_MODES) \
	  --corners $(CLOCK_SLEW_CORNERS) $(CLOCK_SLEW_TOP_SDC) --inputs $(TOP_CORNER_RECORD) || status=1; \
	$(CLOCK_SLEW_JUDGE) --dir $(CLOCK_SLEW_FILL_OUT)/ddmp_top --level ddmp_top --modes $(CLOCK_SLEW_MODES) \
	  --corners $(FILL_BOUND_CORNERS) --fill $(CLOCK_SLEW_TOP_SDC) --inputs $(TOP_FILL_RECORD) || status=1; \
	exit $$status

# The self-test times the partition in func at slow with 0.3 pF on the
# output of one clock gate, far more than a clock gate can drive within the
# limit. The judge then gets made-up tables: one pin over the limit, a mode
# without a table, an empty table, a slew the timer left unset, a table
# without register clock pins, and constraints with another limit. A sound
# table must pass first, so that each failure is its fault's own. The table
# over the limit fails as the fill bound too.
CLOCK_SLEW_SELFTEST = $(CLOCK_SLEW_OUT)/selftest
CLOCK_SLEW_MADE_UP = '\# pin cell kind clocks rise_ns fall_ns' 'clk port port clk 0.0500 0.0400' \
                     'clkbuf_1/A sg13g2_buf_2 buffer clk 0.0900 0.0800' 'clkbuf_1/X sg13g2_buf_2 buffer clk 0.1000 0.0900' \
                     'flop_1/CLK sg13g2_sdfrbpq_1 register clk 0.1000 0.0900'
CLOCK_SLEW_FAULTS = over missing empty unset no_register other_limit

check-clock-slew-selftest: $(FLAT_OUT)/ddmp_part.libraries $(PART_CORNER_SPEFS)
	mkdir -p $(CLOCK_SLEW_SELFTEST)
	echo 'set_load 0.3 [get_nets -of_objects [get_pins u_accumulate_gate.u_gate/GCLK]]' > $(CLOCK_SLEW_SELFTEST)/load.sdc
	$(call clock_slew_sessions,ddmp_part,$(FLAT_PART_CORNER) EXTRA_SDC=$(CLOCK_SLEW_SELFTEST)/load.sdc,$(CLOCK_SLEW_SELFTEST)/loaded,func,slow)
	! $(CLOCK_SLEW_JUDGE) --dir $(CLOCK_SLEW_SELFTEST)/loaded --level ddmp_part --modes func --corners slow
	grep -q '^FAIL ddmp_part func slow: .* pins over .* u_accumulate_gate.u_gate/GCLK' $(CLOCK_SLEW_SELFTEST)/loaded/summary.txt
	for fault in sound $(CLOCK_SLEW_FAULTS); do \
	  mkdir -p $(CLOCK_SLEW_SELFTEST)/$$fault && rm -f $(CLOCK_SLEW_SELFTEST)/$$fault/*.slews || exit 1; \
	  printf '%s\n' $(CLOCK_SLEW_MADE_UP) > $(CLOCK_SLEW_SELFTEST)/$$fault/func_slow.slews; \
	done
	sed -i 's/^\(clkbuf_1\/X .*\) 0.0900$$/\1 '"$$(awk 'BEGIN { print $(CLOCK_SLEW_NS) + 0.001 }')"'/' \
	  $(CLOCK_SLEW_SELFTEST)/over/func_slow.slews
	sed -i '/^[^#]/d' $(CLOCK_SLEW_SELFTEST)/empty/func_slow.slews
	sed -i 's/^\(flop_1\/CLK .*\) 0.0900$$/\1 none/' $(CLOCK_SLEW_SELFTEST)/unset/func_slow.slews
	sed -i '/ register /d' $(CLOCK_SLEW_SELFTEST)/no_register/func_slow.slews
	echo 'set_max_transition -clock_path 9.9 [all_clocks]' > $(CLOCK_SLEW_SELFTEST)/other_limit/limit.sdc
	$(CLOCK_SLEW_JUDGE) --dir $(CLOCK_SLEW_SELFTEST)/sound --level made_up --modes func --corners slow
	! $(CLOCK_SLEW_JUDGE) --dir $(CLOCK_SLEW_SELFTEST)/over --level made_up --modes func --corners slow
	grep -q '^FAIL made_up func slow: 1 of 4 pins over .* clkbuf_1/X' $(CLOCK_SLEW_SELFTEST)/over/summary.txt
	! $(CLOCK_SLEW_JUDGE) --dir $(CLOCK_SLEW_SELFTEST)/over --level made_up --modes func --corners slow --fill
	grep -q '^FAIL made_up with fill func slow: 1 of 4 pins over' $(CLOCK_SLEW_SELFTEST)/over/summary.txt
	! $(CLOCK_SLEW_JUDGE) --dir $(CLOCK_SLEW_SELFTEST)/missing --level made_up --modes func bist --corners slow
	grep -q '^FAIL made_up bist slow: no measurement' $(CLOCK_SLEW_SELFTEST)/missing/summary.txt
	! $(CLOCK_SLEW_JUDGE) --dir $(CLOCK_SLEW_SELFTEST)/empty --level made_up --modes func --corners slow
	grep -q '^FAIL made_up func slow: func_slow.slews: no pins' $(CLOCK_SLEW_SELFTEST)/empty/summary.txt
	! $(CLOCK_SLEW_JUDGE) --dir $(CLOCK_SLEW_SELFTEST)/unset --level made_up --modes func --corners slow
	grep -q '^FAIL made_up func slow: func_slow.slews:5: unparsed line' $(CLOCK_SLEW_SELFTEST)/unset/summary.txt
	! $(CLOCK_SLEW_JUDGE) --dir $(CLOCK_SLEW_SELFTEST)/no_register --level made_up --modes func --corners slow
	grep -q '^FAIL made_up func slow: .* no register clock pin' $(CLOCK_SLEW_SELFTEST)/no_register/summary.txt
	! $(CLOCK_SLEW_JUDGE) --dir $(CLOCK_SLEW_SELFTEST)/other_limit --level made_up --modes func --corners slow \
	  --sdc $(CLOCK_SLEW_SELFTEST)/other_limit/limit.sdc
	grep -q '^FAIL made_up constraints: clock-path limit 9.900 ns differs' $(CLOCK_SLEW_SELFTEST)/other_limit/summary.txt
	@echo "PASS clock slew self-test: the loaded clock gate and every faulty table failed"
