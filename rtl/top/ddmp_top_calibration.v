// Channel-B phase and gain calibration loop driven by the partitions' peak messages.
module ddmp_top_calibration (
    input         clk,
    input         rst_n,
    input         scan_en,

    // PEAK LINKS, PARTITION k AT SLICE k
    input  [3:0]  peak_valid,
    input  [63:0] peak_data,

    // INTERVAL EVENTS FROM THE SCHEDULER
    input         interval_start,       // pulse
    input         interval_ended,       // with interval_start
    input         interval_complete,    // with interval_start: passes ran and all completed
    input         take,                 // pulse: gain and phase are sampled at the end of this cycle
    input         load,                 // pulse: load the initial values

    // APPLIED CONFIGURATION
    input  [15:0] initial_gain,
    input  [15:0] initial_phase,
    input  [31:0] peak_threshold,
    input  [3:0]  k_phase,
    input  [3:0]  k_gain,
    input         phase_loop,
    input         gain_loop,

    // RESULTS
    output [15:0] gain,
    output [15:0] phase,
    output [7:0]  calibration_skips,
    output        peak_found,
    output [1:0]  peak_reflection,
    output [3:0]  peak_bin,
    output [5:0]  peak_delay
);

    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] SELECT   = 3'd1;
    localparam [2:0] EVALUATE = 3'd2;
    localparam [2:0] COMPUTE  = 3'd3;
    localparam [2:0] SCALE    = 3'd4;
    localparam [2:0] APPLY    = 3'd5;
    localparam [2:0] READY    = 3'd6;

    // PEAK INPUTS
    wire [3:0]   part_busy;
    wire [3:0]   part_complete;
    wire [3:0]   part_found;
    wire [7:0]   part_reflection;
    wire [7:0]   part_bin;
    wire [23:0]  part_delay;
    wire [159:0] part_power_a;
    wire [159:0] part_power_b;
    wire [159:0] part_real;
    wire [159:0] part_imag;
    wire         clear_inputs;

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_input
            ddmp_top_peak_input u_input (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .peak_valid (peak_valid[k]),
                .peak_data  (peak_data[16*k+15:16*k]),
                .clear      (clear_inputs),
                .busy       (part_busy[k]),
                .complete   (part_complete[k]),
                .found      (part_found[k]),
                .reflection (part_reflection[2*k+1:2*k]),
                .bin        (part_bin[2*k+1:2*k]),
                .delay      (part_delay[6*k+5:6*k]),
                .power_a    (part_power_a[40*k+39:40*k]),
                .power_b    (part_power_b[40*k+39:40*k]),
                .real_part  (part_real[40*k+39:40*k]),
                .imag_part  (part_imag[40*k+39:40*k])
            );
        end
    endgenerate

    // STATE
    reg [2:0] state;
    reg [2:0] select_index;
    reg       started;                  // a message set began since the last take
    reg       awaited;                  // the ended interval's set has not begun
    reg       ended;                    // an interval ended since the last take
    reg       late;                     // the set in flight missed its take, drop it
    reg       cancel;                   // a load overrides the set in flight
    reg       peak_missed;              // no peak in a set compared before its interval ended

    wire       cordic_done;
    wire       divider_done;
    wire [15:0] angle;
    wire [15:0] quotient;
    reg        cordic_finished;
    reg        divider_finished;

    // MEASUREMENT CONFIGURATION
    // Taken at the first pass of the interval being measured, so that a set finishing after
    // the next interval start still uses its own interval's settings.
    reg [31:0] measure_threshold;
    reg [3:0]  measure_k_phase;
    reg [3:0]  measure_k_gain;
    reg        measure_phase_loop;
    reg        measure_gain_loop;

    wire measure_clock;

    ddmp_clock_gate u_measure_gate (
        .clk     (clk),
        .enable  (take | ~rst_n),
        .scan_en (scan_en),
        .gclk    (measure_clock)
    );

    always @(posedge measure_clock or negedge rst_n) begin
        if (!rst_n) begin
            measure_threshold  <= 32'd0;
            measure_k_phase    <= 4'd0;
            measure_k_gain     <= 4'd0;
            measure_phase_loop <= 1'b0;
            measure_gain_loop  <= 1'b0;
        end else begin
            measure_threshold  <= peak_threshold;
            measure_k_phase    <= k_phase;
            measure_k_gain     <= k_gain;
            measure_phase_loop <= phase_loop;
            measure_gain_loop  <= gain_loop;
        end
    end

    // SELECTION DATAPATH
    reg  [40:0] sum;
    reg         sum_valid;
    reg         sum_found;
    reg  [1:0]  sum_source;
    reg  [40:0] best_sum;
    reg         best_valid;
    reg  [1:0]  best_index;

    wire [1:0]  select_source = select_index[1:0];
    wire [39:0] select_power_a = part_power_a[40*select_source +: 40];
    wire [39:0] select_power_b = part_power_b[40*select_source +: 40];
    wire        better = sum_valid & sum_found & (~best_valid | (sum > best_sum));

    always @(posedge clk) begin
        if (state == SELECT) begin
            sum        <= {1'b0, select_power_a} + {1'b0, select_power_b};
            sum_found  <= part_found[select_source];
            sum_source <= select_source;
        end

        if (better) begin
            best_sum   <= sum;
            best_index <= sum_source;
        end
    end

    // EVALUATION
    wire [40:0] threshold = {3'b000, measure_threshold, 6'b000000};
    wire        peak      = best_valid & (best_sum > threshold);

    wire [39:0] best_power_a = part_power_a[40*best_index +: 40];
    wire [39:0] best_power_b = part_power_b[40*best_index +: 40];
    wire [39:0] best_real    = part_real[40*best_index +: 40];
    wire [39:0] best_imag    = part_imag[40*best_index +: 40];

    // EVENTS
    wire in_flight   = (state == SELECT) | (state == COMPUTE) | (state == SCALE) | (state == APPLY);
    wire evaluating  = state == EVALUATE;
    wire pending     = in_flight | evaluating | (state == READY) | (|part_busy) | (|part_complete) | awaited;
    wire ended_now   = interval_start & interval_ended;
    wire awaited_now = ended_now & interval_complete & ~started & ~(|part_busy);
    wire late_now    = take & ~cancel & ~late & pending;
    wire cancel_now  = load & ~late & ~late_now & (pending | awaited_now);
    wire drop        = late | late_now | cancel | cancel_now;
    wire no_set      = ended_now & ~interval_complete;
    wire no_peak     = evaluating & ~peak & ~late & ~late_now;
    wire peak_skip   = no_peak & (ended | ended_now);
    wire held_skip   = ended_now & peak_missed;
    wire go_compute  = evaluating & peak & ~drop;
    wire commit      = (state == READY) & ~load & ~take & (ended | ended_now);

    assign clear_inputs = evaluating;

    // CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= IDLE;
            select_index     <= 3'd0;
            sum_valid        <= 1'b0;
            best_valid       <= 1'b0;
            started          <= 1'b0;
            awaited          <= 1'b0;
            ended            <= 1'b0;
            late             <= 1'b0;
            cancel           <= 1'b0;
            cordic_finished  <= 1'b0;
            divider_finished <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (&part_complete) begin
                        state        <= SELECT;
                        select_index <= 3'd0;
                        best_valid   <= 1'b0;
                    end
                end
                SELECT: begin
                    select_index <= select_index + 3'd1;
                    if (select_index == 3'd4) begin
                        state <= EVALUATE;
                    end
                end
                EVALUATE: begin
                    state <= go_compute ? COMPUTE : IDLE;
                end
                COMPUTE: begin
                    if (cordic_finished & divider_finished) begin
                        state <= SCALE;
                    end
                end
                SCALE: begin
                    state <= APPLY;
                end
                APPLY: begin
                    state <= drop ? IDLE : READY;
                end
                READY: begin
                    if (load | take | commit) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase

            sum_valid <= (state == SELECT) & ~select_index[2];

            if (better) begin
                best_valid <= 1'b1;
            end

            if (go_compute) begin
                cordic_finished  <= 1'b0;
                divider_finished <= 1'b0;
            end else begin
                if (cordic_done) begin
                    cordic_finished <= 1'b1;
                end
                if (divider_done) begin
                    divider_finished <= 1'b1;
                end
            end

            if (take) begin
                started <= 1'b0;
            end else if ((|part_busy) & ~late) begin
                started <= 1'b1;
            end

            if (take | (|part_busy)) begin
                awaited <= 1'b0;
            end else if (awaited_now) begin
                awaited <= 1'b1;
            end

            if (take) begin
                ended <= 1'b0;
            end else if (ended_now) begin
                ended <= 1'b1;
            end

            // A set that is dropped or finished releases its late or cancel mark.
            if (evaluating & ~go_compute) begin
                late   <= 1'b0;
                cancel <= 1'b0;
            end else if (state == APPLY) begin
                late   <= 1'b0;
                cancel <= 1'b0;
            end else begin
                if (late_now & (state != READY)) begin
                    late <= 1'b1;
                end
                if (cancel_now & (state != READY)) begin
                    cancel <= 1'b1;
                end
            end
        end
    end

    // CORDIC AND DIVIDER
    ddmp_top_cordic u_cordic (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .start   (go_compute),
        .x_in    (best_real),
        .y_in    (best_imag),
        .done    (cordic_done),
        .angle   (angle)
    );

    ddmp_top_divider u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .start    (go_compute),
        .power_a  (best_power_a),
        .power_b  (best_power_b),
        .done     (divider_done),
        .quotient (quotient)
    );

    // LOOP UPDATE
    reg signed [15:0] phase_step;
    reg signed [15:0] gain_step;
    reg        [15:0] next_phase;
    reg        [15:0] next_gain;
    reg        [15:0] gain_register;
    reg        [15:0] phase_register;

    wire signed [17:0] gain_step_wide = {{2{gain_step[15]}}, gain_step};
    wire signed [17:0] gain_sum       = $signed({2'b00, gain_register}) + gain_step_wide;

    wire [15:0] gain_clamped = gain_sum[17] ? 16'd0 : (gain_sum[16] ? 16'hffff : gain_sum[15:0]);

    always @(posedge clk) begin
        if (state == SCALE) begin
            phase_step <= $signed(angle) >>> measure_k_phase;
            gain_step  <= $signed(quotient) >>> measure_k_gain;
        end
        if (state == APPLY) begin
            next_phase <= phase_register - phase_step;
            next_gain  <= gain_clamped;
        end
    end

    // GAIN AND PHASE IN USE
    wire value_clock;

    ddmp_clock_gate u_value_gate (
        .clk     (clk),
        .enable  (load | commit | ~rst_n),
        .scan_en (scan_en),
        .gclk    (value_clock)
    );

    always @(posedge value_clock or negedge rst_n) begin
        if (!rst_n) begin
            gain_register  <= 16'd16384;
            phase_register <= 16'd0;
        end else if (load) begin
            gain_register  <= initial_gain;
            phase_register <= initial_phase;
        end else begin
            if (measure_gain_loop) begin
                gain_register <= next_gain;
            end
            if (measure_phase_loop) begin
                phase_register <= next_phase;
            end
        end
    end

    assign gain  = gain_register;
    assign phase = phase_register;

    // SKIP COUNT
    // A set without a peak is counted at the interval start that ends its interval, as a
    // missing set is, so that the status never shows the skip of an interval still running.
    // A compare that ends after that start counts at once.
    reg  [7:0] skips;
    wire [2:0] skip_events = {2'd0, no_set} + {2'd0, peak_skip} + {2'd0, held_skip} + {2'd0, late_now};
    wire [8:0] skips_sum   = {1'b0, skips} + {6'd0, skip_events};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_missed <= 1'b0;
        end else if (no_peak & ~(ended | ended_now)) begin
            peak_missed <= 1'b1;
        end else if (ended_now) begin
            peak_missed <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skips <= 8'd0;
        end else if (skips_sum[8]) begin
            skips <= 8'hff;
        end else begin
            skips <= skips_sum[7:0];
        end
    end

    assign calibration_skips = skips;

    // PEAK STATUS
    reg       status_found;
    reg [1:0] status_reflection;
    reg [3:0] status_bin;
    reg [5:0] status_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_found      <= 1'b0;
            status_reflection <= 2'd0;
            status_bin        <= 4'd0;
            status_delay      <= 6'd0;
        end else if (no_set) begin
            status_found      <= 1'b0;
            status_reflection <= 2'd0;
            status_bin        <= 4'd0;
            status_delay      <= 6'd0;
        end else if (evaluating) begin
            status_found      <= peak;
            status_reflection <= best_valid ? part_reflection[2*best_index +: 2] : 2'd0;
            status_bin        <= best_valid ? {best_index, part_bin[2*best_index +: 2]} : 4'd0;
            status_delay      <= best_valid ? part_delay[6*best_index +: 6] : 6'd0;
        end
    end

    assign peak_found      = status_found;
    assign peak_reflection = status_reflection;
    assign peak_bin        = status_bin;
    assign peak_delay      = status_delay;

endmodule
