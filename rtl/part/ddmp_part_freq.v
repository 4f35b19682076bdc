// Frequency word of the lower local bin of a pass.
module ddmp_part_freq (
    input  wire        clk,
    input  wire [1:0]  part_id,
    input  wire [1:0]  lower_bin,        // local bin of the first lane
    input  wire [23:0] frequency,        // carrier word of global bin 8
    input  wire [15:0] spacing,
    output reg  [23:0] frequency_lower
);

    // Global bin 4 part_id + lower_bin minus 8, as a 4-bit signed value.
    reg signed [3:0] bin_step;

    always @(posedge clk) begin
        bin_step <= {~part_id[1], part_id[0], lower_bin};
    end

    // BIN OFFSET
    reg signed [19:0] offset;

    always @(posedge clk) begin
        offset <= bin_step * $signed(spacing);
    end

    // WORD
    always @(posedge clk) begin
        frequency_lower <= frequency + {{4{offset[19]}}, offset};
    end

endmodule
