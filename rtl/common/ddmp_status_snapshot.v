// Status copy from the core into the ring by a continuously repeating handshake.
module ddmp_status_snapshot #(
    parameter WIDTH = 64
) (
    input              ring_clock,
    input              ring_reset_n,
    input              clk,
    input              core_rst_n,
    input              core_reset_pin_n, // core reset before its synchronizer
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
    // A core reset drops the acknowledge. If the ring had already sampled it, the ring copies
    // hold at one of its next edges, which may come at any time after the reset when ring_clk
    // is slow; if not, the ring keeps its request up. Either way the core, out of reset, would
    // see a request that it has already served. It acknowledges such a request without loading
    // hold: hold loads only for a request that the core has seen low since its reset. A reset
    // thus never makes hold load twice for one request, the ring's copy of a request always
    // follows that request's one load by the acknowledge's synchronizer, and the next load waits
    // for a new request.
    wire hold_clock;
    reg  request_seen_low;             // since the core's reset

    // With ready high both synchronizers have run two edges since the reset, so an idle end
    // that does not take sees the request low.
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_seen_low <= 1'b0;
        end else if (ready & ~acknowledge & ~take) begin
            request_seen_low <= 1'b1;
        end
    end

    ddmp_clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (take & request_seen_low),
        .scan_en (scan_en),
        .gclk    (hold_clock)
    );

    reg [WIDTH-1:0] hold;

    always @(posedge hold_clock) begin
        hold <= status;
    end

    // CORE RESET SEEN FROM THE RING
    // This chain is cleared straight from the core's reset pin and released two ring edges
    // after it rises. The ring copies no transfer whose request was up at a ring edge while the
    // chain was low, so the first copy after a core reset holds a value loaded after it. The
    // chain is sampled at ring edges, so a transfer whose acknowledge the ring sampled before
    // the reset fell is still copied at the next edge; hold then still holds that transfer's
    // value, since the core does not load again for the same request.
    reg core_running_1;
    reg core_running_2;

    always @(posedge ring_clock or negedge core_reset_pin_n) begin
        if (!core_reset_pin_n) begin
            core_running_1 <= 1'b0;
            core_running_2 <= 1'b0;
        end else begin
            core_running_1 <= 1'b1;
            core_running_2 <= core_running_1;
        end
    end

    reg copy_allowed;

    always @(posedge ring_clock or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            copy_allowed <= 1'b0;
        end else if (!core_running_2) begin
            copy_allowed <= 1'b0;
        end else if (!request) begin
            copy_allowed <= 1'b1;
        end
    end

    // RING COPY
    wire copy_clock;

    ddmp_clock_gate u_copy_gate (
        .clk     (ring_clock),
        .enable  (copy & copy_allowed),
        .scan_en (scan_en),
        .gclk    (copy_clock)
    );

    reg [WIDTH-1:0] copy_register;

    always @(posedge copy_clock) begin
        copy_register <= hold;
    end

    assign snapshot = copy_register;

endmodule
