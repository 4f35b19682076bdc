// Correlator lane holding the four coherent sums of one cell and their dump registers.
module ddmp_part_lane (
    input  wire        accumulate_clock,
    input  wire        dump_clock,
    input  wire        clear,          // first sample of a pass
    input  wire        replica,        // 1 stands for -1
    input  wire        upper,
    input  wire [15:0] wiped_lower,    // {a_i, a_q, b_i, b_q} as (w - 1) / 2, 4 bits each
    input  wire [15:0] wiped_upper,
    output reg  [67:0] sums            // {AI, AQ, BI, BQ}, 17 bits each
);

    // TERMS
    // A wiped value w = 2 h + 1 negates to 2 (~h) + 1, so the term is h inverted by the
    // replica bit with a 1 appended.
    wire [15:0] half;
    wire [15:0] flipped;

    assign half    = upper ? wiped_upper : wiped_lower;
    assign flipped = half ^ {16{replica}};

    // ACCUMULATORS
    reg  [16:0] sum_ai;
    reg  [16:0] sum_aq;
    reg  [16:0] sum_bi;
    reg  [16:0] sum_bq;
    wire [16:0] base_ai;
    wire [16:0] base_aq;
    wire [16:0] base_bi;
    wire [16:0] base_bq;

    assign base_ai = clear ? 17'd0 : sum_ai;
    assign base_aq = clear ? 17'd0 : sum_aq;
    assign base_bi = clear ? 17'd0 : sum_bi;
    assign base_bq = clear ? 17'd0 : sum_bq;

    always @(posedge accumulate_clock) begin
        sum_ai <= base_ai + {{12{flipped[15]}}, flipped[15:12], 1'b1};
        sum_aq <= base_aq + {{12{flipped[11]}}, flipped[11:8], 1'b1};
        sum_bi <= base_bi + {{12{flipped[7]}}, flipped[7:4], 1'b1};
        sum_bq <= base_bq + {{12{flipped[3]}}, flipped[3:0], 1'b1};
    end

    // DUMP REGISTERS
    always @(posedge dump_clock) begin
        sums <= {sum_ai, sum_aq, sum_bi, sum_bq};
    end

endmodule
