`timescale 1ns / 1ps

module gate_reset_tb;

  // CLOCKS AND LENGTHS
  localparam real ClkHalf = 3.9415;        // 7.883 ns
  localparam real RingHalf = 25.0;         // 50 ns
  localparam real RingPhase = 17.3;
  localparam int ResetRing = 4;            // ring_clk cycles with both resets low, the longer minimum
  localparam int WatchCycles = 2000;       // clk cycles watched after the release
  localparam int RingBits = 16;            // shifted through the closed ring

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_sel = 1'b0;
  logic ring_se = 1'b0;
  logic ring_si = 1'b0;
  wire ring_so;

`ifdef LEVEL_TOP
  localparam int ControlCount = 2;
  localparam int DataCount = 52;
  wire [31:0] rdo_data;
  wire rdo_valid;
  wire [19:0] scan_out;
  wire [ControlCount-1:0] control = {ring_so, rdo_valid};
  wire [DataCount-1:0] data = {scan_out, rdo_data};
  wire valid_output = rdo_valid;           // low during a core reset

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
    .ring_ce      (1'b0),
    .ring_se      (ring_se),
    .ring_ue      (1'b0),
    .ring_si      (ring_si),
    .ring_so      (ring_so),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_stagger (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );
`else
  localparam int ControlCount = 8;
  localparam int DataCount = 52;
  wire out_valid;
  wire [31:0] out_data;
  wire peak_valid;
  wire [15:0] peak_data;
  wire bist_done;
  wire [3:0] bist_fail;
  wire [3:0] scan_out;
  wire [ControlCount-1:0] control = {ring_so, bist_fail, bist_done, peak_valid, out_valid};
  wire [DataCount-1:0] data = {scan_out, peak_data, out_data};
  wire valid_output = out_valid;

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
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .ring_sel      (ring_sel),
    .ring_ce       (1'b0),
    .ring_se       (ring_se),
    .ring_ue       (1'b0),
    .ring_si       (ring_si),
    .ring_so       (ring_so),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );
`endif

  always #(ClkHalf) clk = ~clk;

  initial begin
    #(RingPhase);
    forever #(RingHalf) ring_clk = ~ring_clk;
  end

  // CHECKS
  int errors = 0;
  int reported = 0;
  bit watching = 1'b0;
  bit in_reset = 1'b0;
  int watched = 0;
  int x_cycles = 0;
  logic [DataCount-1:0] data_x_seen = '0;

  task automatic fail(input string text);
    errors++;
    if (reported++ < 10) $error("%s", text);
  endtask

  always @(negedge clk) begin
    if (in_reset && valid_output !== 1'b0)
      fail($sformatf("valid output %b during the core reset at %0t", valid_output, $time));
    if (watching) begin
      watched++;
      if ($isunknown(control)) begin
        x_cycles++;
        fail($sformatf("control outputs %b at %0t, cycle %0d after the release", control, $time, watched));
      end
      if (valid_output !== 1'b0)
        fail($sformatf("valid output %b with no samples, cycle %0d after the release", valid_output, watched));
      for (int i = 0; i < DataCount; i++)
        if ($isunknown(data[i])) data_x_seen[i] = 1'b1;
    end
  end

  // RUN
  initial begin
    string source;
    if (!$value$plusargs("source=%s", source)) source = "(not given)";
    $display("RESET source %s", source);

    // Both resets low from time 0, released at a falling ring_clk edge
    repeat (2) @(negedge clk);
    in_reset = 1'b1;
    repeat (ResetRing) @(negedge ring_clk);
    in_reset = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    watching = 1'b1;

    // Ring operations are ignored for two ring_clk cycles after the release
    repeat (3) @(negedge ring_clk);
    for (int i = 0; i < RingBits; i++) begin
      @(negedge ring_clk);
      ring_sel = 1'b1;
      ring_se = 1'b1;
      ring_si = i[0];
    end
    @(negedge ring_clk);
    ring_sel = 1'b0;
    ring_se = 1'b0;
    ring_si = 1'b0;

    while (watched < WatchCycles) @(negedge clk);
    watching = 1'b0;

    $display("RESET %0d clk cycles watched after the release, %0d with X on a control output", watched, x_cycles);
    $display("RESET data outputs X at some point after the release: %0d of %0d (not checked)",
             $countones(data_x_seen), DataCount);
    if (errors == 0) $display("RESET PASS");
    else $display("RESET FAIL: %0d errors", errors);
    $finish;
  end

endmodule
