// One stagger delay step of four kit delay cells.
module ddmp_delay_step (
    input  clk_in,
    output clk_out
);

    wire [2:0] tap;

    // A cell rises in about 0.59 ns at slow and 0.26 ns at fast, giving 2.4 ns and 1.0 ns a step.
    sg13g2_dlygate4sd3_1 u_delay0 (
        .A (clk_in),
        .X (tap[0])
    );

    sg13g2_dlygate4sd3_1 u_delay1 (
        .A (tap[0]),
        .X (tap[1])
    );

    sg13g2_dlygate4sd3_1 u_delay2 (
        .A (tap[1]),
        .X (tap[2])
    );

    sg13g2_dlygate4sd3_1 u_delay3 (
        .A (tap[2]),
        .X (clk_out)
    );

endmodule
