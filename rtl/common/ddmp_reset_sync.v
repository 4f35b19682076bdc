// Reset synchronizer with asynchronous assertion and test-mode bypass.
module ddmp_reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan controls the reset straight from the pin in test mode. A kit mux keeps synthesis from building the bypass of gates that could glitch.
    sg13g2_mux2_1 u_bypass (
        .A0 (stage2),
        .A1 (rst_n_in),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
