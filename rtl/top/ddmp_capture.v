// Sample capture that packs each epoch into the sample buffer being filled.
module ddmp_capture (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             smp_valid,
    input             smp_epoch,
    input      [1:0]  smp_a_i,
    input      [1:0]  smp_a_q,
    input      [1:0]  smp_b_i,
    input      [1:0]  smp_b_q,

    output reg        write_valid,
    output reg        write_buffer,
    output reg [8:0]  write_address,
    output     [63:0] write_data,

    output reg        interval_start,    // pulse: a strobe after the first closed an epoch
    output reg        read_buffer,       // with interval_start: the buffer just closed
    output reg [12:0] epoch_samples,     // N of the last closed epoch
    output reg [7:0]  epoch_overflows
);

    // INPUT REGISTERS
    // The port is ignored for one cycle after the reset release, so that the
    // first three clk edges after rst_n rises never take a sample.
    reg       armed;
    reg       in_valid;
    reg       in_epoch;
    reg [7:0] in_sample;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed    <= 1'b0;
            in_valid <= 1'b0;
            in_epoch <= 1'b0;
        end else begin
            armed    <= 1'b1;
            in_valid <= smp_valid & armed;
            in_epoch <= smp_epoch;
        end
    end

    always @(posedge clk) begin
        in_sample <= {smp_a_i, smp_a_q, smp_b_i, smp_b_q};
    end

    // EPOCH STATE
    reg        started;                  // first strobe seen
    reg        fill_buffer;
    reg [12:0] sample_count;             // samples of the current epoch, 0 to 4096

    wire strobe       = in_valid & in_epoch;
    wire accept       = in_valid & (started | in_epoch);
    wire close        = strobe & started;
    wire full         = sample_count[12];
    wire [11:0] index = strobe ? 12'd0 : sample_count[11:0];
    wire store        = accept & (strobe | ~full);
    wire overflow     = accept & ~strobe & full;
    wire word_done    = store & (index[2:0] == 3'd7);
    wire flush        = close & (sample_count[2:0] != 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started         <= 1'b0;
            fill_buffer     <= 1'b0;
            sample_count    <= 13'd0;
            interval_start  <= 1'b0;
            read_buffer     <= 1'b0;
            epoch_samples   <= 13'd0;
            epoch_overflows <= 8'd0;
        end else begin
            interval_start <= close;
            if (strobe) begin
                started      <= 1'b1;
                fill_buffer  <= ~fill_buffer;
                sample_count <= 13'd1;
            end else if (store) begin
                sample_count <= sample_count + 13'd1;
            end
            if (close) begin
                read_buffer   <= fill_buffer;
                epoch_samples <= sample_count;
            end
            if (overflow & (epoch_overflows != 8'hff)) begin
                epoch_overflows <= epoch_overflows + 8'd1;
            end
        end
    end

    // WORD ASSEMBLY
    // Bytes 0 to 6 wait here; byte 7 goes straight into the write data.
    wire        byte_clock;
    reg  [55:0] word_low;

    ddmp_clock_gate u_byte_gate (
        .clk     (clk),
        .enable  (store),
        .scan_en (scan_en),
        .gclk    (byte_clock)
    );

    genvar b;
    generate
        for (b = 0; b < 7; b = b + 1) begin : g_byte
            localparam [2:0] POSITION = b;

            always @(posedge byte_clock) begin
                if (index[2:0] == POSITION) begin
                    word_low[8 * b +: 8] <= in_sample;
                end
            end
        end
    endgenerate

    // BUFFER WRITE
    // A flush writes the partial last word of the closing epoch; its top byte is stale and never read.
    wire       write_load = word_done | flush;
    wire       write_clock;
    reg [63:0] write_word;

    ddmp_clock_gate u_write_gate (
        .clk     (clk),
        .enable  (write_load),
        .scan_en (scan_en),
        .gclk    (write_clock)
    );

    always @(posedge write_clock) begin
        write_word    <= {in_sample, word_low};
        write_buffer  <= fill_buffer;
        write_address <= flush ? sample_count[11:3] : index[11:3];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= write_load;
        end
    end

    assign write_data = write_word;

endmodule
