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
    output wire               work_clock,      // clk gated from slot 1 to slot 14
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
    output wire               peak_compare,
    output wire               peak_update,
    output reg                peak_send,
    output wire [32:0]        power_a,         // products of the last cell, from slot 14
    output wire [36:0]        power_b,
    output wire [35:0]        real_part,
    output wire [35:0]        imag_part,
    output wire [32:0]        next_power_a,    // powers of the cell in progress, at peak_compare
    output wire [36:0]        next_power_b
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
    wire at_11;
    wire at_15;
    wire at_16;
    wire multiply;
    wire gain_load;
    wire result_load;

    assign at_0        = active & (slot == 5'd0);
    assign at_11       = active & (slot == 5'd11);
    assign at_15       = active & (slot == 5'd15);
    assign at_16       = active & (slot == 5'd16);
    assign multiply    = active & (slot >= 5'd1) & (slot <= 5'd14);
    assign gain_load   = active & (slot[4:1] == 4'd2);
    assign result_load = active & slot[0] & (slot >= 5'd7) & (slot <= 5'd13);

    assign map_read     = at_0;
    assign map_add      = active & (slot[4:3] == 2'b01) & slot[0];
    assign map_select   = slot[2:1];
    assign map_write    = at_16;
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
    // The multiplier, the partial sum, the scaled word and the map's old word share one clock,
    // open from slot 1 to slot 14. Each of them loads in every slot of that window and is read
    // only after the loads that the schedule needs.
    reg  signed [18:0] gained_new;
    reg  signed [18:0] gained_old;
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

    // BI' is in gained_new at slot 5 and in gained_old from slot 6, BQ' in gained_new from slot 6.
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
                operand_a = gained_new;
                operand_b = gained_new;
            end
            5'd6: begin
                operand_a = gained_new;
                operand_b = gained_new;
            end
            5'd7: begin
                operand_a = wide_ai;
                operand_b = gained_old;
            end
            5'd8: begin
                operand_a = wide_aq;
                operand_b = gained_new;
            end
            5'd9: begin
                operand_a = wide_aq;
                operand_b = gained_old;
            end
            default: begin
                operand_a = wide_ai;
                operand_b = gained_new;
            end
        endcase
    end

    ddmp_clock_gate u_work_gate (
        .clk     (clk),
        .enable  (multiply),
        .scan_en (scan_en),
        .gclk    (work_clock)
    );

    ddmp_part_multiplier u_multiplier (
        .clk       (work_clock),
        .operand_a (operand_a),
        .operand_b (operand_b),
        .product   (product)
    );

    // CHANNEL-B GAIN
    // Loaded at slots 4 and 5 as a pair of shift stages.
    wire gain_clock;

    ddmp_clock_gate u_gain_gate (
        .clk     (clk),
        .enable  (gain_load),
        .scan_en (scan_en),
        .gclk    (gain_clock)
    );

    // The product of a sum and the gain fits 33 bits, so bits 32 to 14 are the shifted value.
    always @(posedge gain_clock) begin
        gained_new <= product[32:14];
        gained_old <= gained_new;
    end

    // PRODUCT SUMS
    // The partial sum holds the first product of each pair. The four results shift through
    // one chain at slots 7, 9, 11 and 13, so |A|^2 ends in the first stage and Im in the last.
    wire               result_clock;
    reg  signed [36:0] hold;
    reg  signed [32:0] result_0;
    reg  signed [36:0] result_1;
    reg  signed [36:0] result_2;
    reg  signed [36:0] result_3;
    wire signed [36:0] combined;
    wire               subtract;

    assign subtract = slot == 5'd13;
    assign combined = hold + (product ^ {37{subtract}}) + {36'd0, subtract};

    always @(posedge work_clock) begin
        hold <= product;
    end

    ddmp_clock_gate u_result_gate (
        .clk     (clk),
        .enable  (result_load),
        .scan_en (scan_en),
        .gclk    (result_clock)
    );

    always @(posedge result_clock) begin
        result_3 <= combined;
        result_2 <= result_3;
        result_1 <= result_2;
        result_0 <= result_1[32:0];
    end

    assign power_a      = result_0;
    assign power_b      = result_1;
    assign real_part    = result_2[35:0];
    assign imag_part    = result_3[35:0];
    assign next_power_a = result_2[32:0];
    assign next_power_b = result_3;

    // SCALING
    // The word that the map adds next is always the newest result. Powers clamp to 2^32 - 1
    // and Re, Im to 33 bits, which leaves the saturated map sum unchanged.
    wire signed [37:0] unscaled;
    wire signed [37:0] shifted;
    wire               shifted_high_zero;
    wire               shifted_high_ones;
    reg         [32:0] clamped;

    assign unscaled          = {map_select[1] & result_3[36], result_3};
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

    always @(posedge work_clock) begin
        scaled <= clamped;
    end

endmodule
