// Readout input stage beside one partition, taking one granted record at a time.
module ddmp_top_readout_input (
    input         clk,
    input         rst_n,

    // RECORD LINK OF THE PARTITION
    input         part_valid,
    input  [31:0] part_data,
    output        part_ready,

    // ARBITER SIDE
    input         grant,                // pulse: take one five-word record
    output        request,              // a record is offered and none is granted
    output        word_valid,
    output [31:0] word_data
);

    // HANDSHAKE
    reg       ready;
    reg [2:0] count;
    reg       request_register;
    reg       word_valid_register;

    wire accept = ready & part_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready               <= 1'b0;
            count               <= 3'd0;
            request_register    <= 1'b0;
            word_valid_register <= 1'b0;
        end else begin
            if (grant) begin
                ready <= 1'b1;
                count <= 3'd0;
            end else if (accept) begin
                count <= count + 3'd1;
                if (count == 3'd4) begin
                    ready <= 1'b0;
                end
            end

            request_register    <= part_valid & ~ready & ~grant;
            word_valid_register <= accept;
        end
    end

    assign part_ready = ready;
    assign request    = request_register;
    assign word_valid = word_valid_register;

    // WORD REGISTER
    reg [31:0] word_register;

    always @(posedge clk) begin
        if (accept) begin
            word_register <= part_data;
        end
    end

    assign word_data = word_register;

endmodule
