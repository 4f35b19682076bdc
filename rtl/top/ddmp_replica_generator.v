// Replica generator for one pass: C/A Gold code or E1 memory code with BOC(1,1).
module ddmp_replica_generator (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             seek,
    input      [13:0] seek_phase,        // first quarter chip to send
    input             seek_e1,
    input      [3:0]  seek_tap_a,
    input      [3:0]  seek_tap_b,
    input      [1:0]  seek_code,

    input             advance,
    output reg        code_bit,
    output            ready,

    output            fetch_request,
    output     [7:0]  fetch_address,
    input             fetch_grant,
    input             fetch_return,
    input      [63:0] fetch_data
);

    // C/A JUMP MATRICES
    // Bit i of a jumped state is the parity of the state masked by bits [10i+9:10i].
    localparam [99:0] G1_JUMP8  = 100'h0080181102206444889193126;
    localparam [99:0] G1_JUMP64 = 100'h3f07e0fe1bc2780700e01c038;
    localparam [99:0] G2_JUMP8  = 100'h00801e99d3d3e01a9953c3e21;
    localparam [99:0] G2_JUMP64 = 100'h638c7f164448891fb9f7d7608;

    localparam [13:0] CA_LAST = 14'd4091;
    localparam [13:0] E1_LAST = 14'd16367;

    function [9:0] jump;
        input [9:0]  state;
        input [99:0] matrix;
        integer i;
        begin
            for (i = 0; i < 10; i = i + 1) begin
                jump[i] = ^(state & matrix[10 * i +: 10]);
            end
        end
    endfunction

    function tap;
        input [9:0] state;
        input [3:0] select;
        begin
            case (select)
                4'd1:    tap = state[0];
                4'd2:    tap = state[1];
                4'd3:    tap = state[2];
                4'd4:    tap = state[3];
                4'd5:    tap = state[4];
                4'd6:    tap = state[5];
                4'd7:    tap = state[6];
                4'd8:    tap = state[7];
                4'd9:    tap = state[8];
                4'd10:   tap = state[9];
                default: tap = 1'b0;
            endcase
        end
    endfunction

    // CODE SELECTION
    reg        e1;
    reg  [3:0] tap_a;
    reg  [3:0] tap_b;
    reg  [1:0] code;

    always @(posedge clk) begin
        if (seek) begin
            e1    <= seek_e1;
            tap_a <= seek_tap_a;
            tap_b <= seek_tap_b;
            code  <= seek_code;
        end
    end

    // PHASE
    reg  [13:0] phase;
    wire        chip_end  = advance & (phase[1:0] == 2'd3);
    wire        phase_end = phase == (e1 ? E1_LAST : CA_LAST);
    wire        word_end  = chip_end & e1 & ((phase[7:2] == 6'd63) | phase_end);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 14'd0;
        end else if (seek) begin
            phase <= seek_phase;
        end else if (advance) begin
            phase <= phase_end ? 14'd0 : phase + 14'd1;
        end
    end

    // C/A SHIFT REGISTERS
    // Stage k of the code generator is bit k-1. A seek restarts from all ones and
    // jumps 64, 8 and 1 chips per cycle, at most 29 cycles for chip 1,022.
    reg [9:0] g1;
    reg [9:0] g2;
    reg [3:0] jumps64;
    reg [2:0] jumps8;
    reg [2:0] jumps1;

    wire [9:0]  seek_chip = seek_phase[11:2];      // below 1,023 for C/A
    wire        ca_seek   = seek & ~seek_e1;
    wire        ca_step   = chip_end & ~e1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            g1      <= 10'h3ff;
            g2      <= 10'h3ff;
            jumps64 <= 4'd0;
            jumps8  <= 3'd0;
            jumps1  <= 3'd0;
        end else if (seek) begin
            g1      <= 10'h3ff;
            g2      <= 10'h3ff;
            jumps64 <= ca_seek ? seek_chip[9:6] : 4'd0;
            jumps8  <= ca_seek ? seek_chip[5:3] : 3'd0;
            jumps1  <= ca_seek ? seek_chip[2:0] : 3'd0;
        end else if (jumps64 != 4'd0) begin
            g1      <= jump(g1, G1_JUMP64);
            g2      <= jump(g2, G2_JUMP64);
            jumps64 <= jumps64 - 4'd1;
        end else if (jumps8 != 3'd0) begin
            g1      <= jump(g1, G1_JUMP8);
            g2      <= jump(g2, G2_JUMP8);
            jumps8  <= jumps8 - 3'd1;
        end else if ((jumps1 != 3'd0) | ca_step) begin
            g1      <= {g1[8:0], g1[2] ^ g1[9]};
            g2      <= {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
            jumps1  <= (jumps1 != 3'd0) ? jumps1 - 3'd1 : 3'd0;
        end
    end

    // E1 WORD FETCH
    // A seek loads the word of its first chip and the one after it; while
    // running, each word change prefetches the word after the new one.
    reg        fetch_pending;
    reg        outstanding;
    reg        drop;                     // the word in flight belongs to an earlier seek
    reg [1:0]  load_stage;               // words still to load for a seek
    reg [5:0]  fetch_word;

    wire granted  = fetch_request & fetch_grant;
    wire returned = fetch_return & ~drop & ~seek;
    wire first    = returned & (load_stage == 2'd2);
    wire refill   = returned & (load_stage != 2'd2);

    assign fetch_request = fetch_pending & ~outstanding;
    assign fetch_address = {code, fetch_word};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_pending <= 1'b0;
            outstanding   <= 1'b0;
            drop          <= 1'b0;
            load_stage    <= 2'd0;
            fetch_word    <= 6'd0;
        end else begin
            outstanding <= (outstanding & ~fetch_return) | granted;
            if (seek) begin
                drop          <= (outstanding & ~fetch_return) | granted;
                fetch_pending <= seek_e1;
                load_stage    <= seek_e1 ? 2'd2 : 2'd0;
                fetch_word    <= seek_phase[13:8];
            end else begin
                if (fetch_return) begin
                    drop <= 1'b0;
                end
                if (first) begin
                    fetch_pending <= 1'b1;
                    load_stage    <= 2'd1;
                    fetch_word    <= fetch_word + 6'd1;
                end else if (word_end) begin
                    fetch_pending <= 1'b1;
                    fetch_word    <= phase[13:8] + 6'd2;
                end else if (granted) begin
                    fetch_pending <= 1'b0;
                end
                if (refill) begin
                    load_stage <= 2'd0;
                end
            end
        end
    end

    wire        current_clock;
    wire        next_clock;
    reg  [63:0] current_word;
    reg  [63:0] next_word;

    ddmp_clock_gate u_current_gate (
        .clk     (clk),
        .enable  (first | word_end),
        .scan_en (scan_en),
        .gclk    (current_clock)
    );

    ddmp_clock_gate u_next_gate (
        .clk     (clk),
        .enable  (refill),
        .scan_en (scan_en),
        .gclk    (next_clock)
    );

    always @(posedge current_clock) begin
        current_word <= first ? fetch_data : next_word;
    end

    always @(posedge next_clock) begin
        next_word <= fetch_data;
    end

    // OUTPUT BIT
    wire ca_bit = g1[9] ^ tap(g2, tap_a) ^ tap(g2, tap_b);
    wire e1_bit = current_word[phase[7:2]] ^ phase[1];

    always @(posedge clk) begin
        if (advance) begin
            code_bit <= e1 ? e1_bit : ca_bit;
        end
    end

    assign ready = (jumps64 == 4'd0) & (jumps8 == 3'd0) & (jumps1 == 3'd0) & (load_stage == 2'd0);

endmodule
