`timescale 1ns / 1ps

module gate_scan_tb;

  // SIZES
`ifdef LEVEL_TOP
  localparam int Chains = 20;
`else
  localparam int Chains = 4;
`endif
  localparam int Depth = 1 << 14;          // shift cycles kept per chain
  localparam real Half = 10.0;             // 20 ns shift clock
  localparam int Margin = 64;              // bits compared beyond one full unload

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic scan_stagger = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

`ifdef LEVEL_TOP
  wire [31:0] rdo_data;
  wire rdo_valid;
  wire ring_so;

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
    .rdo_ready    (1'b0),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_sel     (1'b0),
    .ring_ce      (1'b0),
    .ring_se      (1'b0),
    .ring_ue      (1'b0),
    .ring_si      (1'b0),
    .ring_so      (ring_so),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_stagger (scan_stagger),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  wire out_valid;
  wire [31:0] out_data;
  wire peak_valid;
  wire [15:0] peak_data;
  wire bist_done;
  wire [3:0] bist_fail;
  wire ring_so;

  // The partition has no stagger input, its clock is the group clock itself.
  wire unused_stagger = scan_stagger;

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
    .out_ready     (1'b0),
    .peak_valid    (peak_valid),
    .peak_data     (peak_data),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .ring_sel      (1'b0),
    .ring_ce       (1'b0),
    .ring_se       (1'b0),
    .ring_ue       (1'b0),
    .ring_si       (1'b0),
    .ring_so       (ring_so),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  always #(Half) clk = ~clk;

  // EXPECTED LENGTHS
  // One line per chain: scan port bit and shift cycles from scan_in to scan_out.
  int expected [Chains];

  task automatic read_lengths(input string path);
    int file;
    int bit_index;
    int cycles;
    for (int k = 0; k < Chains; k++) expected[k] = -1;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open chain lengths %s", path);
    while ($fscanf(file, "%d %d", bit_index, cycles) == 2) begin
      if (bit_index < 0 || bit_index >= Chains) $fatal(1, "chain bit %0d out of range", bit_index);
      expected[bit_index] = cycles;
    end
    $fclose(file);
    for (int k = 0; k < Chains; k++)
      if (expected[k] <= 0) $fatal(1, "no length for scan_out[%0d] in %s", k, path);
  endtask

  // PATTERN
  // A 32-bit xorshift stream for each chain, seeded apart, so that no two chains and no two
  // offsets of one chain look alike.
  logic [31:0] state [Chains];
  logic [Depth-1:0] sent [Chains];
  logic [Depth-1:0] seen [Chains];

  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  // CHECK
  // The length of a chain is the offset at which everything seen at scan_out repeats what was
  // sent, from the first bit of the pattern to the end of the run.
  function automatic int find_offset(input int chain, input int cycles);
    bit same;
    for (int offset = 1; offset + Margin < cycles; offset++) begin
      same = 1'b1;
      for (int t = offset; t < cycles && same; t++)
        if (seen[chain][t] !== sent[chain][t-offset]) same = 1'b0;
      if (same) return offset;
    end
    return -1;
  endfunction

  function automatic int first_known(input int chain, input int cycles);
    for (int t = 0; t < cycles; t++)
      if (!$isunknown(seen[chain][t])) return t;
    return -1;
  endfunction

  real drive_ns;

  task automatic next_slot();
    if (drive_ns < 0.0) begin
      @(negedge clk);
    end else begin
      @(posedge clk);
      #(drive_ns);
    end
  endtask

  // RUN
  initial begin
    string lengths_file;
    string netlist;
    int longest;
    int cycles;
    int failures;
    int offset;

    if (!$value$plusargs("lengths=%s", lengths_file)) $fatal(1, "+lengths=FILE is missing");
    if (!$value$plusargs("netlist=%s", netlist)) netlist = "(not given)";
    read_lengths(lengths_file);

    longest = 0;
    for (int k = 0; k < Chains; k++)
      if (expected[k] > longest) longest = expected[k];
    cycles = 2 * longest + 2 * Margin;
    if (cycles > Depth) $fatal(1, "a run of %0d cycles exceeds the %0d kept", cycles, Depth);

    for (int k = 0; k < Chains; k++) state[k] = 32'h9E37_79B9 ^ (32'(k + 1) * 32'h0101_0101);

    // Inputs change at the falling edge, half a period clear of every group clock edge, and the
    // outputs are sampled there too. With +drive_ns they change that long after the rising edge
    // instead, as from a tester, so that only the lockup latches keep a delayed group from
    // taking the new bit.
    if (!$value$plusargs("drive_ns=%f", drive_ns)) drive_ns = -1.0;
    next_slot();
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < Chains; k++) begin
        seen[k][t] = scan_out[k];
        state[k] = next_state(state[k]);
        sent[k][t] = state[k][7];
      end
      for (int k = 0; k < Chains; k++) scan_in[k] = sent[k][t];
      next_slot();
    end

    failures = 0;
    $display("SCAN netlist %s", netlist);
    $display("SCAN %0d shift cycles of %.0f ns, inputs driven %s", cycles, 2 * Half,
             drive_ns < 0.0 ? "at the falling edge" : $sformatf("%.1f ns after the rising edge", drive_ns));
    for (int k = 0; k < Chains; k++) begin
      offset = find_offset(k, cycles);
      if (offset == expected[k]) begin
        $display("CHAIN scan_out[%0d] length %0d expected %0d PASS, %0d bits compared", k, offset, expected[k],
                 cycles - offset);
      end else if (offset > 0) begin
        $display("CHAIN scan_out[%0d] length %0d expected %0d FAIL", k, offset, expected[k]);
        failures++;
      end else begin
        $display("CHAIN scan_out[%0d] length none expected %0d FAIL (first known bit at cycle %0d)",
                 k, expected[k], first_known(k, cycles));
        failures++;
      end
    end

    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d of %0d chains", failures, Chains);
    $finish;
  end

endmodule
