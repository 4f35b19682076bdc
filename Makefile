# Genista-DDMP build, checks and hand-off views

SHELL = /bin/bash
PYTHON ?= python3
THREADS ?= 8

include tools/tools.mk
include flow/flow.mk

SIGNOFF = signoff
CHECK_OUT = $(BUILD_DIR)/checks

.PHONY: all model test-model bench mutants early check-floorplan equivalence ci signoff clean

all: part-place top-place

# REFERENCE MODEL AND TEST CASES
model:
	$(PYTHON) model/cases.py --out tests/cases

test-model:
	$(PYTHON) -m pytest -q model

# TESTBENCH ON RTL
bench:
	$(SIGNOFF) run signoff/ddmp_part.toml --only lock,design,bench -j $(THREADS) --out $(CHECK_OUT)/bench_part
	$(SIGNOFF) run signoff/ddmp_top.toml --only lock,design,bench -j $(THREADS) --out $(CHECK_OUT)/bench_top

mutants:
	$(SIGNOFF) run signoff/ddmp_top.toml --only mutants -j $(THREADS) --out $(CHECK_OUT)/mutants_top

# CONSTRAINTS BEFORE ROUTING
early: $(PART_RESULTS)/3_place.def $(TOP_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/ddmp_part.toml --early $(PART_RESULTS)/3_place.def -j $(THREADS) --out $(CHECK_OUT)/early_part
	$(SIGNOFF) run signoff/ddmp_top.toml --early $(TOP_RESULTS)/3_place.def -j $(THREADS) --out $(CHECK_OUT)/early_top

clean:
	rm -rf $(BUILD_DIR)/ddmp_part $(BUILD_DIR)/ddmp_top $(CHECK_OUT)
