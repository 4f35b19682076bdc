// Short kit delay cell that lengthens a stagger step.
module ddmp_delay_trim (
    input  clk_in,
    output clk_out
);

    sg13g2_dlygate4sd1_1 u_delay (
        .A (clk_in),
        .X (clk_out)
    );

endmodule
