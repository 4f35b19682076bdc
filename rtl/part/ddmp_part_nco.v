// Carrier NCO of one local bin with the wipe-off of channels A and B.
module ddmp_part_nco (
    input  wire        clk,
    input  wire        sample_clock,   // clk gated by the ingress valid
    input  wire        sample_start,   // ingress stage
    input  wire [7:0]  sample,         // index stage {a_i, a_q, b_i, b_q}
    input  wire [23:0] frequency,
    input  wire [15:0] phase_offset,   // channel B, units of 2^8
    output reg  [15:0] wiped           // {a_i, a_q, b_i, b_q} as (w - 1) / 2, 4 bits each
);

    // PHASE ACCUMULATOR
    reg [23:0] phase;

    always @(posedge sample_clock) begin
        if (sample_start) begin
            phase <= 24'd0;
        end else begin
            phase <= phase + frequency;
        end
    end

    // TABLE INDICES
    wire [15:0] phase_b;
    reg  [3:0]  index_a;
    reg  [3:0]  index_b;

    assign phase_b = phase[23:8] + phase_offset;

    always @(posedge clk) begin
        index_a <= phase[23:20];
        index_b <= phase_b[15:12];
    end

    // WIPE-OFF
    wire [3:0] a_i;
    wire [3:0] a_q;
    wire [3:0] b_i;
    wire [3:0] b_q;

    ddmp_part_wipe u_wipe_a (
        .sample_i (sample[7:6]),
        .sample_q (sample[5:4]),
        .index    (index_a),
        .half_i   (a_i),
        .half_q   (a_q)
    );

    ddmp_part_wipe u_wipe_b (
        .sample_i (sample[3:2]),
        .sample_q (sample[1:0]),
        .index    (index_b),
        .half_i   (b_i),
        .half_q   (b_q)
    );

    always @(posedge clk) begin
        wiped <= {a_i, a_q, b_i, b_q};
    end

endmodule
