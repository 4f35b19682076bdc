// Readout path from the partitions' record links to the east-edge readout port.
module ddmp_top_readout (
    input  [3:0]   group_clk,           // input stage k on k, arbiter, FIFO and output on 3
    input          rst_n,
    input          scan_en,

    // RECORD LINKS, PARTITION k AT SLICE k
    input  [3:0]   part_valid,
    input  [127:0] part_data,
    output [3:0]   part_ready,

    // READOUT PORT
    output [31:0]  rdo_data,
    output         rdo_valid,
    input          rdo_ready,

    // FIFO BIST
    input          bist_enable,
    input          bist_select,
    input          bist_write,
    input          bist_read,
    input  [7:0]   bist_address,
    input  [31:0]  bist_data,
    output [31:0]  bist_read_data
);

    // INPUT STAGES
    wire [3:0]   request;
    wire [3:0]   grant;
    wire [3:0]   word_valid;
    wire [127:0] word_data;

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_input
            ddmp_top_readout_input u_input (
                .clk        (group_clk[k]),
                .rst_n      (rst_n),
                .part_valid (part_valid[k]),
                .part_data  (part_data[32*k+31:32*k]),
                .part_ready (part_ready[k]),
                .grant      (grant[k]),
                .request    (request[k]),
                .word_valid (word_valid[k]),
                .word_data  (word_data[32*k+31:32*k])
            );
        end
    endgenerate

    // ARBITER
    wire        room;
    wire        reserve;
    wire        write;
    wire [31:0] write_data;

    ddmp_top_readout_arbiter u_arbiter (
        .clk        (group_clk[3]),
        .rst_n      (rst_n),
        .request    (request),
        .grant      (grant),
        .word_valid (word_valid),
        .word_data  (word_data),
        .room       (room),
        .reserve    (reserve),
        .write      (write),
        .write_data (write_data)
    );

    // FIFO AND OUTPUT STAGE
    ddmp_top_readout_fifo u_fifo (
        .clk            (group_clk[3]),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .write          (write),
        .write_data     (write_data),
        .reserve        (reserve),
        .room           (room),
        .rdo_data       (rdo_data),
        .rdo_valid      (rdo_valid),
        .rdo_ready      (rdo_ready),
        .bist_enable    (bist_enable),
        .bist_select    (bist_select),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data      (bist_data),
        .bist_read_data (bist_read_data)
    );

endmodule
