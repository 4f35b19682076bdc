// Memory BIST of the four top-level SRAMs, one engine per geometry.
module ddmp_top_bist (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         start,
    output        done,
    output [3:0]  fail,                    // sample buffer 0, sample buffer 1, code store, FIFO
    // Sample buffers 0 and 1 (512x64)
    output        sample_bist_enable,
    output        sample_bist_select,
    output        sample_bist_write,
    output        sample_bist_read,
    output [8:0]  sample_bist_address,
    output [63:0] sample_bist_data,
    input  [63:0] sample0_read_data,
    input  [63:0] sample1_read_data,
    // E1 code store (256x64)
    output        code_bist_enable,
    output        code_bist_select,
    output        code_bist_write,
    output        code_bist_read,
    output [7:0]  code_bist_address,
    output [63:0] code_bist_data,
    input  [63:0] code_read_data,
    // Readout FIFO (two-port 256x32)
    output        fifo_bist_enable,
    output        fifo_bist_select,
    output        fifo_bist_write,
    output        fifo_bist_read,
    output [7:0]  fifo_bist_address,
    output [31:0] fifo_bist_data,
    input  [31:0] fifo_read_data
);

    // The top reports no first failure. Those engine outputs stay unread.
    wire       sample_done;
    wire [1:0] sample_fail;
    wire [8:0] unused_sample_fail_address;
    wire [1:0] unused_sample_fail_sram;

    wire       code_done;
    wire       code_fail;
    wire [7:0] unused_code_fail_address;
    wire [1:0] unused_code_fail_sram;

    wire       fifo_done;
    wire       fifo_fail;
    wire [7:0] unused_fifo_fail_address;
    wire [1:0] unused_fifo_fail_sram;

    // SAMPLE BUFFERS
    ddmp_bist_engine #(
        .COUNT         (2),
        .ADDRESS_WIDTH (9),
        .DATA_WIDTH    (64)
    ) u_sample_engine (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (start),
        .done         (sample_done),
        .fail         (sample_fail),
        .fail_address (unused_sample_fail_address),
        .fail_sram    (unused_sample_fail_sram),
        .bist_enable  (sample_bist_enable),
        .bist_select  (sample_bist_select),
        .bist_write   (sample_bist_write),
        .bist_read    (sample_bist_read),
        .bist_address (sample_bist_address),
        .bist_data    (sample_bist_data),
        .read_data    ({sample1_read_data, sample0_read_data})
    );

    // CODE STORE
    ddmp_bist_engine #(
        .COUNT         (1),
        .ADDRESS_WIDTH (8),
        .DATA_WIDTH    (64)
    ) u_code_engine (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (start),
        .done         (code_done),
        .fail         (code_fail),
        .fail_address (unused_code_fail_address),
        .fail_sram    (unused_code_fail_sram),
        .bist_enable  (code_bist_enable),
        .bist_select  (code_bist_select),
        .bist_write   (code_bist_write),
        .bist_read    (code_bist_read),
        .bist_address (code_bist_address),
        .bist_data    (code_bist_data),
        .read_data    (code_read_data)
    );

    // READOUT FIFO
    ddmp_bist_engine #(
        .COUNT         (1),
        .ADDRESS_WIDTH (8),
        .DATA_WIDTH    (32)
    ) u_fifo_engine (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (start),
        .done         (fifo_done),
        .fail         (fifo_fail),
        .fail_address (unused_fifo_fail_address),
        .fail_sram    (unused_fifo_fail_sram),
        .bist_enable  (fifo_bist_enable),
        .bist_select  (fifo_bist_select),
        .bist_write   (fifo_bist_write),
        .bist_read    (fifo_bist_read),
        .bist_address (fifo_bist_address),
        .bist_data    (fifo_bist_data),
        .read_data    (fifo_read_data)
    );

    // RESULTS
    assign done = sample_done & code_done & fifo_done;
    assign fail = {fifo_fail, code_fail, sample_fail};

endmodule
