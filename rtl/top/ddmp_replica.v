// Replica: two generators that alternate passes, and the E1 code store.
module ddmp_replica (
    input         clk,
    input         rst_n,
    input         scan_en,

    input         seek,
    input         seek_generator,
    input  [13:0] seek_phase,
    input         seek_e1,
    input  [3:0]  seek_tap_a,
    input  [3:0]  seek_tap_b,
    input  [1:0]  seek_code,

    input         code_run,              // the streaming generator sends a pass bit
    input         pre_run,               // the other generator sends a preceding bit
    input         stream_generator,

    output        str_code,
    output        str_pre,
    output        str_pre_valid,
    output [1:0]  ready,

    input  [7:0]  e1_address,
    input  [63:0] e1_data,
    input         e1_request,
    output reg    e1_done,

    input         bist_enable,
    input         bist_select,
    input         bist_write,
    input         bist_read,
    input  [7:0]  bist_address,
    input  [63:0] bist_data,
    output [63:0] read_data
);

    // GENERATORS
    wire [1:0]  advance;
    wire [1:0]  code_bit;
    wire [1:0]  fetch_request;
    wire [7:0]  fetch_address0;
    wire [7:0]  fetch_address1;
    wire [1:0]  fetch_grant;
    wire [1:0]  fetch_return;

    assign advance[0] = (code_run & ~stream_generator) | (pre_run & stream_generator);
    assign advance[1] = (code_run & stream_generator) | (pre_run & ~stream_generator);

    ddmp_replica_generator u_generator0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .seek          (seek & ~seek_generator),
        .seek_phase    (seek_phase),
        .seek_e1       (seek_e1),
        .seek_tap_a    (seek_tap_a),
        .seek_tap_b    (seek_tap_b),
        .seek_code     (seek_code),
        .advance       (advance[0]),
        .code_bit      (code_bit[0]),
        .ready         (ready[0]),
        .fetch_request (fetch_request[0]),
        .fetch_address (fetch_address0),
        .fetch_grant   (fetch_grant[0]),
        .fetch_return  (fetch_return[0]),
        .fetch_data    (read_data)
    );

    ddmp_replica_generator u_generator1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .seek          (seek & seek_generator),
        .seek_phase    (seek_phase),
        .seek_e1       (seek_e1),
        .seek_tap_a    (seek_tap_a),
        .seek_tap_b    (seek_tap_b),
        .seek_code     (seek_code),
        .advance       (advance[1]),
        .code_bit      (code_bit[1]),
        .ready         (ready[1]),
        .fetch_request (fetch_request[1]),
        .fetch_address (fetch_address1),
        .fetch_grant   (fetch_grant[1]),
        .fetch_return  (fetch_return[1]),
        .fetch_data    (read_data)
    );

    // OUTPUT ALIGNMENT
    // The bits leave four cycles after their commands, in step with the buffer reader.
    reg       stream_select;
    reg       pre_select;
    reg [2:0] code_delay;
    reg [2:0] pre_delay;
    reg [2:0] pre_valid_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_select   <= 1'b0;
            pre_select      <= 1'b0;
            pre_valid_delay <= 3'd0;
        end else begin
            stream_select   <= stream_generator;
            pre_select      <= pre_run;
            pre_valid_delay <= {pre_valid_delay[1:0], pre_select};
        end
    end

    always @(posedge clk) begin
        code_delay <= {code_delay[1:0], stream_select ? code_bit[1] : code_bit[0]};
        pre_delay  <= {pre_delay[1:0], stream_select ? code_bit[0] : code_bit[1]};
    end

    assign str_code      = code_delay[2];
    assign str_pre       = pre_delay[2];
    assign str_pre_valid = pre_valid_delay[2];

    // CODE STORE ARBITER
    // Generator 0, then generator 1, then the ring write; the access is registered
    // so that the store's pins are driven from flip-flops.
    reg        write_busy;               // the ring request was served and has not yet dropped
    reg        access_valid;
    reg        access_write;
    reg        access_generator;
    reg  [7:0] access_address;
    reg  [1:0] return_valid;
    reg  [1:0] return_generator;

    wire write_request = e1_request & ~write_busy;
    wire write_grant   = write_request & ~fetch_request[0] & ~fetch_request[1];

    assign fetch_grant[0] = fetch_request[0];
    assign fetch_grant[1] = fetch_request[1] & ~fetch_request[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_busy   <= 1'b0;
            access_valid <= 1'b0;
            access_write <= 1'b0;
            return_valid <= 2'd0;
            e1_done      <= 1'b0;
        end else begin
            write_busy   <= e1_request & (write_busy | write_grant);
            access_valid <= fetch_request[0] | fetch_request[1] | write_grant;
            access_write <= write_grant;
            return_valid <= {return_valid[0], access_valid & ~access_write};
            e1_done      <= access_valid & access_write;
        end
    end

    always @(posedge clk) begin
        access_generator <= ~fetch_request[0];
        access_address   <= fetch_request[0] ? fetch_address0 : (fetch_request[1] ? fetch_address1 : e1_address);
        return_generator <= {return_generator[0], access_generator};
    end

    assign fetch_return[0] = return_valid[1] & ~return_generator[1];
    assign fetch_return[1] = return_valid[1] & return_generator[1];

    // CODE STORE
    ddmp_sram_256x64 u_code_store (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (access_valid),
        .write        (access_write),
        .address      (access_address),
        .write_data   (e1_data),
        .read_data    (read_data),
        .bist_enable  (bist_enable),
        .bist_select  (bist_select),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data)
    );

endmodule
