// Readout FIFO on the two-port SRAM with the east-edge output stage.
module ddmp_top_readout_fifo (
    input         clk,
    input         rst_n,
    input         scan_en,

    // WRITE SIDE
    input         write,
    input  [31:0] write_data,
    input         reserve,              // pulse: five words granted
    output        room,                 // space for a whole record

    // READOUT PORT
    output [31:0] rdo_data,
    output        rdo_valid,
    input         rdo_ready,

    // BIST
    input         bist_enable,
    input         bist_select,
    input         bist_write,
    input         bist_read,
    input  [7:0]  bist_address,
    input  [31:0] bist_data,
    output [31:0] bist_read_data
);

    // POINTERS
    reg  [8:0] write_pointer;
    reg  [8:0] read_pointer;
    reg  [8:0] fill;                    // words granted and not yet read
    wire       read;

    // The read side compares with the registered write pointer, so it never reads the
    // address that is written in the same cycle.
    wire not_empty = read_pointer != write_pointer;

    wire [8:0] fill_added = reserve ? fill + 9'd5 : fill;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 9'd0;
            read_pointer  <= 9'd0;
            fill          <= 9'd0;
        end else begin
            if (write) begin
                write_pointer <= write_pointer + 9'd1;
            end
            if (read) begin
                read_pointer <= read_pointer + 9'd1;
            end
            fill <= fill_added - {8'd0, read};
        end
    end

    assign room = fill <= 9'd251;

    // SRAM
    wire [31:0] read_data;

    ddmp_sram_2p_256x32 u_sram (
        .clk           (clk),
        .scan_en       (scan_en),
        .write         (write),
        .write_address (write_pointer[7:0]),
        .write_data    (write_data),
        .read          (read),
        .read_address  (read_pointer[7:0]),
        .read_data     (read_data),
        .bist_enable   (bist_enable),
        .bist_select   (bist_select),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_address  (bist_address),
        .bist_data     (bist_data)
    );

    assign bist_read_data = read_data;

    // OUTPUT BUFFER
    // The words read ahead wait in the SRAM read register and in a two-entry buffer. The
    // buffer's bookkeeping runs one cycle behind on the registered ready (moved), so within a
    // cycle rdo_ready only selects the next output word.
    reg        read_delayed;            // read issued last cycle, read register loads at this edge
    reg        held;                    // the read register holds an unsent word outside the buffer
    reg [1:0]  count;
    reg        head;
    reg        moved;                   // the head word went to the output at the last edge
    reg        moved_stay;              // it came from the read register, which kept it
    reg [31:0] entry0;
    reg [31:0] entry1;
    reg [31:0] output_data;
    reg        output_valid;

    wire       advance    = moved & ~moved_stay;
    wire [1:0] count_now  = count - {1'b0, advance};
    wire       head_now   = head ^ advance;
    wire       held_now   = held & ~moved_stay;
    wire       from_ring  = count_now != 2'd0;
    wire       head_valid = from_ring | held_now;
    wire [31:0] head_word = from_ring ? (head_now ? entry1 : entry0) : read_data;
    wire       copy       = read_delayed & held_now;
    wire       tail       = head_now ^ count_now[0];

    // Reads stop while the buffer, the read register and the read in flight hold three words.
    wire [2:0] committed = {1'b0, count_now} + {2'd0, held_now} + {2'd0, read_delayed};

    assign read = not_empty & (committed <= 3'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delayed <= 1'b0;
            held         <= 1'b0;
            count        <= 2'd0;
            head         <= 1'b0;
        end else begin
            read_delayed <= read;
            held         <= read_delayed | held_now;
            count        <= count_now + {1'b0, copy};
            head         <= head_now;
        end
    end

    // The read register is about to be overwritten, so its word joins the buffer.
    wire entry_clock;

    ddmp_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (copy),
        .scan_en (scan_en),
        .gclk    (entry_clock)
    );

    always @(posedge entry_clock) begin
        if (tail) begin
            entry1 <= read_data;
        end else begin
            entry0 <= read_data;
        end
    end

    // OUTPUT REGISTERS
    wire load = rdo_ready | ~output_valid;
    wire move = load & head_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_data  <= 32'd0;
            output_valid <= 1'b0;
            moved        <= 1'b0;
            moved_stay   <= 1'b0;
        end else begin
            if (move) begin
                output_data <= head_word;
            end
            if (load) begin
                output_valid <= head_valid;
            end
            moved      <= move;
            moved_stay <= move & ~from_ring & ~read_delayed;
        end
    end

    assign rdo_data  = output_data;
    assign rdo_valid = output_valid;

endmodule
