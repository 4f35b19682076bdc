// Wrapper of the 256x64 single-port SRAM with its read data register.
module ddmp_sram_256x64 (
    input         clk,
    input         scan_en,
    input         enable,
    input         write,
    input  [7:0]  address,
    input  [63:0] write_data,
    output [63:0] read_data,
    input         bist_enable,
    input         bist_select,
    input         bist_write,
    input         bist_read,
    input  [7:0]  bist_address,
    input  [63:0] bist_data
);

    // MACRO
    // The macro clock runs free. The macro is busy most of the time and idles by itself
    // while A_MEN is low, so a gate would save little.
    wire [63:0] macro_data;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_select),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   ({64{1'b1}})
    );

    // The wrapper has no clock gate left, so scan_en is not used
    wire unused_scan_en = scan_en;

    // READ DATA REGISTER
    // The register loads every cycle. The macro output holds between reads, so it
    // changes only after a read, and an ungated flip-flop leaves most of the period
    // to the macro access.
    reg [63:0] read_register;

    always @(posedge clk) begin
        read_register <= macro_data;
    end

    assign read_data = read_register;

endmodule
