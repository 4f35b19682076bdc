// Latch-based clock gate on the kit cell, forced open by scan_en.
module ddmp_clock_gate (
    input  clk,
    input  enable,
    input  scan_en,
    output gclk
);

    sg13g2_slgcp_1 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_en),
        .GCLK (gclk)
    );

endmodule
