# GATE-LEVEL SIMULATION
# A run passes when the simulator exits 0 and the bench's last verdict line is the one expected.
# The simulator's own warnings can follow that line, so the log's last line is not used.
GATE_DIR ?= $(BUILD_DIR)/gatesim
GATE_THREADS ?= 2
GATE_PART_NETLIST ?= $(PART_RESULTS)/6_final.v
GATE_PART_CHAINS ?= $(PART_REPORTS)/scan_chains.rpt
GATE_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
GATE_TOP_CHAINS ?= $(TOP_REPORTS)/scan_chains.rpt

GATE_SIM = $(SIM) sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps --threads $(GATE_THREADS)

# The cell models and the single-port SRAM core can be swapped for run-time copies.
GATE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_CELLS = $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
GATE_SRAM_CORE = $(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
GATE_MODELS = $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(addprefix $(GATE_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v)

# Link cut by the scan self-test: scan port bit and flop position in the partition's chain
GATE_CUT_BIT ?= 2
GATE_CUT_POSITION ?= 700

# Stuck bit of the faulty SRAM runs: the bit and word, and each run's instance and the
# BIST group and SRAM that must report it (group 0 is the top, 1 to 4 the partitions)
GATE_FAULT = --address 165 --bit 37 --value 1
GATE_FAULT_PART = g_sram[2].u_sram.u_macro
GATE_FAULT_PART_EXPECT = 1,2,165
GATE_FAULT_TOP = u_part1.g_sram[2].u_sram.u_macro
GATE_FAULT_TOP_EXPECT = 2,2,165
GATE_FAULT_TOP_BUFFER = u_stream.u_buffers.u_buffer1.u_macro
GATE_FAULT_TOP_BUFFER_EXPECT = 0,1,165

GATE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(or $(TOP_JSON),design.json)"))["files"]))')

# $(1) run name, $(2) sources after the models, $(3) bench, $(4) options and plusargs,
# $(5) expected verdict line (an extended regular expression), $(6) cell models and SRAM core
# if not the kit's
define gate_run
	@mkdir -p $(GATE_DIR)
	@for file in $(2); do test -f $$file || { echo "FAIL  $(1): missing $$file"; exit 1; }; done
	@printf '%s\n' $(or $(6),$(GATE_CELLS) $(GATE_SRAM_CORE)) $(GATE_MODELS) $(2) tb/gate/$(3).sv > $(GATE_DIR)/$(1).f
	@start=$$(date +%s.%N); \
	$(GATE_SIM) -f $(GATE_DIR)/$(1).f --top $(3) $(4) > $(GATE_DIR)/$(1).log 2>&1; status=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	verdict=$$(grep -E '^(SCAN|BIST|RESET) (PASS|FAIL)' $(GATE_DIR)/$(1).log | tail -n 1); \
	expected='^$(5)$$'; \
	if [ $$status -eq 0 ] && [[ "$$verdict" =~ $$expected ]]; then \
	    printf 'PASS  %s (%.1f s): %s\n' $(1) $$seconds "$$verdict"; \
	else \
	    printf 'FAIL  %s (%.1f s, exit %d, %s): %s\n' $(1) $$seconds $$status $(GATE_DIR)/$(1).log "$$verdict"; exit 1; \
	fi
endef

.PHONY: gatesim gatesim-part gatesim-top
.PHONY: gate-scan-part gate-scan-top gate-scan-cut gate-bist-part gate-bist-part-fault
.PHONY: gate-bist-top gate-bist-top-fault gate-reset-part gate-reset-top gate-reset-rtl
.PHONY: gate-scan-top-stagger gate-scan-lockup

gatesim: gatesim-part gatesim-top
gatesim-part: gate-scan-part gate-scan-cut gate-bist-part gate-bist-part-fault gate-reset-part
gatesim-top: gate-scan-top gate-scan-top-stagger gate-scan-lockup gate-bist-top gate-bist-top-fault gate-reset-top gate-reset-rtl

# SCAN SHIFT
# The expected lengths come from the chain reports of the netlists under test. The top's
# chains of stagger groups 1 to 3 must start at a lockup latch and end at a retiming flop,
# both on clk, which the top netlist is searched for. The flop adds one shift cycle.
GATE_PART_LENGTHS = $(GATE_DIR)/part_chains.txt
GATE_TOP_LENGTHS = $(GATE_DIR)/top_chains.txt
GATE_TOP_STAGGERED ?= 4-15,17-19

gate-scan-part:
	@mkdir -p $(GATE_DIR)
	python3 tb/gate/chain_lengths.py --part $(GATE_PART_CHAINS) --out $(GATE_PART_LENGTHS)
	$(call gate_run,scan_part,$(GATE_PART_NETLIST),gate_scan_tb,+lengths=$(GATE_PART_LENGTHS) \
	  +netlist=$(GATE_PART_NETLIST),SCAN PASS)

gate-scan-top:
	@mkdir -p $(GATE_DIR)
	python3 tb/gate/chain_lengths.py --part $(GATE_PART_CHAINS) --top $(GATE_TOP_CHAINS) \
	  --top-netlist $(GATE_TOP_NETLIST) --staggered '$(GATE_TOP_STAGGERED)' --out $(GATE_TOP_LENGTHS)
	$(call gate_run,scan_top,$(GATE_PART_NETLIST) $(GATE_TOP_NETLIST),gate_scan_tb,-DLEVEL_TOP \
	  +lengths=$(GATE_TOP_LENGTHS) +netlist=$(GATE_TOP_NETLIST),SCAN PASS)

# The bench must fail the cut chain alone.
gate-scan-cut:
	@mkdir -p $(GATE_DIR)
	python3 tb/gate/chain_lengths.py --part $(GATE_PART_CHAINS) --out $(GATE_PART_LENGTHS)
	python3 tb/gate/cut_chain.py --netlist $(GATE_PART_NETLIST) --report $(GATE_PART_CHAINS) \
	  --bit $(GATE_CUT_BIT) --position $(GATE_CUT_POSITION) --out $(GATE_DIR)/part_cut.v
	$(call gate_run,scan_cut,$(GATE_DIR)/part_cut.v,gate_scan_tb,+lengths=$(GATE_PART_LENGTHS) \
	  +netlist=$(GATE_DIR)/part_cut.v,SCAN FAIL: 1 of 4 chains)
	@grep -q '^CHAIN scan_out\[$(GATE_CUT_BIT)\] .* FAIL' $(GATE_DIR)/scan_cut.log \
	  || { echo "FAIL  scan_cut: scan_out[$(GATE_CUT_BIT)] passed"; exit 1; }

# STAGGERED SHIFT
# With specify blocks off the stagger steps take no time, so the lockup latches go untested.
# This run gives each stagger delay cell 0.3 ns (1.2 ns a step, between the fast and typical
# corners) in a run-time copy of the kit's models, all other cells staying at zero, and drives
# scan_in 0.5 ns after the rising edge, before group 1 clocks. A flop fed by the flop of an
# earlier group then takes the new bit as well.
GATE_STAGGER_CELLS ?= sg13g2_dlygate4sd3_1=0.3
GATE_DRIVE_NS ?= 0.5
GATE_LOCKUP ?= scan_lockup_9
GATE_LOCKUP_BIT ?= 9
GATE_TIMED_CELLS = $(GATE_DIR)/stagger_stdcell.v
GATE_STAGGER_MODELS = $(GATE_TIMED_CELLS) $(GATE_SRAM_CORE)
GATE_ANY_FAIL = SCAN FAIL: [0-9]+ of 20 chains

gate-scan-top-stagger:
	@mkdir -p $(GATE_DIR)
	python3 tb/gate/chain_lengths.py --part $(GATE_PART_CHAINS) --top $(GATE_TOP_CHAINS) \
	  --top-netlist $(GATE_TOP_NETLIST) --staggered '$(GATE_TOP_STAGGERED)' --out $(GATE_TOP_LENGTHS)
	python3 tb/gate/timed_cells.py --model $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(addprefix --cell ,$(GATE_STAGGER_CELLS)) --out $(GATE_TIMED_CELLS)
	$(call gate_run,scan_top_stagger,$(GATE_PART_NETLIST) $(GATE_TOP_NETLIST),gate_scan_tb,-DLEVEL_TOP \
	  +lengths=$(GATE_TOP_LENGTHS) +netlist=$(GATE_TOP_NETLIST) +drive_ns=$(GATE_DRIVE_NS),SCAN PASS,$(GATE_STAGGER_MODELS))

# The staggered run must fail a chain whose lockup latch is made a buffer.
gate-scan-lockup:
	@mkdir -p $(GATE_DIR)
	python3 tb/gate/chain_lengths.py --part $(GATE_PART_CHAINS) --top $(GATE_TOP_CHAINS) \
	  --top-netlist $(GATE_TOP_NETLIST) --staggered '$(GATE_TOP_STAGGERED)' --out $(GATE_TOP_LENGTHS)
	python3 tb/gate/timed_cells.py --model $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(addprefix --cell ,$(GATE_STAGGER_CELLS)) --out $(GATE_TIMED_CELLS)
	python3 tb/gate/cut_chain.py --netlist $(GATE_TOP_NETLIST) --latch $(GATE_LOCKUP) --out $(GATE_DIR)/top_no_lockup.v
	$(call gate_run,scan_lockup,$(GATE_PART_NETLIST) $(GATE_DIR)/top_no_lockup.v,gate_scan_tb,-DLEVEL_TOP \
	  +lengths=$(GATE_TOP_LENGTHS) +netlist=$(GATE_DIR)/top_no_lockup.v +drive_ns=$(GATE_DRIVE_NS),$(GATE_ANY_FAIL),$(GATE_STAGGER_MODELS))
	@grep -q '^CHAIN scan_out\[$(GATE_LOCKUP_BIT)\] .* FAIL' $(GATE_DIR)/scan_lockup.log \
	  || { echo "FAIL  scan_lockup: scan_out[$(GATE_LOCKUP_BIT)] passed"; exit 1; }

# MEMORY BIST
gate-bist-part:
	$(call gate_run,bist_part,$(GATE_PART_NETLIST),gate_bist_tb,+netlist=$(GATE_PART_NETLIST),BIST PASS)

gate-bist-top:
	$(call gate_run,bist_top,$(GATE_PART_NETLIST) $(GATE_TOP_NETLIST),gate_bist_tb,-DLEVEL_TOP \
	  +netlist=$(GATE_TOP_NETLIST),BIST PASS)

# The faulty SRAM core is made from the kit's model at run time and takes its place in the file list.
gate-bist-part-fault:
	@mkdir -p $(GATE_DIR)
	python3 tb/gate/fault_sram.py --model $(GATE_SRAM_CORE) --instance '$(GATE_FAULT_PART)' $(GATE_FAULT) \
	  --out $(GATE_DIR)/sram_fault_part.v
	$(call gate_run,bist_part_fault,$(GATE_PART_NETLIST),gate_bist_tb,+netlist=$(GATE_PART_NETLIST) \
	  +fault=$(GATE_FAULT_PART_EXPECT),BIST PASS,$(GATE_CELLS) $(GATE_DIR)/sram_fault_part.v)

gate-bist-top-fault:
	@mkdir -p $(GATE_DIR)
	python3 tb/gate/fault_sram.py --model $(GATE_SRAM_CORE) --instance '$(GATE_FAULT_TOP)' $(GATE_FAULT) \
	  --out $(GATE_DIR)/sram_fault_top.v
	$(call gate_run,bist_top_fault,$(GATE_PART_NETLIST) $(GATE_TOP_NETLIST),gate_bist_tb,-DLEVEL_TOP \
	  +netlist=$(GATE_TOP_NETLIST) +fault=$(GATE_FAULT_TOP_EXPECT),BIST PASS,$(GATE_CELLS) $(GATE_DIR)/sram_fault_top.v)
	python3 tb/gate/fault_sram.py --model $(GATE_SRAM_CORE) --instance '$(GATE_FAULT_TOP_BUFFER)' $(GATE_FAULT) \
	  --out $(GATE_DIR)/sram_fault_buffer.v
	$(call gate_run,bist_top_fault_buffer,$(GATE_PART_NETLIST) $(GATE_TOP_NETLIST),gate_bist_tb,-DLEVEL_TOP \
	  +netlist=$(GATE_TOP_NETLIST) +fault=$(GATE_FAULT_TOP_BUFFER_EXPECT),BIST PASS,$(GATE_CELLS) $(GATE_DIR)/sram_fault_buffer.v)

# RESETS
gate-reset-part:
	$(call gate_run,reset_part,$(GATE_PART_NETLIST),gate_reset_tb,+source=$(GATE_PART_NETLIST),RESET PASS)

gate-reset-top:
	$(call gate_run,reset_top,$(GATE_PART_NETLIST) $(GATE_TOP_NETLIST),gate_reset_tb,-DLEVEL_TOP \
	  +source=$(GATE_TOP_NETLIST),RESET PASS)

gate-reset-rtl:
	$(call gate_run,reset_rtl,$(GATE_RTL),gate_reset_tb,-DLEVEL_TOP +source=RTL,RESET PASS)
