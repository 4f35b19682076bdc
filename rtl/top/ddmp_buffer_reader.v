// Buffer reader that replays the closed epoch at one sample per cycle.
module ddmp_buffer_reader (
    input             clk,
    input             rst_n,

    input             replay_valid,
    input             replay_start,
    input             replay_end,
    input      [11:0] replay_index,
    input             replay_buffer,

    output reg        fetch_valid,
    output reg        fetch_buffer,
    output reg [8:0]  fetch_address,
    input      [63:0] read_data0,
    input      [63:0] read_data1,

    output reg        out_valid,
    output reg        out_start,
    output reg        out_end,
    output     [7:0]  out_sample
);

    // FETCH STAGE
    // A word is fetched for its first sample; the wrapper holds it for the next seven.
    reg       fetch_sample;
    reg       fetch_first;
    reg       fetch_last;
    reg [2:0] fetch_byte;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid  <= 1'b0;
            fetch_sample <= 1'b0;
            fetch_first  <= 1'b0;
            fetch_last   <= 1'b0;
        end else begin
            fetch_valid  <= replay_valid & (replay_index[2:0] == 3'd0);
            fetch_sample <= replay_valid;
            fetch_first  <= replay_valid & replay_start;
            fetch_last   <= replay_valid & replay_end;
        end
    end

    always @(posedge clk) begin
        fetch_buffer  <= replay_buffer;
        fetch_address <= replay_index[11:3];
        fetch_byte    <= replay_index[2:0];
    end

    // READ LATENCY
    reg       wait_valid;
    reg       wait_start;
    reg       wait_end;
    reg       wait_buffer;
    reg [2:0] wait_byte;
    reg       data_valid;
    reg       data_start;
    reg       data_end;
    reg       data_buffer;
    reg [2:0] data_byte;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_valid <= 1'b0;
            wait_start <= 1'b0;
            wait_end   <= 1'b0;
            data_valid <= 1'b0;
            data_start <= 1'b0;
            data_end   <= 1'b0;
        end else begin
            wait_valid <= fetch_sample;
            wait_start <= fetch_first;
            wait_end   <= fetch_last;
            data_valid <= wait_valid;
            data_start <= wait_start;
            data_end   <= wait_end;
        end
    end

    always @(posedge clk) begin
        wait_buffer <= fetch_buffer;
        wait_byte   <= fetch_byte;
        data_buffer <= wait_buffer;
        data_byte   <= wait_byte;
    end

    // SAMPLE SELECT
    wire [63:0] word        = data_buffer ? read_data1 : read_data0;
    wire [7:0]  next_sample = word[8 * data_byte +: 8];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_start <= 1'b0;
            out_end   <= 1'b0;
        end else begin
            out_valid <= data_valid;
            out_start <= data_start;
            out_end   <= data_end;
        end
    end

    reg [7:0] sample;

    always @(posedge clk) begin
        if (data_valid) begin
            sample <= next_sample;
        end
    end

    assign out_sample = sample;

endmodule
