// Requesting end of a four-phase ring-to-core handshake, in the ring domain.
module ddmp_handshake_tx (
    input  clk,
    input  rst_n,
    input  start,            // a transfer is wanted
    input  acknowledge,      // from the core domain
    output load,             // holding register loads at this edge
    output request,
    output done              // acknowledge seen at this edge
);

    wire acknowledge_sync;

    ddmp_sync2 u_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    reg loaded;
    reg request_register;

    wire idle = ~loaded & ~request_register & ~acknowledge_sync;

    assign load = idle & start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded           <= 1'b0;
            request_register <= 1'b0;
        end else begin
            loaded <= load;
            if (loaded) begin
                request_register <= 1'b1;
            end else if (acknowledge_sync) begin
                request_register <= 1'b0;
            end
        end
    end

    assign request = request_register;
    assign done    = request_register & acknowledge_sync;

endmodule
