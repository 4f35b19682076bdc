// Product unit: one lane every 20 cycles through gain, Stokes products, peak strobes and scaling.
module ddmp_part_product #(
    parameter LANES = 32
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               fields_load,     // pass_end at the ingress registers
    input  wire [1:0]         pass_refl,
    input  wire [4:0]         pass_index,
    input  wire               pass_first,
    input  wire               pass_readout,
    input  wire               pass_open,
    input  wire               pass_close,
    input  wire [2:0]         pass_flags,
    input  wire [11:0]        pass_count,
    input  wire [4:0]         pass_shift,
    input  wire [15:0]        pass_gain,
    input  wire               start,           // dump registers loaded
    input  wire [LANES*68-1:0] sums,           // lane k at bits 68 k and up
    output wire               overrun,
    output wire               map_read,
    output wire               map_prepare,
    output wire               map_add,
    output wire               map_write,
    output wire [1:0]         map_select,      // 0 |A|^2, 1 |B|^2, 2 Re, 3 Im
    output reg  [32:0]        scaled,          // clamped to 2^32 - 1, or to 33 bits signed
    output reg  [1:0]         refl,
    output reg  [7:0]         cell_index,
    output reg                first,
    output reg                readout,
    output reg  [11:0]        count,
    output reg  [2:0]         flags,
    output reg                peak_reset,
    output wire               peak_sum,
    output wire               peak_compare,
    output wire               peak_update,
    output reg                peak_send,
    output reg  [32:0]        power_a,
    output reg  [36:0]        power_b,
    output reg  [35:0]        real_part,
    output reg  [35:0]        imag_part
);

    // PASS FIELDS
    wire       fields_clock;
    reg [4:0]  index;
    reg        open;
    reg        close;
    reg [4:0]  shift;
    reg [15:0] gain;

    ddmp_clock_gate u_fields_gate (
        .clk     (clk),
        .enable  (fields_load),
        .scan_en (scan_en),
        .gclk    (fields_clock)
    );

    always @(posedge fields_clock) begin
        refl    <= pass_refl;
        index   <= pass_index;
        first   <= pass_first;
        readout <= pass_readout;
        open    <= pass_open;
        close   <= pass_close;
        flags   <= pass_flags;
        count   <= pass_count;
        shift   <= pass_shift;
        gain    <= pass_gain;
    end

    // SEQUENCER
    localparam       LANE_BITS  = $clog2(LANES);
    localparam [5:0] LANE_COUNT = LANES[5:0];
    localparam [5:0] LAST_LANE  = LANES[5:0] - 6'd1;

    // A pass_end while products are in progress aborts the pass in progress, so the slot
    // never mixes the fields of two passes.
    reg                 waiting;
    reg                 active;
    reg [4:0]           slot;
    reg [LANE_BITS-1:0] lane;
    wire [10:0]         base;         // first cell p L
    wire                slot_end;
    wire                pass_last;
    wire                base_inside;

    assign base        = index * LANE_COUNT;
    assign slot_end    = slot == 5'd19;
    assign pass_last   = (lane == LAST_LANE[LANE_BITS-1:0]) | (cell_index == 8'd255);
    assign base_inside = base[10:8] == 3'd0;
    assign overrun     = fields_load & (waiting | active);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting    <= 1'b0;
            active     <= 1'b0;
            slot       <= 5'd0;
            lane       <= {LANE_BITS{1'b0}};
            cell_index <= 8'd0;
            peak_reset <= 1'b0;
            peak_send  <= 1'b0;
        end else begin
            peak_reset <= 1'b0;
            peak_send  <= 1'b0;
            if (fields_load) begin
                waiting <= 1'b1;
                active  <= 1'b0;
            end else if (start & waiting) begin
                waiting    <= 1'b0;
                active     <= base_inside;
                slot       <= 5'd0;
                lane       <= {LANE_BITS{1'b0}};
                cell_index <= base[7:0];
                peak_reset <= open;
                peak_send  <= close & ~base_inside;
            end else if (active) begin
                if (slot_end) begin
                    slot       <= 5'd0;
                    lane       <= lane + 1'b1;
                    cell_index <= cell_index + 8'd1;
                    if (pass_last) begin
                        active    <= 1'b0;
                        peak_send <= close;
                    end
                end else begin
                    slot <= slot + 5'd1;
                end
            end
        end
    end

    // SLOT STROBES
    wire at_0;
    wire at_4;
    wire at_5;
    wire at_6;
    wire at_7;
    wire at_8;
    wire at_9;
    wire at_10;
    wire at_11;
    wire at_12;
    wire at_13;
    wire at_15;
    wire at_16;
    wire issue;
    wire hold_load;

    assign at_0  = active & (slot == 5'd0);
    assign at_4  = active & (slot == 5'd4);
    assign at_5  = active & (slot == 5'd5);
    assign at_6  = active & (slot == 5'd6);
    assign at_7  = active & (slot == 5'd7);
    assign at_8  = active & (slot == 5'd8);
    assign at_9  = active & (slot == 5'd9);
    assign at_10 = active & (slot == 5'd10);
    assign at_11 = active & (slot == 5'd11);
    assign at_12 = active & (slot == 5'd12);
    assign at_13 = active & (slot == 5'd13);
    assign at_15 = active & (slot == 5'd15);
    assign at_16 = active & (slot == 5'd16);
    assign issue = active & (slot >= 5'd1) & (slot <= 5'd10);
    assign hold_load = at_6 | at_8 | at_10 | at_12;

    assign map_read     = at_0;
    assign map_prepare  = active & (slot[4:3] == 2'b01) & ~slot[0];
    assign map_add      = active & (slot[4:3] == 2'b01) & slot[0];
    assign map_select   = slot[2:1];
    assign map_write    = at_16;
    assign peak_sum     = at_10;
    assign peak_compare = at_11;
    assign peak_update  = at_15;

    // LANE SUMS
    // The sums are padded to a power of two lanes, so the lane index never reads past the end.
    localparam PADDED = 1 << LANE_BITS;

    wire                 sums_clock;
    wire [PADDED*68-1:0] padded_sums;
    wire [67:0]          lane_sums;
    reg  signed [16:0]   sum_ai;
    reg  signed [16:0]   sum_aq;
    reg  signed [16:0]   sum_bi;
    reg  signed [16:0]   sum_bq;

    generate
        if (PADDED > LANES) begin : g_pad
            assign padded_sums = {{(PADDED-LANES)*68{1'b0}}, sums};
        end else begin : g_exact
            assign padded_sums = sums;
        end
    endgenerate

    assign lane_sums = padded_sums[lane * 68 +: 68];

    ddmp_clock_gate u_sums_gate (
        .clk     (clk),
        .enable  (at_0),
        .scan_en (scan_en),
        .gclk    (sums_clock)
    );

    always @(posedge sums_clock) begin
        sum_ai <= lane_sums[67:51];
        sum_aq <= lane_sums[50:34];
        sum_bi <= lane_sums[33:17];
        sum_bq <= lane_sums[16:0];
    end

    // MULTIPLIER SCHEDULE
    // Issue at slot t gives the product at slot t + 3:
    //   1 BI g, 2 BQ g, 3 AI AI, 4 AQ AQ, 5 BI' BI', 6 BQ' BQ',
    //   7 AI BI', 8 AQ BQ', 9 AQ BI', 10 AI BQ'
    reg  signed [18:0] gained_bi;
    reg  signed [18:0] gained_bq;
    reg  signed [18:0] operand_a;
    reg  signed [18:0] operand_b;
    wire signed [18:0] gain_operand;
    wire signed [36:0] product;
    wire signed [18:0] wide_ai;
    wire signed [18:0] wide_aq;
    wire signed [18:0] wide_bi;
    wire signed [18:0] wide_bq;

    assign gain_operand = {3'b000, gain};
    assign wide_ai      = {{2{sum_ai[16]}}, sum_ai};
    assign wide_aq      = {{2{sum_aq[16]}}, sum_aq};
    assign wide_bi      = {{2{sum_bi[16]}}, sum_bi};
    assign wide_bq      = {{2{sum_bq[16]}}, sum_bq};

    always @(*) begin
        case (slot)
            5'd1: begin
                operand_a = wide_bi;
                operand_b = gain_operand;
            end
            5'd2: begin
                operand_a = wide_bq;
                operand_b = gain_operand;
            end
            5'd3: begin
                operand_a = wide_ai;
                operand_b = wide_ai;
            end
            5'd4: begin
                operand_a = wide_aq;
                operand_b = wide_aq;
            end
            5'd5: begin
                operand_a = gained_bi;
                operand_b = gained_bi;
            end
            5'd6: begin
                operand_a = gained_bq;
                operand_b = gained_bq;
            end
            5'd7: begin
                operand_a = wide_ai;
                operand_b = gained_bi;
            end
            5'd8: begin
                operand_a = wide_aq;
                operand_b = gained_bq;
            end
            5'd9: begin
                operand_a = wide_aq;
                operand_b = gained_bi;
            end
            default: begin
                operand_a = wide_ai;
                operand_b = gained_bq;
            end
        endcase
    end

    ddmp_part_multiplier u_multiplier (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .issue     (issue),
        .operand_a (operand_a),
        .operand_b (operand_b),
        .product   (product)
    );

    // CHANNEL-B GAIN
    wire gained_bi_clock;
    wire gained_bq_clock;

    ddmp_clock_gate u_gained_bi_gate (
        .clk     (clk),
        .enable  (at_4),
        .scan_en (scan_en),
        .gclk    (gained_bi_clock)
    );

    ddmp_clock_gate u_gained_bq_gate (
        .clk     (clk),
        .enable  (at_5),
        .scan_en (scan_en),
        .gclk    (gained_bq_clock)
    );

    // The product of a sum and the gain fits 33 bits, so bits 32 to 14 are the shifted value.
    always @(posedge gained_bi_clock) begin
        gained_bi <= product[32:14];
    end

    always @(posedge gained_bq_clock) begin
        gained_bq <= product[32:14];
    end

    // PRODUCT SUMS
    wire               hold_clock;
    wire               power_a_clock;
    wire               power_b_clock;
    wire               real_clock;
    wire               imag_clock;
    reg  signed [36:0] hold;
    wire signed [36:0] combined;
    wire               subtract;

    assign subtract = at_13;
    assign combined = hold + (product ^ {37{subtract}}) + {36'd0, subtract};

    ddmp_clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (hold_load),
        .scan_en (scan_en),
        .gclk    (hold_clock)
    );

    ddmp_clock_gate u_power_a_gate (
        .clk     (clk),
        .enable  (at_7),
        .scan_en (scan_en),
        .gclk    (power_a_clock)
    );

    ddmp_clock_gate u_power_b_gate (
        .clk     (clk),
        .enable  (at_9),
        .scan_en (scan_en),
        .gclk    (power_b_clock)
    );

    ddmp_clock_gate u_real_gate (
        .clk     (clk),
        .enable  (at_11),
        .scan_en (scan_en),
        .gclk    (real_clock)
    );

    ddmp_clock_gate u_imag_gate (
        .clk     (clk),
        .enable  (at_13),
        .scan_en (scan_en),
        .gclk    (imag_clock)
    );

    always @(posedge hold_clock) begin
        hold <= product;
    end

    always @(posedge power_a_clock) begin
        power_a <= combined[32:0];
    end

    always @(posedge power_b_clock) begin
        power_b <= combined[36:0];
    end

    always @(posedge real_clock) begin
        real_part <= combined[35:0];
    end

    always @(posedge imag_clock) begin
        imag_part <= combined[35:0];
    end

    // SCALING
    // Powers clamp to 2^32 - 1 and Re, Im to 33 bits, which leaves the saturated map sum unchanged.
    reg  signed [37:0] unscaled;
    wire signed [37:0] shifted;
    wire               shifted_high_zero;
    wire               shifted_high_ones;
    reg         [32:0] clamped;
    wire               scaled_clock;

    always @(*) begin
        case (map_select)
            2'd0: unscaled = {5'd0, power_a};
            2'd1: unscaled = {1'b0, power_b};
            2'd2: unscaled = {{2{real_part[35]}}, real_part};
            default: unscaled = {{2{imag_part[35]}}, imag_part};
        endcase
    end

    assign shifted           = unscaled >>> shift;
    assign shifted_high_zero = ~|shifted[37:32];
    assign shifted_high_ones = &shifted[37:32];

    always @(*) begin
        if (!map_select[1]) begin
            clamped = shifted_high_zero ? {1'b0, shifted[31:0]} : {1'b0, 32'hffff_ffff};
        end else if (shifted_high_zero | shifted_high_ones) begin
            clamped = shifted[32:0];
        end else begin
            clamped = shifted[37] ? {1'b1, 32'h0000_0000} : {1'b0, 32'hffff_ffff};
        end
    end

    ddmp_clock_gate u_scaled_gate (
        .clk     (clk),
        .enable  (map_prepare),
        .scan_en (scan_en),
        .gclk    (scaled_clock)
    );

    always @(posedge scaled_clock) begin
        scaled <= clamped;
    end

endmodule
