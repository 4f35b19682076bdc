// Partition ring clock selection and reset synchronizers.
module ddmp_part_clocks (
    input  clk,
    input  rst_n,
    input  ring_clk,
    input  ring_rst_n,
    input  test_mode,
    output ring_clock,
    output core_rst_n,
    output ring_reset_n
);

    // RING CLOCK
    // The ring runs on clk in test mode so that its flip-flops are scanned with the rest.
    ddmp_clock_mux u_ring_clock_mux (
        .clk0    (ring_clk),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (ring_clock)
    );

    // RESETS
    ddmp_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    ddmp_reset_sync u_ring_reset (
        .clk       (ring_clock),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_reset_n)
    );

endmodule
