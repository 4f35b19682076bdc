// Pending and applied configuration of the scheduler, swapped at interval starts.
module ddmp_config_bank (
    input          clk,
    input          rst_n,
    input          scan_en,

    input  [413:0] config_data,
    input          config_take,
    input          config_reload,
    input          apply,                // interval start

    output         pending,

    // VALUES TAKING EFFECT AT THIS INTERVAL START
    output [3:0]   next_enable,
    output [3:0]   load_phase,
    output [55:0]  start_phase,

    // APPLIED VALUES, REFLECTION r AT SLICE r
    output [3:0]   enable,
    output [3:0]   e1,
    output [55:0]  step,
    output [15:0]  tap_a,
    output [15:0]  tap_b,
    output [7:0]   e1_code,
    output [95:0]  freq,
    output [63:0]  spacing,
    output [9:0]   period_length,
    output [4:0]   shift,
    output [31:0]  peak_threshold,
    output [3:0]   k_phase,
    output [3:0]   k_gain,
    output         phase_loop,
    output         gain_loop,
    output [15:0]  initial_gain,
    output [15:0]  initial_phase,
    output reg     calibration_load
);

    // TAKE ALIGNMENT
    // A take is used two cycles late, the delay of the strobe from the sample
    // port to the scheduler, so that a take in the cycle of a strobe waits for
    // the following interval. The ring holds config_data far longer than that.
    reg [1:0] take_delay;
    reg [1:0] reload_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_delay   <= 2'd0;
            reload_delay <= 2'd0;
        end else begin
            take_delay   <= {take_delay[0], config_take};
            reload_delay <= {reload_delay[0], config_take & config_reload};
        end
    end

    wire take   = take_delay[1];
    wire reload = reload_delay[1];

    // PENDING FLAG AND LOAD BITS
    // Load bits of several takes are ORed until applied; a reload loads everything.
    reg       pending_flag;
    reg [4:0] load_bits;                 // load_calibration, load_phase of reflections 3 to 0

    wire       update = apply & pending_flag;
    wire [4:0] take_loads = reload ? 5'h1f : {config_data[413], config_data[283], config_data[202], config_data[121], config_data[40]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_flag <= 1'b0;
            load_bits    <= 5'd0;
        end else begin
            pending_flag <= take | (pending_flag & ~apply);
            if (take) begin
                load_bits <= take_loads | (update ? 5'd0 : load_bits);
            end else if (update) begin
                load_bits <= 5'd0;
            end
        end
    end

    assign pending = pending_flag;

    // PENDING BANK
    wire pending_clock;

    ddmp_clock_gate u_pending_gate (
        .clk     (clk),
        .enable  (take),
        .scan_en (scan_en),
        .gclk    (pending_clock)
    );

    reg [3:0]  pending_enable;
    reg [3:0]  pending_e1;
    reg [15:0] pending_tap_a;
    reg [15:0] pending_tap_b;
    reg [7:0]  pending_e1_code;
    reg [55:0] pending_start;
    reg [55:0] pending_step;
    reg [95:0] pending_freq;
    reg [63:0] pending_spacing;
    reg [88:0] pending_global;           // configuration bits 412 to 324

    integer r;

    always @(posedge pending_clock) begin
        for (r = 0; r < 4; r = r + 1) begin
            pending_enable[r]          <= config_data[81 * r];
            pending_e1[r]              <= config_data[81 * r + 1];
            pending_tap_a[4 * r +: 4]  <= config_data[81 * r + 2 +: 4];
            pending_tap_b[4 * r +: 4]  <= config_data[81 * r + 6 +: 4];
            pending_e1_code[2 * r +: 2] <= config_data[81 * r + 10 +: 2];
            pending_start[14 * r +: 14] <= config_data[81 * r + 12 +: 14];
            pending_step[14 * r +: 14] <= config_data[81 * r + 26 +: 14];
            pending_freq[24 * r +: 24] <= config_data[81 * r + 41 +: 24];
            pending_spacing[16 * r +: 16] <= config_data[81 * r + 65 +: 16];
        end
        pending_global <= config_data[412:324];
    end

    // APPLIED BANK
    wire applied_clock;

    ddmp_clock_gate u_applied_gate (
        .clk     (clk),
        .enable  (update | ~rst_n),
        .scan_en (scan_en),
        .gclk    (applied_clock)
    );

    // Until the reload arrives nothing runs. Enables and loop switches are reset,
    // and so are the code types and steps, which the phases follow even then.
    reg [3:0]  applied_enable;
    reg [1:0]  applied_loops;
    reg [3:0]  applied_e1;
    reg [55:0] applied_step;

    always @(posedge applied_clock or negedge rst_n) begin
        if (!rst_n) begin
            applied_enable <= 4'd0;
            applied_loops  <= 2'd0;
            applied_e1     <= 4'd0;
            applied_step   <= 56'd0;
        end else begin
            applied_enable <= pending_enable;
            applied_loops  <= pending_global[56:55];
            applied_e1     <= pending_e1;
            applied_step   <= pending_step;
        end
    end

    reg [15:0] applied_tap_a;
    reg [15:0] applied_tap_b;
    reg [7:0]  applied_e1_code;
    reg [95:0] applied_freq;
    reg [63:0] applied_spacing;
    reg [54:0] applied_settings;         // configuration bits 378 to 324
    reg [31:0] applied_initial;          // configuration bits 412 to 381

    always @(posedge applied_clock) begin
        applied_tap_a    <= pending_tap_a;
        applied_tap_b    <= pending_tap_b;
        applied_e1_code  <= pending_e1_code;
        applied_freq     <= pending_freq;
        applied_spacing  <= pending_spacing;
        applied_settings <= pending_global[54:0];
        applied_initial  <= pending_global[88:57];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            calibration_load <= 1'b0;
        end else begin
            calibration_load <= update & load_bits[4];
        end
    end

    // OUTPUTS
    assign next_enable = pending_flag ? pending_enable : applied_enable;
    assign load_phase  = pending_flag ? load_bits[3:0] : 4'd0;
    assign start_phase = pending_start;

    assign enable         = applied_enable;
    assign e1             = applied_e1;
    assign step           = applied_step;
    assign tap_a          = applied_tap_a;
    assign tap_b          = applied_tap_b;
    assign e1_code        = applied_e1_code;
    assign freq           = applied_freq;
    assign spacing        = applied_spacing;
    assign period_length  = applied_settings[9:0];
    assign shift          = applied_settings[14:10];
    assign peak_threshold = applied_settings[46:15];
    assign k_phase        = applied_settings[50:47];
    assign k_gain         = applied_settings[54:51];
    assign phase_loop     = applied_loops[0];
    assign gain_loop      = applied_loops[1];
    assign initial_gain   = applied_initial[15:0];
    assign initial_phase  = applied_initial[31:16];

endmodule
