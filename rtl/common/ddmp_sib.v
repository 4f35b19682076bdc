// Segment insertion bit of the control ring.
module ddmp_sib (
    input  ring_clock,
    input  ring_reset_n,
    input  ring_sel,
    input  ring_ce,
    input  ring_se,
    input  ring_ue,
    input  scan_in,
    input  segment_out,      // bit 0 of the segment behind this SIB
    output open,
    output scan_out
);

    reg shift_cell;
    reg update_cell;

    always @(posedge ring_clock or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            shift_cell <= 1'b0;
        end else if (ring_sel && ring_ce) begin
            shift_cell <= update_cell;
        end else if (ring_sel && ring_se) begin
            shift_cell <= update_cell ? segment_out : scan_in;
        end
    end

    always @(posedge ring_clock or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            update_cell <= 1'b0;
        end else if (ring_sel && ring_ue) begin
            update_cell <= shift_cell;
        end
    end

    assign open     = update_cell;
    assign scan_out = shift_cell;

endmodule
