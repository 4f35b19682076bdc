// Peak search over the unscaled products of an interval and the 13-word peak message.
module ddmp_part_peak (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        search_reset,
    input  wire        compare,
    input  wire        update,
    input  wire [32:0] next_power_a,    // cell in progress, at compare
    input  wire [36:0] next_power_b,
    input  wire [32:0] power_a,         // cell in progress, at update
    input  wire [36:0] power_b,
    input  wire [35:0] real_part,
    input  wire [35:0] imag_part,
    input  wire [1:0]  refl,
    input  wire [7:0]  cell_index,
    input  wire        send,
    output reg         peak_valid,
    output reg  [15:0] peak_data
);

    // BEST CELL
    wire       best_clock;
    reg        better;
    reg [32:0] best_a;
    reg [36:0] best_b;
    reg [35:0] best_real;
    reg [35:0] best_imag;
    reg [1:0]  best_refl;
    reg [7:0]  best_cell;

    ddmp_clock_gate u_best_gate (
        .clk     (clk),
        .enable  (update & better),
        .scan_en (scan_en),
        .gclk    (best_clock)
    );

    always @(posedge best_clock) begin
        best_a    <= power_a;
        best_b    <= power_b;
        best_real <= real_part;
        best_imag <= imag_part;
        best_refl <= refl;
        best_cell <= cell_index;
    end

    // CANDIDATE
    wire [36:0] candidate;      // PA + PB
    wire [36:0] best_sum;
    reg         found;

    assign candidate = {4'd0, next_power_a} + next_power_b;
    assign best_sum  = {4'd0, best_a} + best_b;

    // The first cell found wins a tie.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found  <= 1'b0;
            better <= 1'b0;
        end else begin
            if (compare) begin
                better <= ~found | (candidate > best_sum);
            end
            if (search_reset) begin
                found <= 1'b0;
            end else if (update & better) begin
                found <= 1'b1;
            end
        end
    end

    // MESSAGE
    wire [255:0] message;     // 13 words, padded to 16
    reg          sending;
    reg  [3:0]   word;

    assign message = {48'd0,
                      {12{best_imag[35]}}, best_imag,
                      {12{best_real[35]}}, best_real,
                      11'd0, best_b,
                      15'd0, best_a,
                      found, 5'd0, best_refl, best_cell};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending    <= 1'b0;
            word       <= 4'd0;
            peak_valid <= 1'b0;
        end else begin
            peak_valid <= sending;
            if (send) begin
                sending <= 1'b1;
                word    <= 4'd0;
            end else if (sending) begin
                word <= word + 4'd1;
                if (word == 4'd12) begin
                    sending <= 1'b0;
                end
            end
        end
    end

    // The selected word changes only while sending or when the best cell changes, so the
    // register follows it without an enable.
    always @(posedge clk) begin
        peak_data <= message[word * 16 +: 16];
    end

endmodule
