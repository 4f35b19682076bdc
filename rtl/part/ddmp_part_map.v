// Map update over the four map SRAMs with saturating read-modify-write and record forming.
module ddmp_part_map (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   part_id,
    input  wire         read,            // slot 0
    input  wire         work_clock,      // product unit clock, open from slot 1 to slot 14
    input  wire         add,
    input  wire         write,           // slot 16
    input  wire [1:0]   select,          // 0 |A|^2, 1 |B|^2, 2 Re, 3 Im
    input  wire [32:0]  scaled,
    input  wire [1:0]   refl,
    input  wire [7:0]   cell_index,
    input  wire         first,
    input  wire         readout,
    input  wire [11:0]  count,
    input  wire [2:0]   flags,
    output reg  [3:0]   sram_enable,
    output reg          sram_write,
    output reg  [8:0]   sram_address,
    output wire [63:0]  power_data,      // SRAMs 0 and 2
    output wire [63:0]  cross_data,      // SRAMs 1 and 3
    input  wire [255:0] read_data,       // SRAM 3 down to 0
    output wire         record_push,
    output wire [159:0] record
);

    // SRAM REQUESTS
    // SRAMs 2 (r >> 1) and 2 (r >> 1) + 1 hold the words of reflection r.
    wire [3:0] pair_enable;

    assign pair_enable = refl[1] ? 4'b1100 : 4'b0011;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable <= 4'd0;
            sram_write  <= 1'b0;
        end else begin
            sram_enable <= (read | write) ? pair_enable : 4'd0;
            sram_write  <= write;
        end
    end

    always @(posedge clk) begin
        if (read) begin
            sram_address <= {refl[0], cell_index};
        end
    end

    // OLD WORDS
    wire [63:0] old_power;
    wire [63:0] old_cross;
    reg  [31:0] old_selected;

    assign old_power = refl[1] ? read_data[191:128] : read_data[63:0];
    assign old_cross = refl[1] ? read_data[255:192] : read_data[127:64];

    always @(*) begin
        case (select)
            2'd0: old_selected = old_power[63:32];
            2'd1: old_selected = old_power[31:0];
            2'd2: old_selected = old_cross[63:32];
            default: old_selected = old_cross[31:0];
        endcase
    end

    reg [31:0] old_word;

    // The old word loads in every slot of the product unit's window. It is read in the add
    // slots 9, 11, 13 and 15, each after a load with the same select.
    always @(posedge work_clock) begin
        old_word <= first ? 32'd0 : old_selected;
    end

    // SATURATING ADD
    wire        signed_word;
    wire [33:0] old_extended;
    wire [33:0] total;
    reg  [31:0] saturated;

    assign signed_word  = select[1];
    assign old_extended = {{2{signed_word & old_word[31]}}, old_word};
    assign total        = old_extended + {scaled[32], scaled};

    always @(*) begin
        if (!signed_word) begin
            saturated = total[32] ? 32'hffff_ffff : total[31:0];
        end else if (total[33:31] == 3'b000 || total[33:31] == 3'b111) begin
            saturated = total[31:0];
        end else begin
            saturated = total[33] ? 32'h8000_0000 : 32'h7fff_ffff;
        end
    end

    // WRITE DATA
    // The adds come in the order |A|^2, |B|^2, Re, Im and shift through the four words.
    wire        word_clock;
    reg  [31:0] new_power_a;
    reg  [31:0] new_power_b;
    reg  [31:0] new_real;
    reg  [31:0] new_imag;

    ddmp_clock_gate u_word_gate (
        .clk     (clk),
        .enable  (add),
        .scan_en (scan_en),
        .gclk    (word_clock)
    );

    always @(posedge word_clock) begin
        new_imag    <= saturated;
        new_real    <= new_imag;
        new_power_b <= new_real;
        new_power_a <= new_power_b;
    end

    assign power_data = {new_power_a, new_power_b};
    assign cross_data = {new_real, new_imag};

    // RECORD
    wire [31:0] header;

    assign header      = {refl, part_id, cell_index, count, 5'd0, flags};
    assign record      = {header, old_power, old_cross};
    assign record_push = write & readout;

endmodule
