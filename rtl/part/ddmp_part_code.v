// Replica delay lines of the current and the next pass with the tap of every lane.
module ddmp_part_code #(
    parameter LANES = 32
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             code_valid,
    input  wire             code_start,
    input  wire             code_bit,
    input  wire             preload_valid,
    input  wire             preload_bit,
    input  wire [5:0]       offset,        // (p L) mod 64
    output reg  [LANES-1:0] replica,
    output wire [LANES-1:0] upper          // cell lies in the next bin
);

    localparam STEP = LANES & (~LANES + 1);   // offsets are multiples of STEP

    // LINE ROLES
    // Line B streams while active is set and line A otherwise. The other line takes the preload bits.
    reg  active;
    wire swap;
    wire next_active;

    assign swap        = code_valid & code_start;
    assign next_active = active ^ swap;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (swap) begin
            active <= ~active;
        end
    end

    // DELAY LINES
    wire shift_a;
    wire shift_b;
    wire bit_a;
    wire bit_b;
    wire clock_a;
    wire clock_b;

    assign shift_a = next_active ? preload_valid : code_valid;
    assign shift_b = next_active ? code_valid : preload_valid;
    assign bit_a   = next_active ? preload_bit : code_bit;
    assign bit_b   = next_active ? code_bit : preload_bit;

    ddmp_clock_gate u_gate_a (
        .clk     (clk),
        .enable  (shift_a),
        .scan_en (scan_en),
        .gclk    (clock_a)
    );

    ddmp_clock_gate u_gate_b (
        .clk     (clk),
        .enable  (shift_b),
        .scan_en (scan_en),
        .gclk    (clock_b)
    );

    reg [63:0] line_a;   // bit d is the replica at delay d
    reg [63:0] line_b;

    always @(posedge clock_a) begin
        line_a <= {line_a[62:0], bit_a};
    end

    always @(posedge clock_b) begin
        line_b <= {line_b[62:0], bit_b};
    end

    // ROTATION BY THE PASS OFFSET
    wire [63:0] rotate0;
    wire [63:0] rotate1;
    wire [63:0] rotate2;
    wire [63:0] rotate3;
    wire [63:0] rotate4;
    wire [63:0] rotate5;
    wire [63:0] rotate6;

    assign rotate0 = active ? line_b : line_a;
    assign rotate1 = offset[0] ? {rotate0[0], rotate0[63:1]} : rotate0;
    assign rotate2 = offset[1] ? {rotate1[1:0], rotate1[63:2]} : rotate1;
    assign rotate3 = offset[2] ? {rotate2[3:0], rotate2[63:4]} : rotate2;
    assign rotate4 = offset[3] ? {rotate3[7:0], rotate3[63:8]} : rotate3;
    assign rotate5 = offset[4] ? {rotate4[15:0], rotate4[63:16]} : rotate4;
    assign rotate6 = offset[5] ? {rotate5[31:0], rotate5[63:32]} : rotate5;

    always @(posedge clk) begin
        replica <= rotate6[LANES-1:0];
    end

    // NCO SELECTION
    // Offsets are at most 64 - STEP, so the first STEP lanes always stay in the lower bin.
    genvar k;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_upper
            if (k < STEP) begin : g_lower
                assign upper[k] = 1'b0;
            end else begin : g_select
                reg select;

                always @(posedge clk) begin
                    select <= {1'b0, offset} > 63 - k;
                end

                assign upper[k] = select;
            end
        end
    endgenerate

endmodule
