// Assembly of the status and BIST segments from the core's counters.
module ddmp_top_status (
    // SCHEDULER AND SAMPLE CAPTURE
    input  [15:0]  interval_count,
    input  [31:0]  left_out_count,
    input  [7:0]   abandoned_intervals,
    input  [12:0]  epoch_samples,
    input  [7:0]   epoch_overflows,
    input          config_pending,
    input          config_wait,
    input  [3:0]   admitted,

    // CALIBRATION
    input  [7:0]   calibration_skips,
    input  [15:0]  gain,
    input  [15:0]  phase,
    input          peak_found,
    input  [1:0]   peak_reflection,
    input  [3:0]   peak_bin,
    input  [5:0]   peak_delay,

    // BIST, TOP FIRST, THEN PARTITIONS 0 TO 3
    input          top_bist_done,
    input  [3:0]   top_bist_fail,
    input  [3:0]   part_bist_done,
    input  [15:0]  part_bist_fail,

    output [143:0] status,
    output [24:0]  bist_status
);

    // STATUS SEGMENT
    assign status[15:0]    = interval_count;
    assign status[47:16]   = left_out_count;
    assign status[55:48]   = abandoned_intervals;
    assign status[63:56]   = calibration_skips;
    assign status[79:64]   = gain;
    assign status[95:80]   = phase;
    assign status[96]      = peak_found;
    assign status[98:97]   = peak_reflection;
    assign status[102:99]  = peak_bin;
    assign status[108:103] = peak_delay;
    assign status[121:109] = epoch_samples;
    assign status[129:122] = epoch_overflows;
    assign status[130]     = config_pending;
    assign status[131]     = config_wait;
    assign status[135:132] = admitted;
    assign status[143:136] = 8'd0;

    // BIST SEGMENT ABOVE bist_run
    assign bist_status[4:0]  = {part_bist_done, top_bist_done};
    assign bist_status[24:5] = {part_bist_fail, top_bist_fail};

endmodule
