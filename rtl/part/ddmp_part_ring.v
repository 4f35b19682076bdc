// Partition SIB and its status segment on the control ring.
module ddmp_part_ring (
    input         ring_clock,
    input         ring_reset_n,
    input         ring_sel,
    input         ring_ce,
    input         ring_se,
    input         ring_ue,
    input         ring_si,
    output        ring_so,
    input         clk,
    input         core_rst_n,
    input         core_reset_pin_n,  // rst_n before its synchronizer
    input         scan_en,
    input  [63:0] status
);

    // RING-IN-RESET FLAG
    reg  ring_active;
    wire ring_ready;

    always @(posedge ring_clock or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            ring_active <= 1'b0;
        end else begin
            ring_active <= 1'b1;
        end
    end

    ddmp_sync2 u_ready_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (ring_active),
        .q     (ring_ready)
    );

    // STATUS SNAPSHOT
    // Bits 63:56 read as 0 and are not copied.
    wire [7:0]  unused_status = status[63:56];
    wire [55:0] status_copy;

    ddmp_status_snapshot #(
        .WIDTH (56)
    ) u_snapshot (
        .ring_clock       (ring_clock),
        .ring_reset_n     (ring_reset_n),
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .core_reset_pin_n (core_reset_pin_n),
        .scan_en          (scan_en),
        .ready            (ring_ready),
        .status           (status[55:0]),
        .snapshot         (status_copy)
    );

    // SIB
    wire        open;
    reg  [63:0] status_shift;

    ddmp_sib u_sib (
        .ring_clock   (ring_clock),
        .ring_reset_n (ring_reset_n),
        .ring_sel     (ring_sel),
        .ring_ce      (ring_ce),
        .ring_se      (ring_se),
        .ring_ue      (ring_ue),
        .scan_in      (ring_si),
        .segment_out  (status_shift[0]),
        .open         (open),
        .scan_out     (ring_so)
    );

    // STATUS SEGMENT
    // The gate stays open during reset, so that a simulation that starts with the
    // reset already low still resets the shift register.
    wire capture = ring_sel & ring_ce & open;
    wire shift   = ring_sel & ring_se & open;
    wire shift_clock;

    ddmp_clock_gate u_shift_gate (
        .clk     (ring_clock),
        .enable  (capture | shift | ~ring_reset_n),
        .scan_en (scan_en),
        .gclk    (shift_clock)
    );

    always @(posedge shift_clock or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            status_shift <= 64'd0;
        end else if (capture) begin
            status_shift <= {8'd0, status_copy};
        end else begin
            status_shift <= {ring_si, status_shift[63:1]};
        end
    end

endmodule
