// Acknowledging end of a four-phase ring-to-core handshake, in the core domain.
module ddmp_handshake_rx (
    input  clk,
    input  rst_n,
    input  request,          // from the ring domain
    input  ready,            // ring out of reset, synchronized
    input  accept,           // receiver free to take a value
    output take,             // held value is taken at this edge
    output acknowledge
);

    wire request_sync;

    ddmp_sync2 u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    reg acknowledge_register;

    assign take = request_sync & ~acknowledge_register & ready & accept;

    // Drop the acknowledge while the ring is in reset, so that the ring finds the core idle when it comes back.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge_register <= 1'b0;
        end else if (!ready) begin
            acknowledge_register <= 1'b0;
        end else if (take) begin
            acknowledge_register <= 1'b1;
        end else if (!request_sync) begin
            acknowledge_register <= 1'b0;
        end
    end

    assign acknowledge = acknowledge_register;

endmodule
