// Wrapper of the 512x64 single-port SRAM with its read data register.
module ddmp_sram_512x64 (
    input         clk,
    input         scan_en,
    input         enable,
    input         write,
    input  [8:0]  address,
    input  [63:0] write_data,
    output [63:0] read_data,
    input         bist_enable,
    input         bist_select,
    input         bist_write,
    input         bist_read,
    input  [8:0]  bist_address,
    input  [63:0] bist_data
);

    // MACRO CLOCK
    wire macro_clock;

    ddmp_clock_gate u_macro_gate (
        .clk     (clk),
        .enable  (enable | bist_select),
        .scan_en (scan_en),
        .gclk    (macro_clock)
    );

    // MACRO
    wire [63:0] macro_data;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (macro_clock),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (macro_clock),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_select),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   ({64{1'b1}})
    );

    // READ DATA REGISTER
    wire read_request = bist_enable ? (bist_select & bist_read) : (enable & ~write);
    reg  read_pending;

    always @(posedge clk) begin
        read_pending <= read_request;
    end

    // Gate the register rather than mux its input: the read takes most of the period.
    wire read_clock;

    ddmp_clock_gate u_read_gate (
        .clk     (clk),
        .enable  (read_pending),
        .scan_en (scan_en),
        .gclk    (read_clock)
    );

    reg [63:0] read_register;

    always @(posedge read_clock) begin
        read_register <= macro_data;
    end

    assign read_data = read_register;

endmodule
