// Plays a ring plan on the top's RTL and writes what ring_so showed at every shift.
`timescale 1ns/1ps

module ddmp_icl_tb;

  localparam real RingHalf = 25.0;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [31:0] rdo_data;
  logic rdo_valid;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_sel = 1'b0;
  logic ring_ce = 1'b0;
  logic ring_se = 1'b0;
  logic ring_ue = 1'b0;
  logic ring_si = 1'b0;
  logic ring_so;
  logic [19:0] scan_out;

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
    .scan_out     (scan_out)
  );

  // CLOCKS AND CORE RESET
  // The core is held in reset with clk stopped, so that only the ring moves.
  // Status sources then read as unknown, and the plan leaves them uncompared.
  initial begin
    #1 rst_n = 1'b0;
  end

  initial begin
    #(RingHalf);
    forever #(RingHalf) ring_clk = ~ring_clk;
  end

  // RING OPERATIONS
  // Controls change at falling edges of ring_clk, and ring_so is read there.
  function automatic string level(input logic value);
    case (value)
      1'b0: return "0";
      1'b1: return "1";
      default: return "x";
    endcase
  endfunction

  task automatic ring_idle();
    @(negedge ring_clk);
    ring_sel = 1'b0;
    ring_ce = 1'b0;
    ring_se = 1'b0;
    ring_ue = 1'b0;
    ring_si = 1'b0;
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    // the first two rising edges after release are ignored
    repeat (3) @(negedge ring_clk);
  endtask

  task automatic ring_pulse(input bit capture, input bit update);
    @(negedge ring_clk);
    ring_sel = 1'b1;
    ring_ce = capture;
    ring_ue = update;
    ring_idle();
  endtask

  task automatic ring_shift(input string bits, output string seen);
    seen = "";
    for (int i = 0; i < bits.len(); i++) begin
      @(negedge ring_clk);
      seen = {seen, level(ring_so)};
      ring_si = (bits[i] == "1");
      ring_sel = 1'b1;
      ring_se = 1'b1;
    end
    ring_idle();
  endtask

  // Zeros fill the path, then a single one goes in; the length is the number
  // of shifts until it shows at ring_so, counting its own.
  task automatic ring_length(input int flush, input int limit, output int length);
    for (int i = 0; i < flush; i++) begin
      @(negedge ring_clk);
      ring_si = 1'b0;
      ring_sel = 1'b1;
      ring_se = 1'b1;
    end
    @(negedge ring_clk);
    ring_si = 1'b1;
    length = 1;
    @(negedge ring_clk);
    ring_si = 1'b0;
    while (ring_so !== 1'b1 && length < limit) begin
      length++;
      @(negedge ring_clk);
    end
    if (ring_so !== 1'b1) length = -1;
    // stop here, so that the one stays at ring_so
    ring_sel = 1'b0;
    ring_se = 1'b0;
  endtask

  // PLAN
  initial begin : player
    string plan_name;
    string result_name;
    string line;
    string operation;
    string bits;
    string seen;
    int plan;
    int result;
    int flush;
    int limit;
    int length;
    int fields;
    int count;

    if (!$value$plusargs("plan=%s", plan_name) || !$value$plusargs("result=%s", result_name))
      $fatal(1, "usage: +plan=FILE +result=FILE");
    plan = $fopen(plan_name, "r");
    if (plan == 0) $fatal(1, "cannot read %s", plan_name);
    result = $fopen(result_name, "w");
    if (result == 0) $fatal(1, "cannot write %s", result_name);

    ring_idle();
    count = 0;
    while ($fgets(line, plan) > 0) begin
      fields = $sscanf(line, "%s", operation);
      if (fields != 1) continue;
      count++;
      case (operation)
        "reset":   ring_reset();
        "capture": ring_pulse(1'b1, 1'b0);
        "update":  ring_pulse(1'b0, 1'b1);
        "shift": begin
          if ($sscanf(line, "%s %s", operation, bits) != 2) $fatal(1, "plan line %0d: %s", count, line);
          ring_shift(bits, seen);
          $fdisplay(result, "read %s", seen);
        end
        "length": begin
          if ($sscanf(line, "%s %d %d", operation, flush, limit) != 3) $fatal(1, "plan line %0d: %s", count, line);
          ring_length(flush, limit, length);
          $fdisplay(result, "length %0d", length);
        end
        "end": begin
          $fdisplay(result, "end");
          $fclose(result);
          $display("ICL PLAN DONE: %0d operations", count);
          $finish;
        end
        default: $fatal(1, "plan line %0d: unknown operation %s", count, operation);
      endcase
    end
    $fatal(1, "plan %s has no end", plan_name);
  end

endmodule
