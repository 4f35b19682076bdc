// March C- BIST engine driving identical SRAMs in parallel through their BIST ports.
module ddmp_bist_engine #(
    parameter COUNT         = 4,
    parameter ADDRESS_WIDTH = 9,
    parameter DATA_WIDTH    = 64
) (
    input                           clk,
    input                           rst_n,
    input                           scan_en,
    input                           start,
    output                          done,
    output [COUNT-1:0]              fail,
    output [ADDRESS_WIDTH-1:0]      fail_address,
    output [1:0]                    fail_sram,
    output                          bist_enable,
    output                          bist_select,
    output                          bist_write,
    output                          bist_read,
    output [ADDRESS_WIDTH-1:0]      bist_address,
    output [DATA_WIDTH-1:0]         bist_data,
    input  [COUNT*DATA_WIDTH-1:0]   read_data
);

    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] SETTLE   = 3'd1;
    localparam [2:0] RUN      = 3'd2;
    localparam [2:0] DRAIN    = 3'd3;
    localparam [2:0] FINISHED = 3'd4;
    localparam [2:0] LEAVE    = 3'd5;

    localparam [ADDRESS_WIDTH-1:0] FIRST_ADDRESS = {ADDRESS_WIDTH{1'b0}};
    localparam [ADDRESS_WIDTH-1:0] LAST_ADDRESS  = {ADDRESS_WIDTH{1'b1}};

    // SEQUENCER
    reg [2:0]               state;
    reg                     enable_register;
    reg [2:0]               element;          // March element 0 to 5
    reg [ADDRESS_WIDTH-1:0] address;
    reg                     second;           // write of a read-write pair
    reg [1:0]               drain_count;
    reg                     done_register;

    // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
    wire element_down   = (element == 3'd3) | (element == 3'd4);
    wire element_single = (element == 3'd0) | (element == 3'd5);
    wire read_value     = (element == 3'd2) | (element == 3'd4);
    wire write_value    = (element == 3'd1) | (element == 3'd3);
    wire next_down      = (element == 3'd2) | (element == 3'd3);

    wire operation_read  = element_single ? (element == 3'd5) : ~second;
    wire operation_data  = operation_read ? read_value : write_value;
    wire address_done    = element_single | second;
    wire element_done    = element_down ? (address == FIRST_ADDRESS) : (address == LAST_ADDRESS);
    wire stopping        = ~start & (state != IDLE) & (state != LEAVE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            enable_register <= 1'b0;
            element         <= 3'd0;
            address         <= FIRST_ADDRESS;
            second          <= 1'b0;
            drain_count     <= 2'd0;
            done_register   <= 1'b0;
        end else if (stopping) begin
            state         <= LEAVE;
            done_register <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    element     <= 3'd0;
                    address     <= FIRST_ADDRESS;
                    second      <= 1'b0;
                    drain_count <= 2'd0;
                    if (start) begin
                        enable_register <= 1'b1;
                        state           <= SETTLE;
                    end
                end
                SETTLE: begin
                    state <= RUN;
                end
                RUN: begin
                    if (!address_done) begin
                        second <= 1'b1;
                    end else begin
                        second <= 1'b0;
                        if (element_done) begin
                            element <= element + 3'd1;
                            address <= next_down ? LAST_ADDRESS : FIRST_ADDRESS;
                            if (element == 3'd5) begin
                                state <= DRAIN;
                            end
                        end else if (element_down) begin
                            address <= address - 1'b1;
                        end else begin
                            address <= address + 1'b1;
                        end
                    end
                end
                DRAIN: begin
                    drain_count <= drain_count + 2'd1;
                    if (drain_count == 2'd3) begin
                        state         <= FINISHED;
                        done_register <= 1'b1;
                    end
                end
                LEAVE: begin
                    enable_register <= 1'b0;
                    state           <= IDLE;
                end
                default: begin
                    // FINISHED holds until start falls
                end
            endcase
        end
    end

    // OPERATION REGISTERS
    wire issue = (state == RUN) & start;

    reg                     select_register;
    reg                     write_register;
    reg                     read_register;
    reg [ADDRESS_WIDTH-1:0] address_register;
    reg                     data_register;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_register <= 1'b0;
            write_register  <= 1'b0;
            read_register   <= 1'b0;
        end else begin
            select_register <= issue;
            write_register  <= issue & ~operation_read;
            read_register   <= issue & operation_read;
        end
    end

    always @(posedge clk) begin
        address_register <= address;
        data_register    <= operation_data;
    end

    assign bist_enable  = enable_register;
    assign bist_select  = select_register;
    assign bist_write   = write_register;
    assign bist_read    = read_register;
    assign bist_address = address_register;
    assign bist_data    = {DATA_WIDTH{data_register}};

    // COMPARE PIPELINE
    // The wrapper returns read data two cycles after the operation registers.
    reg                     read_delay1;
    reg                     read_delay2;
    reg                     expect_delay1;
    reg                     expect_delay2;
    reg [ADDRESS_WIDTH-1:0] address_delay1;
    reg [ADDRESS_WIDTH-1:0] address_delay2;
    reg [ADDRESS_WIDTH-1:0] address_delay3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay1 <= 1'b0;
            read_delay2 <= 1'b0;
        end else begin
            read_delay1 <= read_register;
            read_delay2 <= read_delay1;
        end
    end

    always @(posedge clk) begin
        expect_delay1  <= data_register;
        expect_delay2  <= expect_delay1;
        address_delay1 <= address_register;
        address_delay2 <= address_delay1;
        address_delay3 <= address_delay2;
    end

    reg [COUNT-1:0] mismatch;
    integer         sram;

    always @(*) begin
        for (sram = 0; sram < COUNT; sram = sram + 1) begin
            mismatch[sram] = read_delay2 & (|(read_data[sram*DATA_WIDTH +: DATA_WIDTH] ^ {DATA_WIDTH{expect_delay2}}));
        end
    end

    // RESULTS
    wire checking = (state == RUN) | (state == DRAIN);
    wire holding  = (state == FINISHED);

    reg [COUNT-1:0] mismatch_register;
    reg [COUNT-1:0] fail_register;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch_register <= {COUNT{1'b0}};
            fail_register     <= {COUNT{1'b0}};
        end else if (checking) begin
            mismatch_register <= mismatch;
            fail_register     <= fail_register | mismatch_register;
        end else if (!holding) begin
            mismatch_register <= {COUNT{1'b0}};
            fail_register     <= {COUNT{1'b0}};
        end
    end

    // First failure, lowest SRAM index wins
    reg [1:0] first_sram;
    integer   index;

    always @(*) begin
        first_sram = 2'd0;
        for (index = COUNT - 1; index >= 0; index = index - 1) begin
            if (mismatch_register[index]) begin
                first_sram = index[1:0];
            end
        end
    end

    wire first_failure = checking & (|mismatch_register) & ~(|fail_register);
    wire clear_results = ~checking & ~holding & (|fail_register);

    // The first-failure bank is too small for a clock gate, so scan_en has no use here
    wire unused_scan_en = scan_en;

    reg [ADDRESS_WIDTH-1:0] first_address_register;
    reg [1:0]               first_sram_register;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_address_register <= FIRST_ADDRESS;
            first_sram_register    <= 2'd0;
        end else if (first_failure) begin
            first_address_register <= address_delay3;
            first_sram_register    <= first_sram;
        end else if (clear_results) begin
            first_address_register <= FIRST_ADDRESS;
            first_sram_register    <= 2'd0;
        end
    end

    assign done         = done_register;
    assign fail         = fail_register;
    assign fail_address = first_address_register;
    assign fail_sram    = first_sram_register;

endmodule
