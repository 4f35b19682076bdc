// Record buffer of two records and the record link to the top.
module ddmp_part_records (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         push,
    input  wire [159:0] record,          // header in the top word
    input  wire         out_ready,
    output reg          out_valid,
    output reg  [31:0]  out_data,
    output reg  [15:0]  record_drops,
    output reg  [15:0]  records_sent
);

    // BUFFER STATE
    reg [1:0] full;
    reg       write_slot;
    reg       read_slot;
    reg [2:0] word;          // next word of the read slot
    reg       out_last;      // out_data holds the last word of a record
    wire      accept;
    wire      drop;
    wire      load;
    wire      release_slot;

    assign accept       = push & ~full[write_slot];
    assign drop         = push & full[write_slot];
    assign load         = (~out_valid | out_ready) & full[read_slot];
    assign release_slot = load & (word == 3'd4);

    // SLOTS
    // Header bits 7 to 3 are always 0 and are not stored.
    wire [1:0]   slot_clock;
    wire [154:0] stored;
    reg  [154:0] slot_0;
    reg  [154:0] slot_1;

    assign stored = {record[159:136], record[130:0]};

    ddmp_clock_gate u_slot_0_gate (
        .clk     (clk),
        .enable  (accept & ~write_slot),
        .scan_en (scan_en),
        .gclk    (slot_clock[0])
    );

    ddmp_clock_gate u_slot_1_gate (
        .clk     (clk),
        .enable  (accept & write_slot),
        .scan_en (scan_en),
        .gclk    (slot_clock[1])
    );

    always @(posedge slot_clock[0]) begin
        slot_0 <= stored;
    end

    always @(posedge slot_clock[1]) begin
        slot_1 <= stored;
    end

    // POINTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full       <= 2'b00;
            write_slot <= 1'b0;
            read_slot  <= 1'b0;
            word       <= 3'd0;
        end else begin
            if (accept) begin
                write_slot <= ~write_slot;
            end
            if (load) begin
                if (release_slot) begin
                    word      <= 3'd0;
                    read_slot <= ~read_slot;
                end else begin
                    word <= word + 3'd1;
                end
            end
            full[0] <= (full[0] & ~(release_slot & ~read_slot)) | (accept & ~write_slot);
            full[1] <= (full[1] & ~(release_slot & read_slot)) | (accept & write_slot);
        end
    end

    // LINK
    // out_ready only selects between registers, so the word moves in the cycle the top takes it.
    wire [154:0] read_slot_bits;
    wire [159:0] read_record;
    reg  [31:0]  next_word;

    assign read_slot_bits = read_slot ? slot_1 : slot_0;
    assign read_record    = {read_slot_bits[154:131], 5'd0, read_slot_bits[130:0]};

    always @(*) begin
        case (word)
            3'd0: next_word = read_record[159:128];
            3'd1: next_word = read_record[127:96];
            3'd2: next_word = read_record[95:64];
            3'd3: next_word = read_record[63:32];
            default: next_word = read_record[31:0];
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_last  <= 1'b0;
        end else if (load) begin
            out_valid <= 1'b1;
            out_last  <= word == 3'd4;
        end else if (out_ready) begin
            out_valid <= 1'b0;
            out_last  <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            out_data <= next_word;
        end
    end

    // COUNTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_drops <= 16'd0;
            records_sent <= 16'd0;
        end else begin
            if (drop && record_drops != 16'hffff) begin
                record_drops <= record_drops + 16'd1;
            end
            if (out_valid & out_ready & out_last) begin
                records_sent <= records_sent + 16'd1;
            end
        end
    end

endmodule
