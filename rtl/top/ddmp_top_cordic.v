// Vectoring CORDIC giving the angle of the peak's cross product, one iteration per cycle.
module ddmp_top_cordic (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         start,
    input  [39:0] x_in,
    input  [39:0] y_in,
    output        done,                 // pulse, angle valid from this cycle
    output [15:0] angle                 // units of 2 pi / 65536
);

    // CONTROL
    reg       running;
    reg [3:0] step;
    reg       done_register;

    wire last_step = running & (step == 4'd15);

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

    // ANGLE TABLE
    reg [15:0] step_angle;

    always @(*) begin
        case (step)
            4'd0: step_angle = 16'd8192;
            4'd1: step_angle = 16'd4836;
            4'd2: step_angle = 16'd2555;
            4'd3: step_angle = 16'd1297;
            4'd4: step_angle = 16'd651;
            4'd5: step_angle = 16'd326;
            4'd6: step_angle = 16'd163;
            4'd7: step_angle = 16'd81;
            4'd8: step_angle = 16'd41;
            4'd9: step_angle = 16'd20;
            4'd10: step_angle = 16'd10;
            4'd11: step_angle = 16'd5;
            4'd12: step_angle = 16'd3;
            4'd13: step_angle = 16'd1;
            4'd14: step_angle = 16'd1;
            default: step_angle = 16'd0;
        endcase
    end

    // DATAPATH
    reg signed [39:0] x;
    reg signed [39:0] y;
    reg        [15:0] z;

    wire signed [39:0] x_shifted = x >>> step;
    wire signed [39:0] y_shifted = y >>> step;
    wire               rotate_down = ~y[39];

    wire datapath_clock;

    ddmp_clock_gate u_datapath_gate (
        .clk     (clk),
        .enable  (start | running),
        .scan_en (scan_en),
        .gclk    (datapath_clock)
    );

    // A vector in the left half-plane is turned by half a circle first.
    always @(posedge datapath_clock) begin
        if (start) begin
            if (x_in[39]) begin
                x <= -$signed(x_in);
                y <= -$signed(y_in);
                z <= 16'd32768;
            end else begin
                x <= $signed(x_in);
                y <= $signed(y_in);
                z <= 16'd0;
            end
        end else if (rotate_down) begin
            x <= x + y_shifted;
            y <= y - x_shifted;
            z <= z + step_angle;
        end else begin
            x <= x - y_shifted;
            y <= y + x_shifted;
            z <= z - step_angle;
        end
    end

    assign angle = z;

endmodule
