# ICL CHECK
# The check derives from the ring's ICL a plan of ring operations, with the
# path length of each SIB setting it applies and every register bit that the
# ICL gives. The simulator plays the plan on the top's RTL, and the check
# compares what ring_so showed. The self-test expects the check to fail on a
# copy of the ICL with a register one bit short and on one with a wrong reset
# value, each for its own fault.

ICL_FILES ?= $(wildcard icl/*.icl)
ICL_OUT ?= $(CHECK_OUT)/icl
ICL_SELFTEST_OUT = $(ICL_OUT)/selftest
ICL_MODELS = $(KIT_MODELS) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

.PHONY: check-icl check-icl-selftest

check-icl:
	mkdir -p $(ICL_OUT)
	rm -f $(addprefix $(ICL_OUT)/,plan.txt registers.txt files.f simulation.log result.txt report.txt)
	$(PYTHON) scripts/icl_check.py plan --out $(ICL_OUT) $(ICL_FILES)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(ICL_OUT)/files.f
	printf -- '-v %s\n' $(ICL_MODELS) >> $(ICL_OUT)/files.f
	echo tests/icl/ddmp_icl_tb.sv >> $(ICL_OUT)/files.f
	$(SIM_RUN) -f $(ICL_OUT)/files.f +define+FUNCTIONAL \
	  +plan=$(ICL_OUT)/plan.txt +result=$(ICL_OUT)/result.txt > $(ICL_OUT)/simulation.log 2>&1 \
	  || { tail -n 20 $(ICL_OUT)/simulation.log; exit 1; }
	$(PYTHON) scripts/icl_check.py compare --out $(ICL_OUT) $(ICL_FILES) | tee $(ICL_OUT)/report.txt; \
	  exit $${PIPESTATUS[0]}

# The unchanged ICL must pass, so that each copy fails for its own fault.
ICL_SELFTEST = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-icl

check-icl-selftest:
	rm -rf $(ICL_SELFTEST_OUT)
	$(PYTHON) scripts/icl_check.py fault --register ddmp_part.reserved --width 7 \
	  --out $(ICL_SELFTEST_OUT)/short/icl $(ICL_FILES)
	$(PYTHON) scripts/icl_check.py fault --register ddmp_top.initial_gain --reset 16383 \
	  --out $(ICL_SELFTEST_OUT)/reset/icl $(ICL_FILES)
	$(ICL_SELFTEST) ICL_OUT=$(ICL_SELFTEST_OUT)/good > $(ICL_SELFTEST_OUT)/good.log 2>&1 \
	  || { echo "FAIL  check-icl fails on the unchanged ICL ($(ICL_SELFTEST_OUT)/good.log)"; exit 1; }
	for copy in short reset; do \
	  if $(ICL_SELFTEST) ICL_FILES="$$(echo $(ICL_SELFTEST_OUT)/$$copy/icl/*.icl)" ICL_OUT=$(ICL_SELFTEST_OUT)/$$copy \
	      > $(ICL_SELFTEST_OUT)/$$copy.log 2>&1; then \
	    echo "FAIL  check-icl passes on the $$copy copy"; exit 1; \
	  fi; \
	done
	grep -E '^  open up to u_part0\.sib_part\.sib +727 +728  MISMATCH$$' $(ICL_SELFTEST_OUT)/short/report.txt
	grep -E '^  MISMATCH shift stage at reset: initial_gain\[15:0\] ICL 0x3fff, RTL 0x4000' $(ICL_SELFTEST_OUT)/reset/report.txt
	@echo "PASS  check-icl fails on a register one bit short and on a wrong reset value"
