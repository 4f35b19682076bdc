// Interval scheduler: admission, pass timeline, map bookkeeping and pass fields.
module ddmp_scheduler #(
    parameter LANES = 32
) (
    input              clk,
    input              config_clk,        // clock of the configuration bank
    input              rst_n,
    input              scan_en,

    input              interval_start,
    input              read_buffer,
    input      [12:0]  epoch_samples,

    input      [413:0] config_data,
    input              config_take,
    input              config_reload,

    // REPLAY COMMANDS
    output reg         replay_valid,
    output reg         replay_start,
    output reg         replay_end,
    output reg [11:0]  replay_index,
    output reg         replay_buffer,

    // REPLICA COMMANDS
    output reg         code_run,
    output reg         pre_run,
    output reg         stream_generator,
    output reg         seek,
    output reg         seek_generator,
    output reg [13:0]  seek_phase,
    output reg         seek_e1,
    output reg [3:0]   seek_tap_a,
    output reg [3:0]   seek_tap_b,
    output reg [1:0]   seek_code,

    // PASS FIELDS
    output reg         fields_load,      // pulse: the pass fields changed at the last edge
    output reg [1:0]   pass_refl,
    output reg [4:0]   pass_index,
    output reg         pass_first,
    output reg         pass_readout,
    output reg         pass_open,
    output reg         pass_close,
    output reg [2:0]   pass_flags,
    output reg [11:0]  pass_count,
    output reg [4:0]   pass_shift,
    output reg [15:0]  pass_gain,
    output reg [15:0]  pass_phase,
    output reg [23:0]  pass_freq,
    output reg [15:0]  pass_spacing,

    // CALIBRATION
    input      [15:0]  cal_gain,
    input      [15:0]  cal_phase,
    output reg         cal_start,
    output reg         cal_ended,
    output reg         cal_complete,
    output reg         cal_take,
    output             cal_load,
    output     [15:0]  cal_initial_gain,
    output     [15:0]  cal_initial_phase,
    output     [31:0]  cal_peak_threshold,
    output     [3:0]   cal_k_phase,
    output     [3:0]   cal_k_gain,
    output             cal_phase_loop,
    output             cal_gain_loop,

    // STATUS
    output reg [15:0]  interval_count,
    output     [31:0]  left_out_count,
    output reg [7:0]   abandoned_intervals,
    output             config_pending,
    output reg [3:0]   admitted
);

    // SIZES
    localparam [31:0] PASSES = (256 + LANES - 1) / LANES;
    localparam ENTRIES  = 4 * PASSES;
    localparam OVERHEAD = 20 * LANES + 128;
    localparam SHORTEST = 20 * LANES;

    // Admission of R reflections, R P (N + 30) + T <= 31 N with N >= 20 L,
    // reduces to N >= ceil((30 R P + T) / (31 - R P)) and never when R P >= 31.
    function [12:0] admit_threshold;
        input integer count;
        integer divisor;
        integer need;
        begin
            divisor = 31 - count * PASSES;
            if (divisor <= 0) begin
                need = 8191;
            end else begin
                need = (30 * count * PASSES + OVERHEAD + divisor - 1) / divisor;
            end
            if (need < SHORTEST) begin
                need = SHORTEST;
            end
            if (need > 8191) begin
                need = 8191;
            end
            admit_threshold = need[12:0];
        end
    endfunction

    localparam [12:0] THRESHOLD1 = admit_threshold(1);
    localparam [12:0] THRESHOLD2 = admit_threshold(2);
    localparam [12:0] THRESHOLD3 = admit_threshold(3);
    localparam [12:0] THRESHOLD4 = admit_threshold(4);
    localparam [4:0]  LAST_PASS  = PASSES[4:0] - 5'd1;
    localparam [6:0]  STRIDE     = PASSES[6:0];

    wire start = interval_start;

    // CONFIGURATION
    wire [3:0]  next_enable;
    wire [55:0] step;
    wire [3:0]  load_phase;
    wire [55:0] start_phase;
    wire [3:0]  enable;
    wire [3:0]  e1;
    wire [15:0] tap_a;
    wire [15:0] tap_b;
    wire [7:0]  e1_code;
    wire [95:0] freq;
    wire [63:0] spacing;
    wire [9:0]  period_length;
    wire [4:0]  shift;

    ddmp_config_bank u_config (
        .clk              (config_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .config_data      (config_data),
        .config_take      (config_take),
        .config_reload    (config_reload),
        .apply            (start),
        .pending          (config_pending),
        .next_enable      (next_enable),
        .step             (step),
        .load_phase       (load_phase),
        .start_phase      (start_phase),
        .enable           (enable),
        .e1               (e1),
        .tap_a            (tap_a),
        .tap_b            (tap_b),
        .e1_code          (e1_code),
        .freq             (freq),
        .spacing          (spacing),
        .period_length    (period_length),
        .shift            (shift),
        .peak_threshold   (cal_peak_threshold),
        .k_phase          (cal_k_phase),
        .k_gain           (cal_k_gain),
        .phase_loop       (cal_phase_loop),
        .gain_loop        (cal_gain_loop),
        .initial_gain     (cal_initial_gain),
        .initial_phase    (cal_initial_phase),
        .calibration_load (cal_load)
    );

    // ADMISSION
    wire [3:0] allowed;
    wire [1:0] rank2 = {1'b0, next_enable[0]} + {1'b0, next_enable[1]};
    wire [1:0] rank3 = rank2 + {1'b0, next_enable[2]};
    wire [3:0] admit;

    assign allowed[0] = epoch_samples >= THRESHOLD1;
    assign allowed[1] = epoch_samples >= THRESHOLD2;
    assign allowed[2] = epoch_samples >= THRESHOLD3;
    assign allowed[3] = epoch_samples >= THRESHOLD4;

    assign admit[0] = next_enable[0] & allowed[0];
    assign admit[1] = next_enable[1] & allowed[{1'b0, next_enable[0]}];
    assign admit[2] = next_enable[2] & allowed[rank2];
    assign admit[3] = next_enable[3] & allowed[rank3];

    wire [3:0] left_mask = next_enable & ~admit;

    reg [1:0] first_admitted;

    always @(*) begin
        if (admit[0]) begin
            first_admitted = 2'd0;
        end else if (admit[1]) begin
            first_admitted = 2'd1;
        end else if (admit[2]) begin
            first_admitted = 2'd2;
        end else begin
            first_admitted = 2'd3;
        end
    end

    // INTERVAL STATE
    reg        interval_active;          // an interval has started since reset
    reg        passes_ran;               // the current interval admitted passes
    reg        passes_done;              // its last pass completed
    reg        interval_buffer;
    reg [11:0] last_index;               // N - 1
    reg [12:0] gap_reload;               // N + 15, from one pass start to the next

    // PASS TIMELINE
    // The countdown reaches 0 at the start of the next pass, 256 cycles after the
    // interval start for the first one and N + 16 cycles after the previous start
    // for the others. Every strobe reaches the scheduler two cycles after the port,
    // so a strobe seen in the cycle of a pass's last sample arrived at the port
    // before 256 + j (N + 16) + N cycles had passed, and that pass is abandoned.
    reg [12:0] countdown;
    reg        next_pending;             // a pass of this interval is still to start
    reg [1:0]  next_refl;
    reg [4:0]  next_index;
    reg        next_open;
    reg        in_pass;
    reg [11:0] sample_index;
    reg [1:0]  current_refl;
    reg [4:0]  current_index;
    reg        current_close;
    reg        seek_wait;                // the first seek waits for the stepped phase
    reg        seek_pending;
    reg        seek_armed;

    wire countdown_zero = countdown == 13'd0;
    wire pass_begin     = ~start & next_pending & countdown_zero;
    wire issue          = pass_begin | (in_pass & ~start);
    wire [11:0] issue_index = pass_begin ? 12'd0 : sample_index;
    wire complete       = issue & (issue_index == last_index);
    wire pre_window     = ~start & next_pending & ~countdown_zero & (countdown <= 13'd63);
    wire fields_event   = next_pending & (countdown == 13'd10);
    wire take_event     = ~start & next_pending & next_open & (countdown == 13'd11);

    reg [3:0] later_admitted;            // admitted reflections after next_refl
    reg [1:0] successor;

    always @(*) begin
        case (next_refl)
            2'd0:    later_admitted = admitted & 4'b1110;
            2'd1:    later_admitted = admitted & 4'b1100;
            2'd2:    later_admitted = admitted & 4'b1000;
            default: later_admitted = 4'b0000;
        endcase
        if (later_admitted[1]) begin
            successor = 2'd1;
        end else if (later_admitted[2]) begin
            successor = 2'd2;
        end else begin
            successor = 2'd3;
        end
    end

    wire last_of_refl = next_index == LAST_PASS;
    wire next_close   = last_of_refl & (later_admitted == 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interval_active  <= 1'b0;
            passes_ran       <= 1'b0;
            passes_done      <= 1'b0;
            countdown        <= 13'd0;
            next_pending     <= 1'b0;
            next_refl        <= 2'd0;
            next_index       <= 5'd0;
            next_open        <= 1'b0;
            in_pass          <= 1'b0;
            sample_index     <= 12'd0;
            current_refl     <= 2'd0;
            current_index    <= 5'd0;
            current_close    <= 1'b0;
            seek_wait        <= 1'b0;
            seek_pending     <= 1'b0;
            stream_generator <= 1'b0;
        end else if (start) begin
            interval_active <= 1'b1;
            passes_ran      <= admit != 4'd0;
            passes_done     <= 1'b0;
            countdown       <= 13'd255;
            next_pending    <= admit != 4'd0;
            next_refl       <= first_admitted;
            next_index      <= 5'd0;
            next_open       <= 1'b1;
            in_pass         <= 1'b0;
            seek_wait       <= admit != 4'd0;
            seek_pending    <= 1'b0;
        end else begin
            seek_wait <= 1'b0;
            if (pass_begin) begin
                countdown        <= gap_reload;
                next_pending     <= ~next_close;
                next_refl        <= last_of_refl ? successor : next_refl;
                next_index       <= last_of_refl ? 5'd0 : next_index + 5'd1;
                next_open        <= 1'b0;
                in_pass          <= ~complete;
                sample_index     <= 12'd1;
                current_refl     <= next_refl;
                current_index    <= next_index;
                current_close    <= next_close;
                seek_pending     <= ~next_close;
                stream_generator <= ~stream_generator;
            end else begin
                if (!countdown_zero) begin
                    countdown <= countdown - 13'd1;
                end
                if (in_pass) begin
                    in_pass      <= ~complete;
                    sample_index <= sample_index + 12'd1;
                end
                seek_pending <= seek_wait;
            end
            if (complete & (pass_begin ? next_close : current_close)) begin
                passes_done <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            interval_buffer <= read_buffer;
            last_index      <= epoch_samples[11:0] - 12'd1;
            gap_reload      <= epoch_samples + 13'd15;
        end
    end

    // COMMANDS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_valid <= 1'b0;
            replay_start <= 1'b0;
            replay_end   <= 1'b0;
            code_run     <= 1'b0;
            pre_run      <= 1'b0;
            seek_armed   <= 1'b0;
            seek         <= 1'b0;
        end else begin
            replay_valid <= issue;
            replay_start <= pass_begin;
            replay_end   <= complete;
            code_run     <= issue;
            pre_run      <= pre_window;
            seek_armed   <= seek_pending & ~start;
            seek         <= seek_armed & ~start;
        end
    end

    always @(posedge clk) begin
        replay_index  <= issue_index;
        replay_buffer <= interval_buffer;
    end

    // PHASES
    // A load takes effect in the start cycle. A step follows one cycle later from
    // the applied bank, which keeps the adder off the pending selection path.
    wire [55:0] phase;
    reg  [3:0]  step_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_now <= 4'd0;
        end else begin
            step_now <= start ? ~load_phase : 4'd0;
        end
    end

    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_phase
            reg  [13:0] value;
            // Both sums are formed side by side; the one past the length wins if positive.
            wire [14:0] back    = e1[r] ? 15'h4010 : 15'h7004;   // minus the code length
            wire [13:0] sum     = value + step[14 * r +: 14];
            wire [14:0] reduced = {1'b0, value} + {1'b0, step[14 * r +: 14]} + back;
            wire [13:0] stepped = reduced[14] ? sum : reduced[13:0];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 14'd0;
                end else if (start & load_phase[r]) begin
                    value <= start_phase[14 * r +: 14];
                end else if (step_now[r]) begin
                    value <= stepped;
                end
            end

            assign phase[14 * r +: 14] = value;
        end
    endgenerate

    // SEEK COMMAND
    // The next pass's generator starts 63 quarter chips early, for the preceding
    // bits. The reflection is selected in one cycle and the phase formed in the next.
    reg [13:0] seek_base;
    wire       select_clock;

    ddmp_clock_gate u_select_gate (
        .clk     (clk),
        .enable  (seek_pending),
        .scan_en (scan_en),
        .gclk    (select_clock)
    );

    always @(posedge select_clock) begin
        seek_generator <= ~stream_generator;
        seek_base      <= phase[14 * next_refl +: 14];
        seek_e1        <= e1[next_refl];
        seek_tap_a     <= tap_a[4 * next_refl +: 4];
        seek_tap_b     <= tap_b[4 * next_refl +: 4];
        seek_code      <= e1_code[2 * next_refl +: 2];
    end

    wire [14:0] seek_back = {1'b0, seek_base} - 15'd63;
    wire [13:0] seek_turn = seek_base + (seek_e1 ? 14'd16305 : 14'd4029);

    always @(posedge clk) begin
        if (seek_armed) begin
            seek_phase <= seek_back[14] ? seek_turn : seek_back[13:0];
        end
    end

    // PERIODS
    wire [3:0] period_wrap;
    wire [3:0] restart = next_enable & ~enable;

    generate
        for (r = 0; r < 4; r = r + 1) begin : g_period
            reg  [9:0]  counter;
            wire [10:0] advanced = {1'b0, counter} + 11'd1;

            assign period_wrap[r] = enable[r] & (advanced >= {1'b0, period_length});

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    counter <= 10'd0;
                end else if (start) begin
                    if (restart[r] | period_wrap[r]) begin
                        counter <= 10'd0;
                    end else if (enable[r]) begin
                        counter <= advanced[9:0];
                    end
                end
            end
        end
    endgenerate

    // MAP BOOKKEEPING
    // Per reflection and pass: unread data in the map (valid), updated in this
    // period, intervals integrated, and the ABANDONED and LEFT_OUT flags of the
    // held data and of the current period. Misses of the ending interval are
    // recorded before the period advance, which is before the configuration.
    wire [6:0] next_entry    = {5'd0, next_refl} * STRIDE + {2'd0, next_index};
    wire [6:0] current_entry = {5'd0, current_refl} * STRIDE + {2'd0, current_index};
    wire [6:0] complete_entry = pass_begin ? next_entry : current_entry;

    // Entry vectors are padded to 128 entries for a 7-bit index.
    wire [127:0]  entry_valid;
    wire [127:0]  entry_updated;
    wire [127:0]  entry_held_abandoned;
    wire [127:0]  entry_held_left;
    wire [1535:0] entry_count;

    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            localparam integer REFL  = e / PASSES;
            localparam [6:0]   INDEX = e;

            reg valid;
            reg updated;
            reg completed;
            reg period_abandoned;
            reg period_left;
            reg held_abandoned;
            reg held_left;

            wire miss           = interval_active & enable[REFL] & ~completed;
            wire miss_abandoned = miss & admitted[REFL];
            wire miss_left      = miss & ~admitted[REFL];
            wire clear_period   = period_wrap[REFL] | restart[REFL];
            wire completes      = complete & (complete_entry == INDEX);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid            <= 1'b0;
                    updated          <= 1'b0;
                    completed        <= 1'b0;
                    period_abandoned <= 1'b0;
                    period_left      <= 1'b0;
                end else if (start) begin
                    valid            <= valid & ~restart[REFL];
                    updated          <= updated & ~clear_period;
                    completed        <= 1'b0;
                    period_abandoned <= (period_abandoned | miss_abandoned) & ~clear_period;
                    period_left      <= (period_left | miss_left) & ~clear_period;
                end else if (completes) begin
                    valid            <= 1'b1;
                    updated          <= 1'b1;
                    completed        <= 1'b1;
                end
            end

            // Held flags matter only while valid, so they have no reset.
            always @(posedge clk) begin
                if (start) begin
                    held_abandoned <= held_abandoned | (miss_abandoned & updated);
                    held_left      <= held_left | (miss_left & updated);
                end else if (completes & ~updated) begin
                    held_abandoned <= period_abandoned;
                    held_left      <= period_left;
                end
            end

            reg [11:0] count;

            always @(posedge clk) begin
                if (completes) begin
                    if (!updated) begin
                        count <= 12'd1;
                    end else if (count != 12'hfff) begin
                        count <= count + 12'd1;
                    end
                end
            end

            assign entry_valid[e]          = valid;
            assign entry_updated[e]        = updated;
            assign entry_held_abandoned[e] = held_abandoned;
            assign entry_held_left[e]      = held_left;
            assign entry_count[12 * e +: 12] = count;
        end
        for (e = ENTRIES; e < 128; e = e + 1) begin : g_pad
            assign entry_valid[e]          = 1'b0;
            assign entry_updated[e]        = 1'b0;
            assign entry_held_abandoned[e] = 1'b0;
            assign entry_held_left[e]      = 1'b0;
            assign entry_count[12 * e +: 12] = 12'd0;
        end
    endgenerate

    // PASS FIELDS
    // Loaded ten cycles before the pass start at the scheduler, so they lead
    // pass_start by fourteen cycles at the partitions and change only after
    // the previous pass_end.
    wire [11:0] field_count = entry_count[12 * next_entry +: 12];
    wire [10:0] short_limit = (period_length == 10'd0) ? 11'd1 : {1'b0, period_length};
    wire        field_short = field_count < {1'b0, short_limit};
    wire        fields_clock;

    ddmp_clock_gate u_fields_gate (
        .clk     (clk),
        .enable  (fields_event),
        .scan_en (scan_en),
        .gclk    (fields_clock)
    );

    always @(posedge fields_clock) begin
        pass_refl    <= next_refl;
        pass_index   <= next_index;
        pass_first   <= ~entry_updated[next_entry];
        pass_readout <= ~entry_updated[next_entry] & entry_valid[next_entry];
        pass_open    <= next_open;
        pass_close   <= next_close;
        pass_flags   <= {entry_held_abandoned[next_entry], entry_held_left[next_entry], field_short};
        pass_count   <= field_count;
        pass_shift   <= shift;
        pass_freq    <= freq[24 * next_refl +: 24];
        pass_spacing <= spacing[16 * next_refl +: 16];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fields_load <= 1'b0;
            cal_take    <= 1'b0;
        end else begin
            fields_load <= fields_event;
            cal_take    <= take_event;
        end
    end

    // The channel-B values are taken once an interval, for its first pass.
    wire gain_clock;

    ddmp_clock_gate u_gain_gate (
        .clk     (clk),
        .enable  (cal_take),
        .scan_en (scan_en),
        .gclk    (gain_clock)
    );

    always @(posedge gain_clock) begin
        pass_gain  <= cal_gain;
        pass_phase <= cal_phase;
    end

    // STATUS AND CALIBRATION EVENTS

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interval_count      <= 16'd0;
            abandoned_intervals <= 8'd0;
            admitted            <= 4'd0;
            cal_start           <= 1'b0;
            cal_ended           <= 1'b0;
            cal_complete        <= 1'b0;
        end else begin
            cal_start    <= start;
            cal_ended    <= start & interval_active;
            cal_complete <= start & interval_active & passes_ran & passes_done;
            if (start) begin
                interval_count <= interval_count + 16'd1;
                admitted       <= admit;
                if (interval_active & passes_ran & ~passes_done & (abandoned_intervals != 8'hff)) begin
                    abandoned_intervals <= abandoned_intervals + 8'd1;
                end
            end
        end
    end

    generate
        for (r = 0; r < 4; r = r + 1) begin : g_left_out
            reg [7:0] counter;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    counter <= 8'd0;
                end else if (start & left_mask[r] & (counter != 8'hff)) begin
                    counter <= counter + 8'd1;
                end
            end

            assign left_out_count[8 * r +: 8] = counter;
        end
    endgenerate

endmodule
