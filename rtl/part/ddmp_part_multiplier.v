// Signed 19 x 19 bit multiplier with registered operands and two pipeline stages.
module ddmp_part_multiplier (
    input  wire               clk,         // gated by the product unit while products are due
    input  wire signed [18:0] operand_a,
    input  wire signed [18:0] operand_b,
    output reg  signed [36:0] product      // three clock edges after the operands
);

    // OPERANDS
    reg signed [18:0] register_a;
    reg signed [18:0] register_b;

    always @(posedge clk) begin
        register_a <= operand_a;
        register_b <= operand_b;
    end

    // PARTIAL PRODUCTS
    // Each operand splits into a signed high part of 9 bits and an unsigned low part of 10 bits.
    wire signed [8:0]  high_a;
    wire signed [8:0]  high_b;
    wire signed [10:0] low_a;
    wire signed [10:0] low_b;

    assign high_a = register_a[18:10];
    assign high_b = register_b[18:10];
    assign low_a  = {1'b0, register_a[9:0]};
    assign low_b  = {1'b0, register_b[9:0]};

    reg signed [16:0] high_high;
    reg signed [18:0] high_low;
    reg signed [18:0] low_high;
    reg        [19:0] low_low;

    always @(posedge clk) begin
        high_high <= high_a * high_b;
        high_low  <= high_a * low_b;
        low_high  <= low_a * high_b;
        low_low   <= register_a[9:0] * register_b[9:0];
    end

    // SUM
    // Products are kept to 37 bits, which holds every product of the operands in use
    // (each below 2^18 in magnitude). Only -2^18 times -2^18 would need a 38th bit.
    wire signed [36:0] outer;
    wire signed [36:0] middle;

    assign outer  = {high_high, low_low};
    assign middle = ({{18{high_low[18]}}, high_low} + {{18{low_high[18]}}, low_high}) <<< 10;

    always @(posedge clk) begin
        product <= outer + middle;
    end

endmodule
