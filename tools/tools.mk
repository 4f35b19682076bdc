# TOOLS
SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

# The layout flow runs the router in place of openroad, since it takes the
# same commands, and synthesis through the flow's run-yosys hook so that the
# script sees the flow's variables.
ORFS_TOOLS = OPENROAD_EXE=$(shell command -v $(PNR))
SYNTH_RUN = run-yosys YOSYS_EXE=$(shell command -v $(SYNTH)) RUN_YOSYS_ARGS=tools/synth.tcl

# Repair of the routed layout, in the router's own command
ROUTE_REPAIR_TCL = tools/route_repair.tcl

# Simulation and equivalence
SIM_RUN = $(SIM) sim
EQUIV_RUN = tools/equivalence.sh

# Presence of the installed tools; a missing one stops the build
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) signoff openroad verilator yosys; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# EQUIVALENCE
# The final netlist of each level, with its scan flops, against the RTL.
# scan_en is held at 0 and the scan outputs are taken off both sides. The
# top keeps ddmp_part as a black box, compared at its pins.
EQUIV_VARIABLES = $(addprefix print-,DESIGN_NAME VERILOG_FILES SLOW_LIB_FILES SYNTH_BLACKBOXES)
EQUIV_SETTINGS = HOLD=scan_en SCAN_OUTPUTS=scan_out THREADS=$(THREADS)

.PHONY: equivalence equivalence-part equivalence-top
equivalence: equivalence-part equivalence-top

equivalence-part: part-gds
	mkdir -p $(PART_WORK)
	$(PART_ORFS) $(EQUIV_VARIABLES) > $(PART_WORK)/equivalence.settings
	SETTINGS=$(PART_WORK)/equivalence.settings NETLIST=$(PART_RESULTS)/6_final.v STAGES=$(PART_WORK)/synth/stages \
	  CLOCKS="$(call design_clocks,$(PART_JSON))" FOLDER=$(PART_WORK)/equivalence $(EQUIV_SETTINGS) $(EQUIV_RUN)

equivalence-top: top-gds
	mkdir -p $(TOP_WORK)
	$(TOP_ORFS) $(EQUIV_VARIABLES) > $(TOP_WORK)/equivalence.settings
	SETTINGS=$(TOP_WORK)/equivalence.settings NETLIST=$(TOP_RESULTS)/6_final.v STAGES=$(TOP_WORK)/synth/stages \
	  CLOCKS="$(call design_clocks,$(TOP_JSON))" FOLDER=$(TOP_WORK)/equivalence $(EQUIV_SETTINGS) $(EQUIV_RUN)

# FOUR-STATE BENCH RUNS
# Every run of the bench in the four-state simulator, with the kit's cell and
# SRAM models; a run passes when its last line is BENCH PASS.
SIM_DIR = $(BUILD_DIR)/sim
# The bench brings its own shell of the 512x64 macro around the kit's core
# model, to inject read faults, so the kit's shell of that macro is left out.
KIT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(foreach sram,RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal, \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(sram).v)
KIT_MODELS = $(KIT_CELL_MODELS) \
             $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(sram).v)
SIM_TESTS = $(shell python3 -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: sim-bench
sim-bench:
	mkdir -p $(SIM_DIR)
	# The bench brings its own shells of the SRAMs and its own model of the
	# clock gate cell, which watch their pins; the simulator keeps the last
	# definition, so the kit's cell models come first.
	printf '%s\n' $(KIT_CELL_MODELS) > $(SIM_DIR)/files.f
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' >> $(SIM_DIR)/files.f
	status=0; \
	for test in $(SIM_TESTS); do \
	    $(SIM) sim -f $(SIM_DIR)/files.f -DFUNCTIONAL --top ddmp_tb --timescale 1ns/1ps --threads 2 \
	        +test=$$test +period_ns=7.883 > $(SIM_DIR)/$$test.log 2>&1; \
	    if [ "$$(tail -n 1 $(SIM_DIR)/$$test.log)" = "BENCH PASS" ]; then echo "PASS  $$test"; \
	    else echo "FAIL  $$test ($(SIM_DIR)/$$test.log)"; status=1; fi; \
	done; \
	exit $$status

# Static timing sessions of the project's scripts, in the router
TIMING_RUN = $(PNR) -exit

# Router sessions of the physical checks
PNR_BATCH = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
