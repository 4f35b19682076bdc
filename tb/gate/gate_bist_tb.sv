`timescale 1ns / 1ps

module gate_bist_tb;

  // CLOCKS AND LIMITS
  localparam real ClkHalf = 3.9415;        // 7.883 ns
  localparam real RingHalf = 25.0;         // 50 ns
  localparam real RingPhase = 17.3;        // keeps the two clocks off each other's edges
  localparam int DoneLimit = 40_000;       // clk cycles
  localparam int SettleRing = 40;          // ring_clk cycles for the status handshake
  localparam int PathLimit = 512;

`ifdef LEVEL_TOP
  localparam int Groups = 5;               // top, partitions 0 to 3
`else
  localparam int Groups = 1;
`endif

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_sel = 1'b0;
  logic ring_ce = 1'b0;
  logic ring_se = 1'b0;
  logic ring_ue = 1'b0;
  logic ring_si = 1'b0;
  wire ring_so;
  wire [19:0] scan_out_all;

`ifdef LEVEL_TOP
  wire [31:0] rdo_data;
  wire rdo_valid;

  ddmp_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (1'b0),
    .smp_epoch    (1'b0),
    .smp_a_i      (2'b00),
    .smp_a_q      (2'b00),
    .smp_b_i      (2'b00),
    .smp_b_q      (2'b00),
    .rdo_data     (rdo_data),
    .rdo_valid    (rdo_valid),
    .rdo_ready    (1'b1),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_sel     (ring_sel),
    .ring_ce      (ring_ce),
    .ring_se      (ring_se),
    .ring_ue      (ring_ue),
    .ring_si      (ring_si),
    .ring_so      (ring_so),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_stagger (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out_all)
  );
`else
  logic bist_start = 1'b0;
  wire out_valid;
  wire [31:0] out_data;
  wire peak_valid;
  wire [15:0] peak_data;
  wire bist_done;
  wire [3:0] bist_fail;

  ddmp_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .part_id       (2'd0),
    .str_valid     (1'b0),
    .str_smp       (8'd0),
    .str_code      (1'b0),
    .str_pre       (1'b0),
    .str_pre_valid (1'b0),
    .pass_start    (1'b0),
    .pass_end      (1'b0),
    .pass_refl     (2'd0),
    .pass_index    (5'd0),
    .pass_first    (1'b0),
    .pass_readout  (1'b0),
    .pass_open     (1'b0),
    .pass_close    (1'b0),
    .pass_flags    (3'd0),
    .pass_count    (12'd0),
    .pass_shift    (5'd0),
    .pass_gain     (16'd0),
    .pass_phase    (16'd0),
    .pass_freq     (24'd0),
    .pass_spacing  (16'd0),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (1'b1),
    .peak_valid    (peak_valid),
    .peak_data     (peak_data),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .ring_sel      (ring_sel),
    .ring_ce       (ring_ce),
    .ring_se       (ring_se),
    .ring_ue       (ring_ue),
    .ring_si       (ring_si),
    .ring_so       (ring_so),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out_all[3:0])
  );
`endif

  always #(ClkHalf) clk = ~clk;

  initial begin
    #(RingPhase);
    forever #(RingHalf) ring_clk = ~ring_clk;
  end

  int cycle = 0;
  always @(posedge clk) cycle++;

  int errors = 0;

  // Engine time, from the partitions' own done ports
  int start_cycle = -1;
  int part_done_cycle [4] = '{-1, -1, -1, -1};
`ifdef LEVEL_TOP
  wire [3:0] part_done_port = {dut.u_part3.bist_done, dut.u_part2.bist_done, dut.u_part1.bist_done,
                               dut.u_part0.bist_done};
`else
  wire [3:0] part_done_port = {3'd0, bist_done};
`endif

  always @(posedge clk)
    for (int p = 0; p < 4; p++)
      if (part_done_port[p] === 1'b1 && part_done_cycle[p] < 0 && start_cycle >= 0)
        part_done_cycle[p] = cycle - start_cycle;

  task automatic fail(input string text);
    errors++;
    $error("%s", text);
  endtask

  // RING PATH
  // Positions count from ring_so. With the partition SIBs (and at the top the BIST SIB) open:
  // top: part3 SIB 0, part3 status 1..64, part2 65.., part1 130.., part0 195.., BIST SIB 260,
  //      BIST segment 261..286, status, E1 and configuration SIBs 287..289
  // partition: SIB 0, status 1..64
  localparam int PartStride = 65;
`ifdef LEVEL_TOP
  localparam int PathLength = 290;
  localparam int BistSib = 260;
  localparam int BistSegment = 261;
  localparam int OpenClosed = 8;
`else
  localparam int PathLength = 65;
  localparam int OpenClosed = 1;
`endif

  logic [PathLimit-1:0] shifted_out;

  task automatic ring_operation(input bit capture, input bit update);
    @(negedge ring_clk);
    ring_sel = 1'b1;
    ring_ce = capture;
    ring_ue = update;
    @(negedge ring_clk);
    ring_sel = 1'b0;
    ring_ce = 1'b0;
    ring_ue = 1'b0;
  endtask

  // Bit i of the vector lands at position i, and position i of the old path comes out i-th.
  task automatic ring_shift(input int length, input logic [PathLimit-1:0] vector);
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      shifted_out[i] = ring_so;
      ring_si = vector[i];
      ring_sel = 1'b1;
      ring_se = 1'b1;
    end
    @(negedge ring_clk);
    ring_sel = 1'b0;
    ring_se = 1'b0;
    ring_si = 1'b0;
  endtask

  // The vector that keeps the SIBs open, with bist_run at the top as given.
  function automatic logic [PathLimit-1:0] open_path(input bit run);
    logic [PathLimit-1:0] vector;
    vector = '0;
`ifdef LEVEL_TOP
    for (int p = 0; p < 4; p++) vector[(3 - p) * PartStride] = 1'b1;
    vector[BistSib] = 1'b1;
    vector[BistSegment] = run;
`else
    vector[0] = 1'b1;
`endif
    return vector;
  endfunction

  task automatic open_sibs();
    logic [PathLimit-1:0] vector;
    vector = '0;
    vector[OpenClosed-1:0] = {OpenClosed{1'b1}};
`ifdef LEVEL_TOP
    vector[7:4] = 4'b0001;                 // BIST SIB open, status, E1 and configuration closed
`endif
    ring_shift(OpenClosed, vector);
    ring_operation(1'b0, 1'b1);
    ring_operation(1'b1, 1'b0);
    ring_shift(PathLength, open_path(1'b0));
    for (int i = 0; i < PathLength; i++)
      if ($isunknown(shifted_out[i])) begin
        fail($sformatf("ring bit %0d is X after opening the SIBs", i));
        break;
      end
  endtask

  task automatic read_path(input bit run);
    ring_operation(1'b1, 1'b0);
    ring_shift(PathLength, open_path(run));
  endtask

  // RESULTS
  logic [3:0] part_fail [4];
  logic part_done [4];
  logic [8:0] part_address [4];
  logic [1:0] part_sram [4];
  logic [4:0] group_done;
  logic [19:0] sram_fail;
  bit run_seen;

  task automatic decode(input int parts);
    logic [63:0] status;
    for (int p = 0; p < parts; p++) begin
      status = shifted_out[(parts - 1 - p) * PartStride + 1 +: 64];
      part_done[p] = status[40];
      part_fail[p] = status[44:41];
      part_address[p] = status[53:45];
      part_sram[p] = status[55:54];
    end
`ifdef LEVEL_TOP
    run_seen = shifted_out[BistSegment];
    group_done = shifted_out[BistSegment + 1 +: 5];
    sram_fail = shifted_out[BistSegment + 6 +: 20];
`else
    run_seen = 1'b1;
    group_done = {4'd0, part_done[0]};
    sram_fail = {16'd0, part_fail[0]};
`endif
  endtask

  // RUN
  initial begin
    string netlist;
    string fault_name;
    int fault_group;
    int fault_sram;
    int fault_address;
    int parts;
    int started;
    int finished;
    int first_fail_at;
    logic [19:0] expected_fail;
    bit passed;

    if (!$value$plusargs("netlist=%s", netlist)) netlist = "(not given)";
    // +fault=GROUP,SRAM,ADDRESS: group 0 is the top, 1 to 4 the partitions (partition alone: 1)
    fault_group = -1;
    if ($value$plusargs("fault=%s", fault_name)) begin
      if ($sscanf(fault_name, "%d,%d,%d", fault_group, fault_sram, fault_address) != 3)
        $fatal(1, "+fault=%s is not GROUP,SRAM,ADDRESS", fault_name);
    end
`ifdef LEVEL_TOP
    parts = 4;
    expected_fail = (fault_group >= 0) ? 20'(1) << (4 * fault_group + fault_sram) : 20'd0;
`else
    parts = 1;
    expected_fail = (fault_group >= 0) ? 20'(1) << fault_sram : 20'd0;
`endif

    // Both resets from X, longer than their minimum lengths
    repeat (5) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    open_sibs();

    // Start
`ifdef LEVEL_TOP
    ring_shift(PathLength, open_path(1'b1));
    started = cycle;
    ring_operation(1'b0, 1'b1);
`else
    @(negedge clk);
    started = cycle;
    bist_start = 1'b1;
`endif
    start_cycle = started;
    $display("BIST netlist %s", netlist);
    $display("BIST started at %0t", $time);

    // Wait for every group's done, read through the ring
    finished = -1;
    while (cycle - started < DoneLimit) begin
      repeat (SettleRing) @(negedge ring_clk);
      read_path(1'b1);
      decode(parts);
      if (group_done === {Groups{1'b1}}) begin
        finished = cycle;
        break;
      end
    end
    if (finished < 0) fail($sformatf("bist_done %b after %0d cycles", group_done, DoneLimit));
    else $display("BIST done seen on the ring after %0d clk cycles (%.1f us)", finished - started,
                  (finished - started) * 2 * ClkHalf / 1000.0);

    // Settle, then read once more for the results
    repeat (SettleRing) @(negedge ring_clk);
    read_path(1'b1);
    decode(parts);
`ifndef LEVEL_TOP
    if (bist_done !== 1'b1 || bist_fail !== expected_fail[3:0])
      fail($sformatf("ports: bist_done %b bist_fail %b, expected 1 and %b", bist_done, bist_fail,
                     expected_fail[3:0]));
`endif

    for (int p = 0; p < parts; p++)
      $display("BIST partition %0d bist_done port high %0d clk cycles after the start", p, part_done_cycle[p]);
    $display("RESULT bist_run %b done %b fail %b", run_seen, group_done, sram_fail);
    for (int p = 0; p < parts; p++)
      $display("RESULT partition %0d done %b fail %b first failure address %0d SRAM %0d", p,
               part_done[p], part_fail[p], part_address[p], part_sram[p]);

    if (run_seen !== 1'b1) fail($sformatf("bist_run reads %b", run_seen));
    if ($isunknown({group_done, sram_fail})) fail("X in the BIST results");
    if (sram_fail !== expected_fail)
      fail($sformatf("bist_fail %b, expected %b", sram_fail, expected_fail));
    for (int p = 0; p < parts; p++) begin
      if (fault_group == p + 1) begin
        if (part_address[p] !== 9'(fault_address) || part_sram[p] !== 2'(fault_sram))
          fail($sformatf("partition %0d reports address %0d SRAM %0d, expected %0d and %0d", p,
                         part_address[p], part_sram[p], fault_address, fault_sram));
      end else if (part_fail[p] !== 4'd0 || part_address[p] !== 9'd0 || part_sram[p] !== 2'd0) begin
        fail($sformatf("partition %0d reports fail %b address %0d SRAM %0d, expected none", p,
                       part_fail[p], part_address[p], part_sram[p]));
      end
    end

    // Clearing the run clears the results
`ifdef LEVEL_TOP
    ring_shift(PathLength, open_path(1'b0));
    ring_operation(1'b0, 1'b1);
`else
    bist_start = 1'b0;
`endif
    repeat (2 * SettleRing) @(negedge ring_clk);
    read_path(1'b0);
    decode(parts);
    if (group_done !== '0 || sram_fail !== '0)
      fail($sformatf("after clearing: done %b fail %b", group_done, sram_fail));

    if (errors == 0) $display("BIST PASS");
    else $display("BIST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
