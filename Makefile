# Genista-DDMP build, checks and hand-off views

SHELL = /bin/bash
PYTHON ?= python3
THREADS ?= 8

include tools/tools.mk
include tools/gatesim.mk
include flow/flow.mk
include flow/handoff.mk

SIGNOFF = signoff
CHECK_OUT = $(BUILD_DIR)/checks

.PHONY: all model test-model check-cases bench coverage mutants early check-floorplan check-floorplan-selftest check-slack check-routed check-slack-selftest equivalence ci signoff release clean

all: part-place top-place

# REFERENCE MODEL AND TEST CASES
model:
	$(PYTHON) model/cases.py --out tests/cases

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# The committed cases must be what the model writes now.
check-cases:
	rm -rf $(CHECK_OUT)/cases
	$(PYTHON) model/cases.py --out $(CHECK_OUT)/cases
	diff -r -q tests/cases $(CHECK_OUT)/cases --exclude README.rst

# TESTBENCH ON RTL
bench:
	$(SIGNOFF) run signoff/ddmp_part.toml --only lock,design,bench -j $(THREADS) --out $(CHECK_OUT)/bench_part
	$(SIGNOFF) run signoff/ddmp_top.toml --only lock,design,bench -j $(THREADS) --out $(CHECK_OUT)/bench_top

# Line and branch coverage of the bench runs, at both levels
coverage:
	$(SIGNOFF) run signoff/ddmp_part.toml --only coverage -j $(THREADS) --out $(CHECK_OUT)/coverage_part
	$(SIGNOFF) run signoff/ddmp_top.toml --only coverage -j $(THREADS) --out $(CHECK_OUT)/coverage_top

mutants:
	$(SIGNOFF) run signoff/ddmp_part.toml --only mutants -j $(THREADS) --out $(CHECK_OUT)/mutants_part
	$(SIGNOFF) run signoff/ddmp_top.toml --only mutants -j $(THREADS) --out $(CHECK_OUT)/mutants_top

# CONSTRAINTS BEFORE ROUTING
early: $(PART_RESULTS)/3_place.def $(TOP_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/ddmp_part.toml --early $(PART_RESULTS)/3_place.def -j $(THREADS) --out $(CHECK_OUT)/early_part
	$(SIGNOFF) run signoff/ddmp_top.toml --early $(TOP_RESULTS)/3_place.def -j $(THREADS) --out $(CHECK_OUT)/early_top

# FLOORPLAN CHECK
# The placed levels and their flow variables against the floorplan and scan
# targets. The self-test shows the check failing on faulty copies of the
# partition's DEF and settings.
FLOORPLAN_OUT = $(CHECK_OUT)/floorplan
FLOORPLAN_VARIABLES = $(addprefix print-,TECH_LEF SC_LEF ADDITIONAL_LEFS MAX_ROUTING_LAYER MACRO_PLACE_HALO)

check-floorplan: $(PART_RESULTS)/3_place.def $(TOP_RESULTS)/3_place.def
	mkdir -p $(FLOORPLAN_OUT)
	$(PART_ORFS) $(FLOORPLAN_VARIABLES) > $(FLOORPLAN_OUT)/ddmp_part.settings
	$(TOP_ORFS) $(FLOORPLAN_VARIABLES) > $(FLOORPLAN_OUT)/ddmp_top.settings
	status=0; \
	$(PYTHON) scripts/check_floorplan.py --level partition --def $(PART_RESULTS)/3_place.def \
	  --settings $(FLOORPLAN_OUT)/ddmp_part.settings --limits signoff/ddmp_part.limits.toml || status=1; \
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_RESULTS)/3_place.def \
	  --settings $(FLOORPLAN_OUT)/ddmp_top.settings --limits signoff/ddmp_top.limits.toml || status=1; \
	exit $$status

check-floorplan-selftest: $(PART_RESULTS)/3_place.def
	mkdir -p $(FLOORPLAN_OUT)
	$(PART_ORFS) $(FLOORPLAN_VARIABLES) > $(FLOORPLAN_OUT)/ddmp_part.settings
	$(PYTHON) scripts/check_floorplan_selftest.py --def $(PART_RESULTS)/3_place.def \
	  --settings $(FLOORPLAN_OUT)/ddmp_part.settings --limits signoff/ddmp_part.limits.toml --work $(FLOORPLAN_OUT)/selftest

# PLACED AND ROUTED SLACK
# Negative placed setup slack fails unless signoff/pending lists it, and so
# do negative setup or hold slack in any mode, router violations and unrouted
# nets in the routed stage summaries. The self-test feeds the script a placed
# report with negative slack, one with no figures, and copies of the
# partition's routed summary with one fault each, and expects all to fail.
PART_ROUTED = $(PART_REPORTS)/6_final_summary.rpt
TOP_ROUTED = $(TOP_REPORTS)/6_final_summary.rpt
SLACK_OUT = $(CHECK_OUT)/slack

check-slack: $(PART_REPORTS)/3_place_timing.rpt $(TOP_REPORTS)/3_place_timing.rpt
	$(PYTHON) scripts/check_slack.py ddmp_part=$(PART_REPORTS)/3_place_timing.rpt ddmp_top=$(TOP_REPORTS)/3_place_timing.rpt

check-routed: $(PART_ROUTED) $(TOP_ROUTED)
	$(PYTHON) scripts/check_slack.py ddmp_part=$(PART_ROUTED) ddmp_top=$(TOP_ROUTED)

check-slack-selftest: $(PART_ROUTED)
	mkdir -p $(SLACK_OUT)
	printf 'setup_wns_ns     -0.500\nsetup_tns_ns     -3.000\n' > $(SLACK_OUT)/negative.rpt
	printf 'outline_um 1 x 1\n' > $(SLACK_OUT)/empty.rpt
	sed 's/^hold_wns_ns .*/hold_wns_ns      -0.020/' $(PART_ROUTED) > $(SLACK_OUT)/hold.rpt
	sed 's/^router_drc .*/router_drc       3/' $(PART_ROUTED) > $(SLACK_OUT)/drc.rpt
	sed 's/^unrouted_nets .*/unrouted_nets    2/' $(PART_ROUTED) > $(SLACK_OUT)/unrouted.rpt
	sed '/^unrouted_nets /d' $(PART_ROUTED) > $(SLACK_OUT)/no_unrouted.rpt
	sed 's/^\(capture  *[-0-9.]*  *[-0-9.]*  *\)[-0-9.]*/\1-0.010/' $(PART_ROUTED) > $(SLACK_OUT)/capture_hold.rpt
	sed '/^mode /,$$d' $(PART_ROUTED) > $(SLACK_OUT)/no_modes.rpt
	SLACK_PENDING=/dev/null $(PYTHON) scripts/check_slack.py ddmp_part=$(PART_ROUTED)
	for fault in negative empty hold drc unrouted no_unrouted capture_hold no_modes; do \
	    ! SLACK_PENDING=/dev/null $(PYTHON) scripts/check_slack.py ddmp_part=$(SLACK_OUT)/$$fault.rpt || exit 1; \
	done

# CONTINUOUS INTEGRATION
ci: tools-check
	bash scripts/ci.sh

# SIGN-OFF
# Both levels to GDS, the sign-off command on the partition and then on the
# top, which reads the partition's run in build/signoff/ddmp_part, the
# project's checks of the targets that the command does not measure, the
# hand-off views, whose reports reuse the checks' sessions and time every
# mode with fill, and the density record. Every step runs,
# and the target fails if any of them failed. The whole runs renew
# runs/signoff.csv; RECORD= leaves it as it is.
SIGNOFF_OUT = $(BUILD_DIR)/signoff
SIGNOFF_CHECKS = check-routed check-flat-timing check-stagger check-clock-slew check-hold-area check-utilization \
                 check-tm2-spacing check-ir-modes check-icl gatesim fill-timing-selftest
RECORD ?= --record

signoff: part-gds top-gds
	status=0; \
	$(SIGNOFF) run signoff/ddmp_part.toml -D build=$(BUILD_DIR) -j $(THREADS) $(RECORD) --out $(SIGNOFF_OUT)/ddmp_part || status=1; \
	$(SIGNOFF) run signoff/ddmp_top.toml -D build=$(BUILD_DIR) -j $(THREADS) $(RECORD) --out $(SIGNOFF_OUT)/ddmp_top || status=1; \
	for check in $(SIGNOFF_CHECKS) handoff density-tables; do \
	    $(MAKE) --no-print-directory $$check || { echo "FAIL  $$check"; status=1; }; \
	done; \
	exit $$status

# RELEASE
# The release bars of the sign-off command at both levels, on the views that
# make signoff built; nothing may be open.
release:
	status=0; \
	$(SIGNOFF) run signoff/ddmp_part.toml -D build=$(BUILD_DIR) -j $(THREADS) --release --out $(SIGNOFF_OUT)/release_ddmp_part || status=1; \
	$(SIGNOFF) run signoff/ddmp_top.toml -D build=$(BUILD_DIR) -j $(THREADS) --release --out $(SIGNOFF_OUT)/release_ddmp_top || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)/ddmp_part $(BUILD_DIR)/ddmp_top $(BUILD_DIR)/stamps $(CHECK_OUT)

# FLAT TIMING, STAGGER AND CLOCK SLEW
include scripts/checks.mk

# CLOCK TREE READING
include scripts/trees.mk

# RING DESCRIPTION AGAINST THE RTL
include scripts/icl.mk

# PHYSICAL CHECKS
include scripts/physical.mk
