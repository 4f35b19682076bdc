// Distribution register stage above one partition, on that partition's group clock.
module ddmp_stream_stage (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             in_valid,
    input      [7:0]  in_smp,
    input             in_code,
    input             in_pre,
    input             in_pre_valid,
    input             in_start,
    input             in_end,
    input             in_fields_load,
    input      [1:0]  in_refl,
    input      [4:0]  in_index,
    input             in_first,
    input             in_readout,
    input             in_open,
    input             in_close,
    input      [2:0]  in_flags,
    input      [11:0] in_count,
    input      [4:0]  in_shift,
    input      [15:0] in_gain,
    input      [15:0] in_phase,
    input      [23:0] in_freq,
    input      [15:0] in_spacing,

    output reg        str_valid,
    output reg [7:0]  str_smp,
    output reg        str_code,
    output reg        str_pre,
    output reg        str_pre_valid,
    output reg        pass_start,
    output reg        pass_end,
    output reg [1:0]  pass_refl,
    output reg [4:0]  pass_index,
    output reg        pass_first,
    output reg        pass_readout,
    output reg        pass_open,
    output reg        pass_close,
    output reg [2:0]  pass_flags,
    output reg [11:0] pass_count,
    output reg [4:0]  pass_shift,
    output reg [15:0] pass_gain,
    output reg [15:0] pass_phase,
    output reg [23:0] pass_freq,
    output reg [15:0] pass_spacing
);

    // STREAM CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            str_valid     <= 1'b0;
            str_pre_valid <= 1'b0;
            pass_start    <= 1'b0;
            pass_end      <= 1'b0;
        end else begin
            str_valid     <= in_valid;
            str_pre_valid <= in_pre_valid;
            pass_start    <= in_start;
            pass_end      <= in_end;
        end
    end

    always @(posedge clk) begin
        str_code <= in_code;
        str_pre  <= in_pre;
    end

    // SAMPLES
    always @(posedge clk) begin
        if (in_valid) begin
            str_smp <= in_smp;
        end
    end

    // PASS FIELDS
    wire fields_clock;

    ddmp_clock_gate u_fields_gate (
        .clk     (clk),
        .enable  (in_fields_load),
        .scan_en (scan_en),
        .gclk    (fields_clock)
    );

    always @(posedge fields_clock) begin
        pass_refl    <= in_refl;
        pass_index   <= in_index;
        pass_first   <= in_first;
        pass_readout <= in_readout;
        pass_open    <= in_open;
        pass_close   <= in_close;
        pass_flags   <= in_flags;
        pass_count   <= in_count;
        pass_shift   <= in_shift;
        pass_gain    <= in_gain;
        pass_phase   <= in_phase;
        pass_freq    <= in_freq;
        pass_spacing <= in_spacing;
    end

endmodule
