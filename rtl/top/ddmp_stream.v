// Stream side of the top: sample capture and replay, replica, scheduler and distribution.
module ddmp_stream #(
    parameter LANES = 32
) (
    input  [3:0]   group_clk,              // 0 capture and reader, 1 replica, 2 scheduler, k distribution to partition k
    input          rst_n,                  // processing reset, held during BIST, see below
    input          scan_en,

    // SAMPLE PORT
    // The capture ignores the first clk edge after rst_n is released. With rst_n
    // released two edges after the rst_n pin rises, as the core synchronizer
    // does, the port takes its first sample at the fourth edge.
    input          smp_valid,
    input          smp_epoch,
    input  [1:0]   smp_a_i,
    input  [1:0]   smp_a_q,
    input  [1:0]   smp_b_i,
    input  [1:0]   smp_b_q,

    // CONFIGURATION FROM THE RING
    input  [413:0] config_data,
    input          config_take,
    input          config_reload,

    // E1 CODE LOADING FROM THE RING
    input  [7:0]   e1_address,
    input  [63:0]  e1_data,
    input          e1_request,
    output         e1_done,

    // CALIBRATION
    input  [15:0]  cal_gain,               // gain and phase offset in use, taken at cal_take
    input  [15:0]  cal_phase,
    output         cal_start,              // pulse: an interval starts
    output         cal_ended,              // with cal_start: an interval ended
    output         cal_complete,           // with cal_start: passes ran and all completed
    output         cal_take,               // pulse: cal_gain and cal_phase are sampled at the end of this cycle
    output         cal_load,               // pulse: load initial gain and phase
    output [15:0]  cal_initial_gain,
    output [15:0]  cal_initial_phase,
    output [31:0]  cal_peak_threshold,
    output [3:0]   cal_k_phase,
    output [3:0]   cal_k_gain,
    output         cal_phase_loop,
    output         cal_gain_loop,

    // STATUS
    output [15:0]  interval_count,
    output [31:0]  left_out_count,
    output [7:0]   abandoned_intervals,
    output [12:0]  epoch_samples,
    output [7:0]   epoch_overflows,
    output         config_pending,
    output [3:0]   admitted,

    // BIST OF THE SAMPLE BUFFERS AND CODE STORE
    input          sample_bist_enable,
    input          sample_bist_select,
    input          sample_bist_write,
    input          sample_bist_read,
    input  [8:0]   sample_bist_address,
    input  [63:0]  sample_bist_data,
    output [63:0]  sample0_read_data,
    output [63:0]  sample1_read_data,
    input          code_bist_enable,
    input          code_bist_select,
    input          code_bist_write,
    input          code_bist_read,
    input  [7:0]   code_bist_address,
    input  [63:0]  code_bist_data,
    output [63:0]  code_read_data,

    // PARTITIONS, FIELD OF PARTITION k AT SLICE k
    output [3:0]   str_valid,
    output [31:0]  str_smp,
    output [3:0]   str_code,
    output [3:0]   str_pre,
    output [3:0]   str_pre_valid,
    output [3:0]   pass_start,
    output [3:0]   pass_end,
    output [7:0]   pass_refl,
    output [19:0]  pass_index,
    output [3:0]   pass_first,
    output [3:0]   pass_readout,
    output [3:0]   pass_open,
    output [3:0]   pass_close,
    output [11:0]  pass_flags,
    output [47:0]  pass_count,
    output [19:0]  pass_shift,
    output [63:0]  pass_gain,
    output [63:0]  pass_phase,
    output [95:0]  pass_freq,
    output [63:0]  pass_spacing
);

    // SAMPLE CAPTURE AND BUFFERS (WEST, GROUP 0)
    wire        write_valid;
    wire        write_buffer;
    wire [8:0]  write_address;
    wire [63:0] write_data;
    wire        interval_start;
    wire        read_buffer;
    wire        fetch_valid;
    wire        fetch_buffer;
    wire [8:0]  fetch_address;

    ddmp_capture u_capture (
        .clk             (group_clk[0]),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .smp_valid       (smp_valid),
        .smp_epoch       (smp_epoch),
        .smp_a_i         (smp_a_i),
        .smp_a_q         (smp_a_q),
        .smp_b_i         (smp_b_i),
        .smp_b_q         (smp_b_q),
        .write_valid     (write_valid),
        .write_buffer    (write_buffer),
        .write_address   (write_address),
        .write_data      (write_data),
        .interval_start  (interval_start),
        .read_buffer     (read_buffer),
        .epoch_samples   (epoch_samples),
        .epoch_overflows (epoch_overflows)
    );

    ddmp_sample_buffers u_buffers (
        .clk           (group_clk[0]),
        .scan_en       (scan_en),
        .write_valid   (write_valid),
        .write_buffer  (write_buffer),
        .write_address (write_address),
        .write_data    (write_data),
        .fetch_valid   (fetch_valid),
        .fetch_buffer  (fetch_buffer),
        .fetch_address (fetch_address),
        .read_data0    (sample0_read_data),
        .read_data1    (sample1_read_data),
        .bist_enable   (sample_bist_enable),
        .bist_select   (sample_bist_select),
        .bist_write    (sample_bist_write),
        .bist_read     (sample_bist_read),
        .bist_address  (sample_bist_address),
        .bist_data     (sample_bist_data)
    );

    // SCHEDULER (MIDDLE, GROUP 2, CONFIGURATION BANK GROUP 3)
    wire        replay_valid;
    wire        replay_start;
    wire        replay_end;
    wire [11:0] replay_index;
    wire        replay_buffer;
    wire        code_run;
    wire        pre_run;
    wire        stream_generator;
    wire        seek;
    wire        seek_generator;
    wire [13:0] seek_phase;
    wire        seek_e1;
    wire [3:0]  seek_tap_a;
    wire [3:0]  seek_tap_b;
    wire [1:0]  seek_code;
    wire        fields_load;
    wire [1:0]  field_refl;
    wire [4:0]  field_index;
    wire        field_first;
    wire        field_readout;
    wire        field_open;
    wire        field_close;
    wire [2:0]  field_flags;
    wire [11:0] field_count;
    wire [4:0]  field_shift;
    wire [15:0] field_gain;
    wire [15:0] field_phase;
    wire [23:0] field_freq;
    wire [15:0] field_spacing;

    ddmp_scheduler #(
        .LANES (LANES)
    ) u_scheduler (
        .clk                 (group_clk[2]),
        .config_clk          (group_clk[3]),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .interval_start      (interval_start),
        .read_buffer         (read_buffer),
        .epoch_samples       (epoch_samples),
        .config_data         (config_data),
        .config_take         (config_take),
        .config_reload       (config_reload),
        .replay_valid        (replay_valid),
        .replay_start        (replay_start),
        .replay_end          (replay_end),
        .replay_index        (replay_index),
        .replay_buffer       (replay_buffer),
        .code_run            (code_run),
        .pre_run             (pre_run),
        .stream_generator    (stream_generator),
        .seek                (seek),
        .seek_generator      (seek_generator),
        .seek_phase          (seek_phase),
        .seek_e1             (seek_e1),
        .seek_tap_a          (seek_tap_a),
        .seek_tap_b          (seek_tap_b),
        .seek_code           (seek_code),
        .fields_load         (fields_load),
        .pass_refl           (field_refl),
        .pass_index          (field_index),
        .pass_first          (field_first),
        .pass_readout        (field_readout),
        .pass_open           (field_open),
        .pass_close          (field_close),
        .pass_flags          (field_flags),
        .pass_count          (field_count),
        .pass_shift          (field_shift),
        .pass_gain           (field_gain),
        .pass_phase          (field_phase),
        .pass_freq           (field_freq),
        .pass_spacing        (field_spacing),
        .cal_gain            (cal_gain),
        .cal_phase           (cal_phase),
        .cal_start           (cal_start),
        .cal_ended           (cal_ended),
        .cal_complete        (cal_complete),
        .cal_take            (cal_take),
        .cal_load            (cal_load),
        .cal_initial_gain    (cal_initial_gain),
        .cal_initial_phase   (cal_initial_phase),
        .cal_peak_threshold  (cal_peak_threshold),
        .cal_k_phase         (cal_k_phase),
        .cal_k_gain          (cal_k_gain),
        .cal_phase_loop      (cal_phase_loop),
        .cal_gain_loop       (cal_gain_loop),
        .interval_count      (interval_count),
        .left_out_count      (left_out_count),
        .abandoned_intervals (abandoned_intervals),
        .config_pending      (config_pending),
        .admitted            (admitted)
    );

    // BUFFER READER (WEST, GROUP 0)
    wire       sample_valid;
    wire       sample_start;
    wire       sample_end;
    wire [7:0] sample;

    ddmp_buffer_reader u_reader (
        .clk           (group_clk[0]),
        .rst_n         (rst_n),
        .replay_valid  (replay_valid),
        .replay_start  (replay_start),
        .replay_end    (replay_end),
        .replay_index  (replay_index),
        .replay_buffer (replay_buffer),
        .fetch_valid   (fetch_valid),
        .fetch_buffer  (fetch_buffer),
        .fetch_address (fetch_address),
        .read_data0    (sample0_read_data),
        .read_data1    (sample1_read_data),
        .out_valid     (sample_valid),
        .out_start     (sample_start),
        .out_end       (sample_end),
        .out_sample    (sample)
    );

    // REPLICA AND CODE STORE (MIDDLE, GROUP 2)
    wire       code_bit;
    wire       pre_bit;
    wire       pre_valid;
    wire [1:0] unused_ready;

    ddmp_replica u_replica (
        .clk              (group_clk[2]),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .seek             (seek),
        .seek_generator   (seek_generator),
        .seek_phase       (seek_phase),
        .seek_e1          (seek_e1),
        .seek_tap_a       (seek_tap_a),
        .seek_tap_b       (seek_tap_b),
        .seek_code        (seek_code),
        .code_run         (code_run),
        .pre_run          (pre_run),
        .stream_generator (stream_generator),
        .str_code         (code_bit),
        .str_pre          (pre_bit),
        .str_pre_valid    (pre_valid),
        .ready            (unused_ready),
        .e1_address       (e1_address),
        .e1_data          (e1_data),
        .e1_request       (e1_request),
        .e1_done          (e1_done),
        .bist_enable      (code_bist_enable),
        .bist_select      (code_bist_select),
        .bist_write       (code_bist_write),
        .bist_read        (code_bist_read),
        .bist_address     (code_bist_address),
        .bist_data        (code_bist_data),
        .read_data        (code_read_data)
    );

    // DISTRIBUTION, ONE STAGE ABOVE EACH PARTITION (GROUP k)
    // Every stream and pass signal passes one source register and this stage,
    // so the four partitions see them in the same cycle.
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_dist
            ddmp_stream_stage u_dist (
                .clk            (group_clk[k]),
                .rst_n          (rst_n),
                .scan_en        (scan_en),
                .in_valid       (sample_valid),
                .in_smp         (sample),
                .in_code        (code_bit),
                .in_pre         (pre_bit),
                .in_pre_valid   (pre_valid),
                .in_start       (sample_start),
                .in_end         (sample_end),
                .in_fields_load (fields_load),
                .in_refl        (field_refl),
                .in_index       (field_index),
                .in_first       (field_first),
                .in_readout     (field_readout),
                .in_open        (field_open),
                .in_close       (field_close),
                .in_flags       (field_flags),
                .in_count       (field_count),
                .in_shift       (field_shift),
                .in_gain        (field_gain),
                .in_phase       (field_phase),
                .in_freq        (field_freq),
                .in_spacing     (field_spacing),
                .str_valid      (str_valid[k]),
                .str_smp        (str_smp[8 * k +: 8]),
                .str_code       (str_code[k]),
                .str_pre        (str_pre[k]),
                .str_pre_valid  (str_pre_valid[k]),
                .pass_start     (pass_start[k]),
                .pass_end       (pass_end[k]),
                .pass_refl      (pass_refl[2 * k +: 2]),
                .pass_index     (pass_index[5 * k +: 5]),
                .pass_first     (pass_first[k]),
                .pass_readout   (pass_readout[k]),
                .pass_open      (pass_open[k]),
                .pass_close     (pass_close[k]),
                .pass_flags     (pass_flags[3 * k +: 3]),
                .pass_count     (pass_count[12 * k +: 12]),
                .pass_shift     (pass_shift[5 * k +: 5]),
                .pass_gain      (pass_gain[16 * k +: 16]),
                .pass_phase     (pass_phase[16 * k +: 16]),
                .pass_freq      (pass_freq[24 * k +: 24]),
                .pass_spacing   (pass_spacing[16 * k +: 16])
            );
        end
    endgenerate

endmodule
