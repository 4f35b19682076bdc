// Carrier wipe-off of one two-bit complex sample by the 16-entry cosine and sine table.
module ddmp_part_wipe (
    input  wire [1:0] sample_i,
    input  wire [1:0] sample_q,
    input  wire [3:0] index,
    output wire [3:0] half_i,      // wiped value w as (w - 1) / 2
    output wire [3:0] half_q
);

    // SAMPLE VALUES
    wire signed [2:0] value_i;
    wire signed [2:0] value_q;

    assign value_i = sample_i[1] ? (sample_i[0] ? -3'sd3 : -3'sd1) : (sample_i[0] ? 3'sd3 : 3'sd1);
    assign value_q = sample_q[1] ? (sample_q[0] ? -3'sd3 : -3'sd1) : (sample_q[0] ? 3'sd3 : 3'sd1);

    // TABLE
    wire signed [3:0] step_c;
    wire signed [3:0] step_s;
    reg  signed [3:0] cosine;
    reg  signed [3:0] sine;

    assign step_c = 4'sd4 - $signed({2'b00, index[1:0]});
    assign step_s = 4'sd1 + $signed({2'b00, index[1:0]});

    always @(*) begin
        case (index[3:2])
            2'd0: begin
                cosine = step_c;
                sine   = step_s;
            end
            2'd1: begin
                cosine = -step_s;
                sine   = step_c;
            end
            2'd2: begin
                cosine = -step_c;
                sine   = -step_s;
            end
            default: begin
                cosine = step_s;
                sine   = -step_c;
            end
        endcase
    end

    // ROTATION
    // Every product and both results lie within -15 to 15, so 5 bits hold them exactly.
    wire signed [4:0] i_cos;
    wire signed [4:0] i_sin;
    wire signed [4:0] q_cos;
    wire signed [4:0] q_sin;
    wire signed [4:0] wiped_i;
    wire signed [4:0] wiped_q;

    assign i_cos   = value_i * cosine;
    assign i_sin   = value_i * sine;
    assign q_cos   = value_q * cosine;
    assign q_sin   = value_q * sine;
    assign wiped_i = i_cos + q_sin;
    assign wiped_q = q_cos - i_sin;

    // One of cosine and sine is odd and the other even, and the samples are odd, so every
    // wiped value is odd and bit 0 is dropped.
    assign half_i = wiped_i[4:1];
    assign half_q = wiped_q[4:1];

endmodule
