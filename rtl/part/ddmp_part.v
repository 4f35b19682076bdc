// Partition of the delay-Doppler map processor: four Doppler bins over 64 delays.
module ddmp_part #(
    parameter LANES = 28
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [1:0]  part_id,
    input  wire        str_valid,
    input  wire [7:0]  str_smp,
    input  wire        str_code,
    input  wire        str_pre,
    input  wire        str_pre_valid,
    input  wire        pass_start,
    input  wire        pass_end,
    input  wire [1:0]  pass_refl,
    input  wire [4:0]  pass_index,
    input  wire        pass_first,
    input  wire        pass_readout,
    input  wire        pass_open,
    input  wire        pass_close,
    input  wire [2:0]  pass_flags,
    input  wire [11:0] pass_count,
    input  wire [4:0]  pass_shift,
    input  wire [15:0] pass_gain,
    input  wire [15:0] pass_phase,
    input  wire [23:0] pass_freq,
    input  wire [15:0] pass_spacing,
    output wire        out_valid,
    output wire [31:0] out_data,
    input  wire        out_ready,
    output wire        peak_valid,
    output wire [15:0] peak_data,
    input  wire        bist_start,
    output reg         bist_done,
    output reg  [3:0]  bist_fail,
    input  wire        ring_sel,
    input  wire        ring_ce,
    input  wire        ring_se,
    input  wire        ring_ue,
    input  wire        ring_si,
    output wire        ring_so,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    localparam       GROUP      = 8;                          // lanes per fan-out register group
    localparam       GROUPS     = (LANES + GROUP - 1) / GROUP;
    localparam [5:0] LANE_COUNT = LANES[5:0];
    localparam       STEP       = LANES & (~LANES + 1);       // pass offsets are multiples of STEP
    localparam       SPLIT      = STEP < LANES;               // a pass can cover two bins

    // CLOCKS AND RESETS
    wire ring_clock;
    wire core_rst_n;
    wire ring_reset_n;

    ddmp_part_clocks u_clocks (
        .clk          (clk),
        .rst_n        (rst_n),
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .test_mode    (test_mode),
        .ring_clock   (ring_clock),
        .core_rst_n   (core_rst_n),
        .ring_reset_n (ring_reset_n)
    );

    reg bist_hold;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bist_hold <= 1'b0;
        end else begin
            bist_hold <= bist_start;
        end
    end

    // Processing stays in reset while the BIST runs. In test mode it takes the plain core reset,
    // so no scan flip-flop drives a reset during shift.
    wire hold_rst_n;
    wire rst_n_processing;

    assign hold_rst_n = core_rst_n & (test_mode | ~bist_hold);

    ddmp_reset_sync u_processing_reset (
        .clk       (clk),
        .rst_n_in  (hold_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n_processing)
    );

    // INGRESS REGISTERS
    reg        in_valid;
    reg        in_start;
    reg        in_end;
    reg        in_pre_valid;
    reg [7:0]  in_smp;
    reg        in_code;
    reg        in_pre;
    reg [1:0]  in_part_id;
    reg [1:0]  in_refl;
    reg [4:0]  in_index;
    reg        in_first;
    reg        in_readout;
    reg        in_open;
    reg        in_close;
    reg [2:0]  in_flags;
    reg [11:0] in_count;
    reg [4:0]  in_shift;
    reg [15:0] in_gain;
    reg [15:0] in_phase;
    reg [23:0] in_freq;
    reg [15:0] in_spacing;

    always @(posedge clk or negedge rst_n_processing) begin
        if (!rst_n_processing) begin
            in_valid     <= 1'b0;
            in_start     <= 1'b0;
            in_end       <= 1'b0;
            in_pre_valid <= 1'b0;
        end else begin
            in_valid     <= str_valid;
            in_start     <= str_valid & pass_start;
            in_end       <= str_valid & pass_end;
            in_pre_valid <= str_pre_valid;
        end
    end

    always @(posedge clk) begin
        in_smp     <= str_smp;
        in_code    <= str_code;
        in_pre     <= str_pre;
        in_part_id <= part_id;
    end

    // PASS BASE
    wire [7:0] pass_base;    // first cell p L, within 0 to 255 for the passes in use

    assign pass_base = in_index * LANE_COUNT;

    // STREAM PIPELINE
    // Stage 1 holds the carrier phase, stage 2 the table indices, stage 3 the wiped values and
    // stage 4 the group copies and lane taps. The sums are complete in stage 5.
    reg       stage1_valid;
    reg       stage1_start;
    reg       stage1_end;
    reg       stage1_pre_valid;
    reg       stage2_valid;
    reg       stage2_start;
    reg       stage2_end;
    reg       stage2_pre_valid;
    reg       stage3_valid;
    reg       stage3_start;
    reg       stage3_end;
    reg       stage4_end;
    reg [7:0] stage1_smp;
    reg [7:0] stage2_smp;
    reg       stage1_code;
    reg       stage2_code;
    reg       stage1_pre;
    reg       stage2_pre;

    always @(posedge clk or negedge rst_n_processing) begin
        if (!rst_n_processing) begin
            stage1_valid     <= 1'b0;
            stage1_start     <= 1'b0;
            stage1_end       <= 1'b0;
            stage1_pre_valid <= 1'b0;
            stage2_valid     <= 1'b0;
            stage2_start     <= 1'b0;
            stage2_end       <= 1'b0;
            stage2_pre_valid <= 1'b0;
            stage3_valid     <= 1'b0;
            stage3_start     <= 1'b0;
            stage3_end       <= 1'b0;
            stage4_end       <= 1'b0;
        end else begin
            stage1_valid     <= in_valid;
            stage1_start     <= in_start;
            stage1_end       <= in_end;
            stage1_pre_valid <= in_pre_valid;
            stage2_valid     <= stage1_valid;
            stage2_start     <= stage1_start;
            stage2_end       <= stage1_end;
            stage2_pre_valid <= stage1_pre_valid;
            stage3_valid     <= stage2_valid;
            stage3_start     <= stage2_start;
            stage3_end       <= stage2_end;
            stage4_end       <= stage3_end;
        end
    end

    always @(posedge clk) begin
        stage1_smp  <= in_smp;
        stage2_smp  <= stage1_smp;
        stage1_code <= in_code;
        stage2_code <= stage1_code;
        stage1_pre  <= in_pre;
        stage2_pre  <= stage1_pre;
    end

    // PASS FIELDS
    // The top may change the pass fields right after pass_end, while the last samples of the
    // pass are still in the pipeline, so their copies load only while the stream is idle.
    reg  stream_idle;
    wire fields_clock;

    always @(posedge clk or negedge rst_n_processing) begin
        if (!rst_n_processing) begin
            stream_idle <= 1'b1;
        end else begin
            stream_idle <= ~(str_valid | in_valid | stage1_valid | stage2_valid | stage3_valid);
        end
    end

    ddmp_clock_gate u_fields_gate (
        .clk     (clk),
        .enable  (stream_idle),
        .scan_en (scan_en),
        .gclk    (fields_clock)
    );

    always @(posedge fields_clock) begin
        in_refl    <= pass_refl;
        in_index   <= pass_index;
        in_first   <= pass_first;
        in_readout <= pass_readout;
        in_open    <= pass_open;
        in_close   <= pass_close;
        in_flags   <= pass_flags;
        in_count   <= pass_count;
        in_shift   <= pass_shift;
        in_gain    <= pass_gain;
        in_phase   <= pass_phase;
        in_freq    <= pass_freq;
        in_spacing <= pass_spacing;
    end

    // CARRIER NCOS
    // Both NCOs advance with every sample and share one gate.
    wire [23:0] frequency_lower;
    wire [15:0] wiped_lower;
    wire        sample_clock;

    ddmp_clock_gate u_sample_gate (
        .clk     (clk),
        .enable  (in_valid),
        .scan_en (scan_en),
        .gclk    (sample_clock)
    );

    ddmp_part_freq u_freq (
        .clk             (clk),
        .part_id         (in_part_id),
        .lower_bin       (pass_base[7:6]),
        .frequency       (in_freq),
        .spacing         (in_spacing),
        .frequency_lower (frequency_lower)
    );

    ddmp_part_nco u_nco_lower (
        .clk          (clk),
        .sample_clock (sample_clock),
        .sample_start (in_start),
        .sample       (stage2_smp),
        .frequency    (frequency_lower),
        .phase_offset (in_phase),
        .wiped        (wiped_lower)
    );

    // CODE DELAY LINES
    wire [LANES-1:0] replica;
    wire [LANES-1:0] upper;

    ddmp_part_code #(
        .LANES (LANES)
    ) u_code (
        .clk           (clk),
        .rst_n         (rst_n_processing),
        .scan_en       (scan_en),
        .code_valid    (stage2_valid),
        .code_start    (stage2_start),
        .code_bit      (stage2_code),
        .preload_valid (stage2_pre_valid),
        .preload_bit   (stage2_pre),
        .offset        (pass_base[5:0]),
        .replica       (replica),
        .upper         (upper)
    );

    // LANE GROUPS
    // Each group of lanes gets its own copy of the wiped values and the clear to limit fanout.
    // All lanes share one accumulate gate and one dump gate, and the tree builder buffers
    // their clocks.
    reg                  accumulate;
    reg                  dump;
    reg  [GROUPS-1:0]    group_clear;
    reg  [GROUPS*16-1:0] group_lower;
    wire [GROUPS*16-1:0] group_upper;
    wire                 accumulate_clock;
    wire                 dump_clock;

    always @(posedge clk or negedge rst_n_processing) begin
        if (!rst_n_processing) begin
            accumulate  <= 1'b0;
            dump        <= 1'b0;
            group_clear <= {GROUPS{1'b0}};
        end else begin
            accumulate  <= stage3_valid;
            dump        <= stage4_end;
            group_clear <= {GROUPS{stage3_start}};
        end
    end

    ddmp_clock_gate u_accumulate_gate (
        .clk     (clk),
        .enable  (accumulate),
        .scan_en (scan_en),
        .gclk    (accumulate_clock)
    );

    ddmp_clock_gate u_dump_gate (
        .clk     (clk),
        .enable  (dump),
        .scan_en (scan_en),
        .gclk    (dump_clock)
    );

    genvar g;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_group
            always @(posedge clk) begin
                group_lower[g*16 +: 16] <= wiped_lower;
            end
        end
    endgenerate

    // UPPER BIN
    // With LANES a divisor of 64 no pass reaches into a second bin, and the upper NCO is left out.
    generate
        if (SPLIT) begin : g_split
            reg  [23:0]          frequency_upper;
            wire [15:0]          wiped_upper;
            reg  [GROUPS*16-1:0] copies;

            always @(posedge clk) begin
                frequency_upper <= frequency_lower + {{8{in_spacing[15]}}, in_spacing};
            end

            ddmp_part_nco u_nco_upper (
                .clk          (clk),
                .sample_clock (sample_clock),
                .sample_start (in_start),
                .sample       (stage2_smp),
                .frequency    (frequency_upper),
                .phase_offset (in_phase),
                .wiped        (wiped_upper)
            );

            for (g = 0; g < GROUPS; g = g + 1) begin : g_group
                always @(posedge clk) begin
                    copies[g*16 +: 16] <= wiped_upper;
                end
            end

            assign group_upper = copies;
        end else begin : g_single
            assign group_upper = group_lower;
        end
    endgenerate

    // LANES
    wire [LANES*68-1:0] sums;

    genvar k;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            ddmp_part_lane u_lane (
                .accumulate_clock (accumulate_clock),
                .dump_clock  (dump_clock),
                .clear       (group_clear[k / GROUP]),
                .replica     (replica[k]),
                .upper       (upper[k]),
                .wiped_lower (group_lower[(k / GROUP)*16 +: 16]),
                .wiped_upper (group_upper[(k / GROUP)*16 +: 16]),
                .sums        (sums[k*68 +: 68])
            );
        end
    endgenerate

    // PRODUCT UNIT
    wire        overrun;
    wire        map_read;
    wire        work_clock;
    wire        map_add;
    wire        map_write;
    wire [1:0]  map_select;
    wire [32:0] scaled;
    wire [1:0]  cell_refl;
    wire [7:0]  cell_index;
    wire        cell_first;
    wire        cell_readout;
    wire [11:0] cell_count;
    wire [2:0]  cell_flags;
    wire        peak_reset;
    wire        peak_compare;
    wire        peak_update;
    wire        peak_send;
    wire [32:0] power_a;
    wire [36:0] power_b;
    wire [35:0] real_part;
    wire [35:0] imag_part;
    wire [32:0] next_power_a;
    wire [36:0] next_power_b;

    ddmp_part_product #(
        .LANES (LANES)
    ) u_product (
        .clk          (clk),
        .rst_n        (rst_n_processing),
        .scan_en      (scan_en),
        .fields_load  (in_end),
        .pass_refl    (in_refl),
        .pass_index   (in_index),
        .pass_first   (in_first),
        .pass_readout (in_readout),
        .pass_open    (in_open),
        .pass_close   (in_close),
        .pass_flags   (in_flags),
        .pass_count   (in_count),
        .pass_shift   (in_shift),
        .pass_gain    (in_gain),
        .start        (dump),
        .sums         (sums),
        .overrun      (overrun),
        .map_read     (map_read),
        .work_clock   (work_clock),
        .map_add      (map_add),
        .map_write    (map_write),
        .map_select   (map_select),
        .scaled       (scaled),
        .refl         (cell_refl),
        .cell_index   (cell_index),
        .first        (cell_first),
        .readout      (cell_readout),
        .count        (cell_count),
        .flags        (cell_flags),
        .peak_reset   (peak_reset),
        .peak_compare (peak_compare),
        .peak_update  (peak_update),
        .peak_send    (peak_send),
        .power_a      (power_a),
        .power_b      (power_b),
        .real_part    (real_part),
        .imag_part    (imag_part),
        .next_power_a (next_power_a),
        .next_power_b (next_power_b)
    );

    // PEAK SEARCH
    ddmp_part_peak u_peak (
        .clk          (clk),
        .rst_n        (rst_n_processing),
        .scan_en      (scan_en),
        .search_reset (peak_reset),
        .compare      (peak_compare),
        .update       (peak_update),
        .next_power_a (next_power_a),
        .next_power_b (next_power_b),
        .power_a      (power_a),
        .power_b      (power_b),
        .real_part    (real_part),
        .imag_part    (imag_part),
        .refl         (cell_refl),
        .cell_index   (cell_index),
        .send         (peak_send),
        .peak_valid   (peak_valid),
        .peak_data    (peak_data)
    );

    // MAP UPDATE
    wire [3:0]   sram_enable;
    wire         sram_write;
    wire [8:0]   sram_address;
    wire [63:0]  power_data;
    wire [63:0]  cross_data;
    wire [255:0] read_data;
    wire         record_push;
    wire [159:0] record;

    ddmp_part_map u_map (
        .clk          (clk),
        .rst_n        (rst_n_processing),
        .scan_en      (scan_en),
        .part_id      (in_part_id),
        .read         (map_read),
        .work_clock   (work_clock),
        .add          (map_add),
        .write        (map_write),
        .select       (map_select),
        .scaled       (scaled),
        .refl         (cell_refl),
        .cell_index   (cell_index),
        .first        (cell_first),
        .readout      (cell_readout),
        .count        (cell_count),
        .flags        (cell_flags),
        .sram_enable  (sram_enable),
        .sram_write   (sram_write),
        .sram_address (sram_address),
        .power_data   (power_data),
        .cross_data   (cross_data),
        .read_data    (read_data),
        .record_push  (record_push),
        .record       (record)
    );

    // MAP SRAMS
    wire       bist_enable;
    wire       bist_select;
    wire       bist_write;
    wire       bist_read;
    wire [8:0] bist_address;
    wire [63:0] bist_data;

    genvar m;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_sram
            ddmp_sram_512x64 u_sram (
                .clk          (clk),
                .scan_en      (scan_en),
                .enable       (sram_enable[m]),
                .write        (sram_write),
                .address      (sram_address),
                .write_data   (m[0] ? cross_data : power_data),
                .read_data    (read_data[m*64 +: 64]),
                .bist_enable  (bist_enable),
                .bist_select  (bist_select),
                .bist_write   (bist_write),
                .bist_read    (bist_read),
                .bist_address (bist_address),
                .bist_data    (bist_data)
            );
        end
    endgenerate

    // MEMORY BIST
    wire       engine_done;
    wire [3:0] engine_fail;
    wire [8:0] fail_address;
    wire [1:0] fail_sram;

    ddmp_bist_engine #(
        .COUNT         (4),
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (64)
    ) u_bist (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .start        (bist_hold),
        .done         (engine_done),
        .fail         (engine_fail),
        .fail_address (fail_address),
        .fail_sram    (fail_sram),
        .bist_enable  (bist_enable),
        .bist_select  (bist_select),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .read_data    (read_data)
    );

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bist_done <= 1'b0;
            bist_fail <= 4'd0;
        end else begin
            bist_done <= engine_done;
            bist_fail <= engine_fail;
        end
    end

    // RECORD LINK
    wire [15:0] record_drops;
    wire [15:0] records_sent;

    ddmp_part_records u_records (
        .clk          (clk),
        .rst_n        (rst_n_processing),
        .scan_en      (scan_en),
        .push         (record_push),
        .record       (record),
        .out_ready    (out_ready),
        .out_valid    (out_valid),
        .out_data     (out_data),
        .record_drops (record_drops),
        .records_sent (records_sent)
    );

    // STATUS
    reg [7:0] product_overruns;

    always @(posedge clk or negedge rst_n_processing) begin
        if (!rst_n_processing) begin
            product_overruns <= 8'd0;
        end else if (overrun && product_overruns != 8'hff) begin
            product_overruns <= product_overruns + 8'd1;
        end
    end

    wire [63:0] status;

    assign status = {8'd0, fail_sram, fail_address, engine_fail, engine_done,
                     product_overruns, records_sent, record_drops};

    ddmp_part_ring u_ring (
        .ring_clock       (ring_clock),
        .ring_reset_n     (ring_reset_n),
        .ring_sel         (ring_sel),
        .ring_ce          (ring_ce),
        .ring_se          (ring_se),
        .ring_ue          (ring_ue),
        .ring_si          (ring_si),
        .ring_so          (ring_so),
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .core_reset_pin_n (rst_n),
        .scan_en          (scan_en),
        .status           (status)
    );

    // SCAN
    // Chains are stitched in the layout flow.
    assign scan_out = 4'd0;

endmodule
