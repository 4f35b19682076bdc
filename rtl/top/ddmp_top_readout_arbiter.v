// Round-robin arbiter granting whole records to the readout FIFO, with the FIFO write stage.
module ddmp_top_readout_arbiter (
    input          clk,
    input          rst_n,

    // INPUT STAGES, PARTITION k AT SLICE k
    input  [3:0]   request,
    output [3:0]   grant,
    input  [3:0]   word_valid,
    input  [127:0] word_data,

    // FIFO
    input          room,                // space for a whole record
    output         reserve,             // pulse: five words granted
    output         write,
    output [31:0]  write_data
);

    // ROUND ROBIN
    reg [3:0] grant_register;
    reg [1:0] last;
    reg [2:0] gap;

    // A partition keeps its request up in the cycle of its grant, so that cycle is masked.
    wire [3:0] eligible = request & ~grant_register;

    wire [1:0] candidate1 = last + 2'd1;
    wire [1:0] candidate2 = last + 2'd2;
    wire [1:0] candidate3 = last + 2'd3;

    reg [1:0] pick;

    always @(*) begin
        if (eligible[candidate1]) begin
            pick = candidate1;
        end else if (eligible[candidate2]) begin
            pick = candidate2;
        end else if (eligible[candidate3]) begin
            pick = candidate3;
        end else begin
            pick = last;
        end
    end

    // Grants are five cycles apart, so the records' words never meet at the write stage.
    wire issue = room & (gap == 3'd0) & (|eligible);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_register <= 4'd0;
            last           <= 2'd3;
            gap            <= 3'd0;
        end else begin
            if (issue) begin
                grant_register <= 4'd1 << pick;
                last           <= pick;
                gap            <= 3'd4;
            end else begin
                grant_register <= 4'd0;
                if (gap != 3'd0) begin
                    gap <= gap - 3'd1;
                end
            end
        end
    end

    assign grant   = grant_register;
    assign reserve = |grant_register;

    // WRITE STAGE
    reg        write_register;
    reg [31:0] write_data_register;

    wire [31:0] word0  = word_data[31:0] & {32{word_valid[0]}};
    wire [31:0] word1  = word_data[63:32] & {32{word_valid[1]}};
    wire [31:0] word2  = word_data[95:64] & {32{word_valid[2]}};
    wire [31:0] word3  = word_data[127:96] & {32{word_valid[3]}};
    wire [31:0] merged = word0 | word1 | word2 | word3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_register <= 1'b0;
        end else begin
            write_register <= |word_valid;
        end
    end

    always @(posedge clk) begin
        if (|word_valid) begin
            write_data_register <= merged;
        end
    end

    assign write      = write_register;
    assign write_data = write_data_register;

endmodule
