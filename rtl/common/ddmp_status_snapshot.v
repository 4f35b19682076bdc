// Status copy from the core into the ring by a continuously repeating handshake.
module ddmp_status_snapshot #(
    parameter WIDTH = 64
) (
    input              ring_clock,
    input              ring_reset_n,
    input              clk,
    input              core_rst_n,
    input              scan_en,
    input              ready,          // ring out of reset, synchronized to clk
    input  [WIDTH-1:0] status,         // live value, core domain
    output [WIDTH-1:0] snapshot        // ring domain
);

    // HANDSHAKE
    wire request;
    wire acknowledge;
    wire copy;
    wire take;
    wire unused_load;                  // no ring-side holding register in this direction

    ddmp_handshake_tx u_tx (
        .clk         (ring_clock),
        .rst_n       (ring_reset_n),
        .start       (1'b1),
        .acknowledge (acknowledge),
        .load        (unused_load),
        .request     (request),
        .done        (copy)
    );

    ddmp_handshake_rx u_rx (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .request     (request),
        .ready       (ready),
        .accept      (1'b1),
        .take        (take),
        .acknowledge (acknowledge)
    );

    // CORE HOLDING REGISTER
    wire hold_clock;

    ddmp_clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (take),
        .scan_en (scan_en),
        .gclk    (hold_clock)
    );

    reg [WIDTH-1:0] hold;

    always @(posedge hold_clock) begin
        hold <= status;
    end

    // RING COPY
    wire copy_clock;

    ddmp_clock_gate u_copy_gate (
        .clk     (ring_clock),
        .enable  (copy),
        .scan_en (scan_en),
        .gclk    (copy_clock)
    );

    reg [WIDTH-1:0] copy_register;

    always @(posedge copy_clock) begin
        copy_register <= hold;
    end

    assign snapshot = copy_register;

endmodule
