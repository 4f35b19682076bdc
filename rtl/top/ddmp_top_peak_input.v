// Receiver of one partition's thirteen-word peak message.
module ddmp_top_peak_input (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             peak_valid,
    input      [15:0] peak_data,
    input             clear,
    output            busy,             // a message is being received
    output            complete,         // a whole message is held
    output reg        found,
    output reg [1:0]  reflection,
    output reg [1:0]  bin,
    output reg [5:0]  delay,
    output reg [39:0] power_a,
    output reg [39:0] power_b,
    output reg [39:0] real_part,
    output reg [39:0] imag_part
);

    // INPUT REGISTER
    reg        word_valid;
    reg [15:0] word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= peak_valid;
        end
    end

    always @(posedge clk) begin
        word <= peak_data;
    end

    // WORD COUNT
    reg [3:0] index;
    reg       complete_register;

    wire last_word = word_valid & (index == 4'd12);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index             <= 4'd0;
            complete_register <= 1'b0;
        end else begin
            if (last_word) begin
                index <= 4'd0;
            end else if (word_valid) begin
                index <= index + 4'd1;
            end

            if (last_word) begin
                complete_register <= 1'b1;
            end else if (clear) begin
                complete_register <= 1'b0;
            end
        end
    end

    assign busy     = index != 4'd0;
    assign complete = complete_register;

    // FIELDS
    // The products never reach 2^38, so the upper bits of each 48-bit field are dropped.
    wire field_clock;

    ddmp_clock_gate u_field_gate (
        .clk     (clk),
        .enable  (word_valid),
        .scan_en (scan_en),
        .gclk    (field_clock)
    );

    always @(posedge field_clock) begin
        case (index)
            4'd0: begin
                found      <= word[15];
                reflection <= word[9:8];
                bin        <= word[7:6];
                delay      <= word[5:0];
            end
            4'd1: power_a[15:0] <= word;
            4'd2: power_a[31:16] <= word;
            4'd3: power_a[39:32] <= word[7:0];
            4'd4: power_b[15:0] <= word;
            4'd5: power_b[31:16] <= word;
            4'd6: power_b[39:32] <= word[7:0];
            4'd7: real_part[15:0] <= word;
            4'd8: real_part[31:16] <= word;
            4'd9: real_part[39:32] <= word[7:0];
            4'd10: imag_part[15:0] <= word;
            4'd11: imag_part[31:16] <= word;
            4'd12: imag_part[39:32] <= word[7:0];
            default: ;
        endcase
    end

endmodule
