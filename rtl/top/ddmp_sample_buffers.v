// Ping-pong sample buffers shared by the capture writes and the reader fetches.
module ddmp_sample_buffers (
    input         clk,
    input         scan_en,

    input         write_valid,
    input         write_buffer,
    input  [8:0]  write_address,
    input  [63:0] write_data,

    input         fetch_valid,
    input         fetch_buffer,
    input  [8:0]  fetch_address,

    output [63:0] read_data0,
    output [63:0] read_data1,

    input         bist_enable,
    input         bist_select,
    input         bist_write,
    input         bist_read,
    input  [8:0]  bist_address,
    input  [63:0] bist_data
);

    // PORT SELECTION
    // Writes and fetches go to different buffers; a write wins should they ever meet.
    wire       write0 = write_valid & ~write_buffer;
    wire       write1 = write_valid & write_buffer;
    wire       fetch0 = fetch_valid & ~fetch_buffer;
    wire       fetch1 = fetch_valid & fetch_buffer;
    wire [8:0] address0 = write0 ? write_address : fetch_address;
    wire [8:0] address1 = write1 ? write_address : fetch_address;

    // BUFFER 0
    ddmp_sram_512x64 u_buffer0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (write0 | fetch0),
        .write        (write0),
        .address      (address0),
        .write_data   (write_data),
        .read_data    (read_data0),
        .bist_enable  (bist_enable),
        .bist_select  (bist_select),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data)
    );

    // BUFFER 1
    ddmp_sram_512x64 u_buffer1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (write1 | fetch1),
        .write        (write1),
        .address      (address1),
        .write_data   (write_data),
        .read_data    (read_data1),
        .bist_enable  (bist_enable),
        .bist_select  (bist_select),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data)
    );

endmodule
