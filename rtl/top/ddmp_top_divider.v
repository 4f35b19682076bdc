// Restoring divider for the normalized power difference 16384 (PA - PB) / (PA + PB).
module ddmp_top_divider (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         start,
    input  [39:0] power_a,
    input  [39:0] power_b,
    output        done,                 // pulse, quotient valid from this cycle
    output [15:0] quotient              // two's complement, truncated toward zero
);

    // CONTROL
    reg       running;
    reg [3:0] step;
    reg       done_register;

    wire last_step = running & (step == 4'd14);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running       <= 1'b0;
            step          <= 4'd0;
            done_register <= 1'b0;
        end else begin
            done_register <= last_step;

            if (start) begin
                running <= 1'b1;
                step    <= 4'd0;
            end else if (running) begin
                running <= ~last_step;
                step    <= step + 4'd1;
            end
        end
    end

    assign done = done_register;

    // OPERANDS
    wire [40:0] difference_ab = {1'b0, power_a} - {1'b0, power_b};
    wire [39:0] difference_ba = power_b - power_a;
    wire        negative_in   = difference_ab[40];
    wire [39:0] magnitude     = negative_in ? difference_ba : difference_ab[39:0];
    wire [40:0] total         = {1'b0, power_a} + {1'b0, power_b};

    // DATAPATH
    reg [41:0] remainder;
    reg [40:0] divisor;
    reg [14:0] bits;
    reg        negative;

    // The first step compares without a shift, because the dividend never exceeds the divisor.
    wire [41:0] shifted = (step == 4'd0) ? remainder : {remainder[40:0], 1'b0};
    wire [42:0] trial   = {1'b0, shifted} - {2'b0, divisor};
    wire        fits    = ~trial[42];

    wire datapath_clock;

    ddmp_clock_gate u_datapath_gate (
        .clk     (clk),
        .enable  (start | running),
        .scan_en (scan_en),
        .gclk    (datapath_clock)
    );

    always @(posedge datapath_clock) begin
        if (start) begin
            remainder <= {2'b00, magnitude};
            divisor   <= total;
            bits      <= 15'd0;
            negative  <= negative_in;
        end else begin
            remainder <= fits ? trial[41:0] : shifted;
            bits      <= {bits[13:0], fits};
        end
    end

    // RESULT
    wire [15:0] unsigned_quotient = {1'b0, bits};

    assign quotient = negative ? -unsigned_quotient : unsigned_quotient;

endmodule
