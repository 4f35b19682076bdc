// Top level of the delay-Doppler map processor with its four partitions.
module ddmp_top (
    input         clk,
    input         rst_n,

    // SAMPLE PORT
    input         smp_valid,
    input         smp_epoch,
    input  [1:0]  smp_a_i,
    input  [1:0]  smp_a_q,
    input  [1:0]  smp_b_i,
    input  [1:0]  smp_b_q,

    // READOUT PORT
    output [31:0] rdo_data,
    output        rdo_valid,
    input         rdo_ready,

    // RING
    input         ring_clk,
    input         ring_rst_n,
    input         ring_sel,
    input         ring_ce,
    input         ring_se,
    input         ring_ue,
    input         ring_si,
    output        ring_so,

    // TEST
    input         test_mode,
    input         scan_en,
    input         scan_stagger,
    input  [19:0] scan_in,
    output [19:0] scan_out
);

    // Must equal the default of LANES in ddmp_part, which is instantiated without override.
    localparam LANES = 28;

    // CLOCKS AND RESETS
    wire [3:0] group_clk;
    wire       ring_clock;
    wire       ring_clock_tail;
    wire       core_rst_n;
    wire       ring_reset_n;

    ddmp_top_clocks u_clocks (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .test_mode       (test_mode),
        .scan_stagger    (scan_stagger),
        .group_clk       (group_clk),
        .ring_clock      (ring_clock),
        .ring_clock_tail (ring_clock_tail),
        .core_rst_n      (core_rst_n),
        .ring_reset_n    (ring_reset_n)
    );

    // Processing stays in reset while the BIST runs, and scan keeps the plain core reset.
    // Both terms are already synchronous to clk, so the combined reset gets no second
    // synchronizer, which would delay the sample port beyond its three ignored cycles.
    wire bist_run;
    wire process_rst_n;

    assign process_rst_n = core_rst_n & (test_mode | ~bist_run);

    // The end of a BIST run asks the ring for a reload of the configuration.
    reg bist_run_delayed;
    reg config_wait_set;

    always @(posedge group_clk[1] or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bist_run_delayed <= 1'b0;
            config_wait_set  <= 1'b0;
        end else begin
            bist_run_delayed <= bist_run;
            config_wait_set  <= bist_run_delayed & ~bist_run;
        end
    end

    // RING
    wire [413:0] config_data;
    wire         config_take;
    wire         config_reload;
    wire         config_wait;
    wire [7:0]   e1_address;
    wire [63:0]  e1_data;
    wire         e1_request;
    wire         e1_done;
    wire [143:0] status;
    wire [24:0]  bist_status;
    wire         parts_si;

    ddmp_ring u_ring (
        .ring_clock       (ring_clock),
        .ring_clock_tail  (ring_clock_tail),
        .ring_reset_n     (ring_reset_n),
        .ring_sel         (ring_sel),
        .ring_ce          (ring_ce),
        .ring_se          (ring_se),
        .ring_ue          (ring_ue),
        .ring_si          (ring_si),
        .parts_si         (parts_si),
        .clk              (group_clk[1]),
        .e1_clk           (group_clk[2]),
        .status_clk       (group_clk[3]),
        .core_rst_n       (core_rst_n),
        .core_reset_pin_n (rst_n),
        .scan_en          (scan_en),
        .config_data      (config_data),
        .config_take      (config_take),
        .config_reload    (config_reload),
        .config_wait_set  (config_wait_set),
        .config_wait      (config_wait),
        .e1_address       (e1_address),
        .e1_data          (e1_data),
        .e1_request       (e1_request),
        .e1_done          (e1_done),
        .status           (status),
        .bist_status      (bist_status),
        .bist_run         (bist_run)
    );

    // MEMORY BIST OF THE TOP
    wire        top_bist_done;
    wire [3:0]  top_bist_fail;
    wire        sample_bist_enable;
    wire        sample_bist_select;
    wire        sample_bist_write;
    wire        sample_bist_read;
    wire [8:0]  sample_bist_address;
    wire [63:0] sample_bist_data;
    wire [63:0] sample0_read_data;
    wire [63:0] sample1_read_data;
    wire        code_bist_enable;
    wire        code_bist_select;
    wire        code_bist_write;
    wire        code_bist_read;
    wire [7:0]  code_bist_address;
    wire [63:0] code_bist_data;
    wire [63:0] code_read_data;
    wire        fifo_bist_enable;
    wire        fifo_bist_select;
    wire        fifo_bist_write;
    wire        fifo_bist_read;
    wire [7:0]  fifo_bist_address;
    wire [31:0] fifo_bist_data;
    wire [31:0] fifo_read_data;

    ddmp_top_bist u_bist (
        .clk                 (group_clk[0]),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .start               (bist_run),
        .done                (top_bist_done),
        .fail                (top_bist_fail),
        .sample_bist_enable  (sample_bist_enable),
        .sample_bist_select  (sample_bist_select),
        .sample_bist_write   (sample_bist_write),
        .sample_bist_read    (sample_bist_read),
        .sample_bist_address (sample_bist_address),
        .sample_bist_data    (sample_bist_data),
        .sample0_read_data   (sample0_read_data),
        .sample1_read_data   (sample1_read_data),
        .code_bist_enable    (code_bist_enable),
        .code_bist_select    (code_bist_select),
        .code_bist_write     (code_bist_write),
        .code_bist_read      (code_bist_read),
        .code_bist_address   (code_bist_address),
        .code_bist_data      (code_bist_data),
        .code_read_data      (code_read_data),
        .fifo_bist_enable    (fifo_bist_enable),
        .fifo_bist_select    (fifo_bist_select),
        .fifo_bist_write     (fifo_bist_write),
        .fifo_bist_read      (fifo_bist_read),
        .fifo_bist_address   (fifo_bist_address),
        .fifo_bist_data      (fifo_bist_data),
        .fifo_read_data      (fifo_read_data)
    );

    // STREAM SIDE
    wire [15:0]  cal_gain;
    wire [15:0]  cal_phase;
    wire         cal_start;
    wire         cal_ended;
    wire         cal_complete;
    wire         cal_take;
    wire         cal_load;
    wire [15:0]  cal_initial_gain;
    wire [15:0]  cal_initial_phase;
    wire [31:0]  cal_peak_threshold;
    wire [3:0]   cal_k_phase;
    wire [3:0]   cal_k_gain;
    wire         cal_phase_loop;
    wire         cal_gain_loop;
    wire [15:0]  interval_count;
    wire [31:0]  left_out_count;
    wire [7:0]   abandoned_intervals;
    wire [12:0]  epoch_samples;
    wire [7:0]   epoch_overflows;
    wire         config_pending;
    wire [3:0]   admitted;
    wire [3:0]   str_valid;
    wire [31:0]  str_smp;
    wire [3:0]   str_code;
    wire [3:0]   str_pre;
    wire [3:0]   str_pre_valid;
    wire [3:0]   pass_start;
    wire [3:0]   pass_end;
    wire [7:0]   pass_refl;
    wire [19:0]  pass_index;
    wire [3:0]   pass_first;
    wire [3:0]   pass_readout;
    wire [3:0]   pass_open;
    wire [3:0]   pass_close;
    wire [11:0]  pass_flags;
    wire [47:0]  pass_count;
    wire [19:0]  pass_shift;
    wire [63:0]  pass_gain;
    wire [63:0]  pass_phase;
    wire [95:0]  pass_freq;
    wire [63:0]  pass_spacing;

    ddmp_stream #(
        .LANES (LANES)
    ) u_stream (
        .group_clk           (group_clk),
        .rst_n               (process_rst_n),
        .scan_en             (scan_en),
        .smp_valid           (smp_valid),
        .smp_epoch           (smp_epoch),
        .smp_a_i             (smp_a_i),
        .smp_a_q             (smp_a_q),
        .smp_b_i             (smp_b_i),
        .smp_b_q             (smp_b_q),
        .config_data         (config_data),
        .config_take         (config_take),
        .config_reload       (config_reload),
        .e1_address          (e1_address),
        .e1_data             (e1_data),
        .e1_request          (e1_request),
        .e1_done             (e1_done),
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
        .epoch_samples       (epoch_samples),
        .epoch_overflows     (epoch_overflows),
        .config_pending      (config_pending),
        .admitted            (admitted),
        .sample_bist_enable  (sample_bist_enable),
        .sample_bist_select  (sample_bist_select),
        .sample_bist_write   (sample_bist_write),
        .sample_bist_read    (sample_bist_read),
        .sample_bist_address (sample_bist_address),
        .sample_bist_data    (sample_bist_data),
        .sample0_read_data   (sample0_read_data),
        .sample1_read_data   (sample1_read_data),
        .code_bist_enable    (code_bist_enable),
        .code_bist_select    (code_bist_select),
        .code_bist_write     (code_bist_write),
        .code_bist_read      (code_bist_read),
        .code_bist_address   (code_bist_address),
        .code_bist_data      (code_bist_data),
        .code_read_data      (code_read_data),
        .str_valid           (str_valid),
        .str_smp             (str_smp),
        .str_code            (str_code),
        .str_pre             (str_pre),
        .str_pre_valid       (str_pre_valid),
        .pass_start          (pass_start),
        .pass_end            (pass_end),
        .pass_refl           (pass_refl),
        .pass_index          (pass_index),
        .pass_first          (pass_first),
        .pass_readout        (pass_readout),
        .pass_open           (pass_open),
        .pass_close          (pass_close),
        .pass_flags          (pass_flags),
        .pass_count          (pass_count),
        .pass_shift          (pass_shift),
        .pass_gain           (pass_gain),
        .pass_phase          (pass_phase),
        .pass_freq           (pass_freq),
        .pass_spacing        (pass_spacing)
    );

    // PARTITIONS
    wire [3:0]   out_valid;
    wire [127:0] out_data;
    wire [3:0]   out_ready;
    wire [3:0]   peak_valid;
    wire [63:0]  peak_data;
    wire [3:0]   part_bist_done;
    wire [15:0]  part_bist_fail;
    wire [3:0]   part_ring_so;
    wire [3:0]   part_ring_si = {part_ring_so[2:0], parts_si};

    ddmp_part u_part0 (
        .clk           (group_clk[0]),
        .rst_n         (rst_n),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .part_id       (2'd0),
        .str_valid     (str_valid[0]),
        .str_smp       (str_smp[7:0]),
        .str_code      (str_code[0]),
        .str_pre       (str_pre[0]),
        .str_pre_valid (str_pre_valid[0]),
        .pass_start    (pass_start[0]),
        .pass_end      (pass_end[0]),
        .pass_refl     (pass_refl[1:0]),
        .pass_index    (pass_index[4:0]),
        .pass_first    (pass_first[0]),
        .pass_readout  (pass_readout[0]),
        .pass_open     (pass_open[0]),
        .pass_close    (pass_close[0]),
        .pass_flags    (pass_flags[2:0]),
        .pass_count    (pass_count[11:0]),
        .pass_shift    (pass_shift[4:0]),
        .pass_gain     (pass_gain[15:0]),
        .pass_phase    (pass_phase[15:0]),
        .pass_freq     (pass_freq[23:0]),
        .pass_spacing  (pass_spacing[15:0]),
        .out_valid     (out_valid[0]),
        .out_data      (out_data[31:0]),
        .out_ready     (out_ready[0]),
        .peak_valid    (peak_valid[0]),
        .peak_data     (peak_data[15:0]),
        .bist_start    (bist_run),
        .bist_done     (part_bist_done[0]),
        .bist_fail     (part_bist_fail[3:0]),
        .ring_sel      (ring_sel),
        .ring_ce       (ring_ce),
        .ring_se       (ring_se),
        .ring_ue       (ring_ue),
        .ring_si       (part_ring_si[0]),
        .ring_so       (part_ring_so[0]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:0]),
        .scan_out      (scan_out[3:0])
    );

    ddmp_part u_part1 (
        .clk           (group_clk[1]),
        .rst_n         (rst_n),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .part_id       (2'd1),
        .str_valid     (str_valid[1]),
        .str_smp       (str_smp[15:8]),
        .str_code      (str_code[1]),
        .str_pre       (str_pre[1]),
        .str_pre_valid (str_pre_valid[1]),
        .pass_start    (pass_start[1]),
        .pass_end      (pass_end[1]),
        .pass_refl     (pass_refl[3:2]),
        .pass_index    (pass_index[9:5]),
        .pass_first    (pass_first[1]),
        .pass_readout  (pass_readout[1]),
        .pass_open     (pass_open[1]),
        .pass_close    (pass_close[1]),
        .pass_flags    (pass_flags[5:3]),
        .pass_count    (pass_count[23:12]),
        .pass_shift    (pass_shift[9:5]),
        .pass_gain     (pass_gain[31:16]),
        .pass_phase    (pass_phase[31:16]),
        .pass_freq     (pass_freq[47:24]),
        .pass_spacing  (pass_spacing[31:16]),
        .out_valid     (out_valid[1]),
        .out_data      (out_data[63:32]),
        .out_ready     (out_ready[1]),
        .peak_valid    (peak_valid[1]),
        .peak_data     (peak_data[31:16]),
        .bist_start    (bist_run),
        .bist_done     (part_bist_done[1]),
        .bist_fail     (part_bist_fail[7:4]),
        .ring_sel      (ring_sel),
        .ring_ce       (ring_ce),
        .ring_se       (ring_se),
        .ring_ue       (ring_ue),
        .ring_si       (part_ring_si[1]),
        .ring_so       (part_ring_so[1]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:4]),
        .scan_out      (scan_out[7:4])
    );

    ddmp_part u_part2 (
        .clk           (group_clk[2]),
        .rst_n         (rst_n),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .part_id       (2'd2),
        .str_valid     (str_valid[2]),
        .str_smp       (str_smp[23:16]),
        .str_code      (str_code[2]),
        .str_pre       (str_pre[2]),
        .str_pre_valid (str_pre_valid[2]),
        .pass_start    (pass_start[2]),
        .pass_end      (pass_end[2]),
        .pass_refl     (pass_refl[5:4]),
        .pass_index    (pass_index[14:10]),
        .pass_first    (pass_first[2]),
        .pass_readout  (pass_readout[2]),
        .pass_open     (pass_open[2]),
        .pass_close    (pass_close[2]),
        .pass_flags    (pass_flags[8:6]),
        .pass_count    (pass_count[35:24]),
        .pass_shift    (pass_shift[14:10]),
        .pass_gain     (pass_gain[47:32]),
        .pass_phase    (pass_phase[47:32]),
        .pass_freq     (pass_freq[71:48]),
        .pass_spacing  (pass_spacing[47:32]),
        .out_valid     (out_valid[2]),
        .out_data      (out_data[95:64]),
        .out_ready     (out_ready[2]),
        .peak_valid    (peak_valid[2]),
        .peak_data     (peak_data[47:32]),
        .bist_start    (bist_run),
        .bist_done     (part_bist_done[2]),
        .bist_fail     (part_bist_fail[11:8]),
        .ring_sel      (ring_sel),
        .ring_ce       (ring_ce),
        .ring_se       (ring_se),
        .ring_ue       (ring_ue),
        .ring_si       (part_ring_si[2]),
        .ring_so       (part_ring_so[2]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[11:8]),
        .scan_out      (scan_out[11:8])
    );

    ddmp_part u_part3 (
        .clk           (group_clk[3]),
        .rst_n         (rst_n),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .part_id       (2'd3),
        .str_valid     (str_valid[3]),
        .str_smp       (str_smp[31:24]),
        .str_code      (str_code[3]),
        .str_pre       (str_pre[3]),
        .str_pre_valid (str_pre_valid[3]),
        .pass_start    (pass_start[3]),
        .pass_end      (pass_end[3]),
        .pass_refl     (pass_refl[7:6]),
        .pass_index    (pass_index[19:15]),
        .pass_first    (pass_first[3]),
        .pass_readout  (pass_readout[3]),
        .pass_open     (pass_open[3]),
        .pass_close    (pass_close[3]),
        .pass_flags    (pass_flags[11:9]),
        .pass_count    (pass_count[47:36]),
        .pass_shift    (pass_shift[19:15]),
        .pass_gain     (pass_gain[63:48]),
        .pass_phase    (pass_phase[63:48]),
        .pass_freq     (pass_freq[95:72]),
        .pass_spacing  (pass_spacing[63:48]),
        .out_valid     (out_valid[3]),
        .out_data      (out_data[127:96]),
        .out_ready     (out_ready[3]),
        .peak_valid    (peak_valid[3]),
        .peak_data     (peak_data[63:48]),
        .bist_start    (bist_run),
        .bist_done     (part_bist_done[3]),
        .bist_fail     (part_bist_fail[15:12]),
        .ring_sel      (ring_sel),
        .ring_ce       (ring_ce),
        .ring_se       (ring_se),
        .ring_ue       (ring_ue),
        .ring_si       (part_ring_si[3]),
        .ring_so       (part_ring_so[3]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[15:12]),
        .scan_out      (scan_out[15:12])
    );

    assign ring_so = part_ring_so[3];

    // CALIBRATION
    wire [7:0] calibration_skips;
    wire       peak_found;
    wire [1:0] peak_reflection;
    wire [3:0] peak_bin;
    wire [5:0] peak_delay;

    ddmp_top_calibration u_calibration (
        .clk               (group_clk[0]),
        .rst_n             (process_rst_n),
        .scan_en           (scan_en),
        .peak_valid        (peak_valid),
        .peak_data         (peak_data),
        .interval_start    (cal_start),
        .interval_ended    (cal_ended),
        .interval_complete (cal_complete),
        .take              (cal_take),
        .load              (cal_load),
        .initial_gain      (cal_initial_gain),
        .initial_phase     (cal_initial_phase),
        .peak_threshold    (cal_peak_threshold),
        .k_phase           (cal_k_phase),
        .k_gain            (cal_k_gain),
        .phase_loop        (cal_phase_loop),
        .gain_loop         (cal_gain_loop),
        .gain              (cal_gain),
        .phase             (cal_phase),
        .calibration_skips (calibration_skips),
        .peak_found        (peak_found),
        .peak_reflection   (peak_reflection),
        .peak_bin          (peak_bin),
        .peak_delay        (peak_delay)
    );

    // READOUT
    ddmp_top_readout u_readout (
        .group_clk      (group_clk),
        .rst_n          (process_rst_n),
        .scan_en        (scan_en),
        .part_valid     (out_valid),
        .part_data      (out_data),
        .part_ready     (out_ready),
        .rdo_data       (rdo_data),
        .rdo_valid      (rdo_valid),
        .rdo_ready      (rdo_ready),
        .bist_enable    (fifo_bist_enable),
        .bist_select    (fifo_bist_select),
        .bist_write     (fifo_bist_write),
        .bist_read      (fifo_bist_read),
        .bist_address   (fifo_bist_address),
        .bist_data      (fifo_bist_data),
        .bist_read_data (fifo_read_data)
    );

    // STATUS
    ddmp_top_status u_status (
        .interval_count      (interval_count),
        .left_out_count      (left_out_count),
        .abandoned_intervals (abandoned_intervals),
        .epoch_samples       (epoch_samples),
        .epoch_overflows     (epoch_overflows),
        .config_pending      (config_pending),
        .config_wait         (config_wait),
        .admitted            (admitted),
        .calibration_skips   (calibration_skips),
        .gain                (cal_gain),
        .phase               (cal_phase),
        .peak_found          (peak_found),
        .peak_reflection     (peak_reflection),
        .peak_bin            (peak_bin),
        .peak_delay          (peak_delay),
        .top_bist_done       (top_bist_done),
        .top_bist_fail       (top_bist_fail),
        .part_bist_done      (part_bist_done),
        .part_bist_fail      (part_bist_fail),
        .status              (status),
        .bist_status         (bist_status)
    );

    // SCAN
    // The top's own chains (scan_in[19:16]) are stitched in the flow.
    wire [3:0] unused_scan_in = scan_in[19:16];

    assign scan_out[19:16] = 4'd0;

endmodule
