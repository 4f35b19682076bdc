// Wrapper of the 256x32 two-port SRAM, writing through port A and reading through port B.
module ddmp_sram_2p_256x32 (
    input         clk,
    input         scan_en,
    input         write,
    input  [7:0]  write_address,
    input  [31:0] write_data,
    input         read,
    input  [7:0]  read_address,
    output [31:0] read_data,
    input         bist_enable,
    input         bist_select,
    input         bist_write,
    input         bist_read,
    input  [7:0]  bist_address,
    input  [31:0] bist_data
);

    // MACRO
    // The port clocks run free. The FIFO is busy whenever records flow, and each port
    // idles by itself while its enable is low.
    wire [31:0] macro_data;

    // Port A output is never read
    wire [31:0] unused_port_a_data;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write),
        .A_WEN       (write),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (unused_port_a_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_select),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (read),
        .B_WEN       (1'b0),
        .B_REN       (read),
        .B_ADDR      (read_address),
        .B_DIN       ({32{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_data),
        .B_BM        ({32{1'b0}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_enable),
        .B_BIST_MEN  (bist_select),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_read),
        .B_BIST_ADDR (bist_address),
        .B_BIST_DIN  ({32{1'b0}}),
        .B_BIST_BM   ({32{1'b0}})
    );

    // The wrapper has no clock gate left, so scan_en is not used
    wire unused_scan_en = scan_en;

    // READ DATA REGISTER
    // The register loads every cycle. The macro output holds between reads, so it
    // changes only after a read, and an ungated flip-flop leaves most of the period
    // to the macro access.
    reg [31:0] read_register;

    always @(posedge clk) begin
        read_register <= macro_data;
    end

    assign read_data = read_register;

endmodule
