// Stagger group clocks, ring clock selection and reset synchronizers of the top.
module ddmp_top_clocks (
    input        clk,
    input        rst_n,
    input        ring_clk,
    input        ring_rst_n,
    input        test_mode,
    input        scan_stagger,
    output [3:0] group_clk,
    output       ring_clock,
    output       ring_clock_tail,
    output       core_rst_n,
    output       ring_reset_n
);

    // STAGGER DELAY CHAIN
    // The first two steps carry a short trim cell each. Without it groups 0 to 2
    // came 0.96 and 0.99 ns apart at fast on the routed top; the third step stays
    // short so that group 3 still clocks within 8.5 ns of the lockup latches at slow.
    wire [3:1] delayed;
    wire [2:1] stepped;

    ddmp_delay_step u_step1 (
        .clk_in  (clk),
        .clk_out (stepped[1])
    );

    ddmp_delay_trim u_trim1 (
        .clk_in  (stepped[1]),
        .clk_out (delayed[1])
    );

    ddmp_delay_step u_step2 (
        .clk_in  (delayed[1]),
        .clk_out (stepped[2])
    );

    ddmp_delay_trim u_trim2 (
        .clk_in  (stepped[2]),
        .clk_out (delayed[2])
    );

    ddmp_delay_step u_step3 (
        .clk_in  (delayed[2]),
        .clk_out (delayed[3])
    );

    // GROUP CLOCKS
    assign group_clk[0] = clk;

    ddmp_clock_mux u_group1_mux (
        .clk0    (clk),
        .clk1    (delayed[1]),
        .select  (scan_stagger),
        .clk_out (group_clk[1])
    );

    ddmp_clock_mux u_group2_mux (
        .clk0    (clk),
        .clk1    (delayed[2]),
        .select  (scan_stagger),
        .clk_out (group_clk[2])
    );

    ddmp_clock_mux u_group3_mux (
        .clk0    (clk),
        .clk1    (delayed[3]),
        .select  (scan_stagger),
        .clk_out (group_clk[3])
    );

    // RING CLOCKS
    // In test mode the configuration segment takes the clock of group 1 and
    // the rest of the top's ring that of group 3. On one group the ring's
    // 1,800 flip-flops would make that group's top chain too long.
    ddmp_clock_mux u_ring_clock_mux (
        .clk0    (ring_clk),
        .clk1    (group_clk[1]),
        .select  (test_mode),
        .clk_out (ring_clock)
    );

    ddmp_clock_mux u_ring_tail_clock_mux (
        .clk0    (ring_clk),
        .clk1    (group_clk[3]),
        .select  (test_mode),
        .clk_out (ring_clock_tail)
    );

    // RESETS
    ddmp_reset_sync u_core_reset (
        .clk       (group_clk[2]),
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
