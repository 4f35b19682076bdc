// Top-level part of the control ring with the configuration, E1, status and BIST segments.
module ddmp_ring (
    input          ring_clock,
    input          ring_clock_tail,       // E1, status and BIST segments
    input          ring_reset_n,
    input          ring_sel,
    input          ring_ce,
    input          ring_se,
    input          ring_ue,
    input          ring_si,
    output         parts_si,
    input          clk,                   // core end of the configuration transfer
    input          e1_clk,                // core end of the E1 transfer
    input          status_clk,            // core end of the status snapshot
    input          core_rst_n,
    input          core_reset_pin_n,      // rst_n before its synchronizer
    input          scan_en,
    output [413:0] config_data,
    output         config_take,
    output         config_reload,
    input          config_wait_set,
    output         config_wait,
    output [7:0]   e1_address,
    output [63:0]  e1_data,
    output         e1_request,
    input          e1_done,
    input  [143:0] status,
    input  [24:0]  bist_status,
    output         bist_run
);

    // Reset values of the configuration segment: period_length 1, initial_gain 16384
    localparam [413:0] CONFIG_RESET = {1'b0, 16'd0, 16'd16384, 1'b0, 1'b0, 4'd0, 4'd0, 32'd0, 5'd0, 10'd1, 324'd0};

    // RING-IN-RESET FLAG
    reg  ring_active;
    wire ring_ready;

    always @(posedge ring_clock or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            ring_active <= 1'b0;
        end else begin
            ring_active <= 1'b1;
        end
    end

    ddmp_sync2 u_ready_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (ring_active),
        .q     (ring_ready)
    );

    // Gates in front of registers with an asynchronous reset stay open during reset.
    // An event simulation that starts with the reset already low sees no reset edge,
    // so these registers would otherwise keep their start values.
    wire ring_resetting = ~ring_reset_n;

    // SIB CHAIN
    reg  [413:0] config_shift;
    reg  [71:0]  e1_shift;
    reg  [143:0] status_shift;
    reg  [25:0]  bist_shift;

    wire config_open;
    wire e1_open;
    wire status_open;
    wire bist_open;
    wire config_so;
    wire e1_so;
    wire status_so;

    ddmp_sib u_sib_config (
        .ring_clock   (ring_clock),
        .ring_reset_n (ring_reset_n),
        .ring_sel     (ring_sel),
        .ring_ce      (ring_ce),
        .ring_se      (ring_se),
        .ring_ue      (ring_ue),
        .scan_in      (ring_si),
        .segment_out  (config_shift[0]),
        .open         (config_open),
        .scan_out     (config_so)
    );

    ddmp_sib u_sib_e1 (
        .ring_clock   (ring_clock_tail),
        .ring_reset_n (ring_reset_n),
        .ring_sel     (ring_sel),
        .ring_ce      (ring_ce),
        .ring_se      (ring_se),
        .ring_ue      (ring_ue),
        .scan_in      (config_so),
        .segment_out  (e1_shift[0]),
        .open         (e1_open),
        .scan_out     (e1_so)
    );

    ddmp_sib u_sib_status (
        .ring_clock   (ring_clock_tail),
        .ring_reset_n (ring_reset_n),
        .ring_sel     (ring_sel),
        .ring_ce      (ring_ce),
        .ring_se      (ring_se),
        .ring_ue      (ring_ue),
        .scan_in      (e1_so),
        .segment_out  (status_shift[0]),
        .open         (status_open),
        .scan_out     (status_so)
    );

    ddmp_sib u_sib_bist (
        .ring_clock   (ring_clock_tail),
        .ring_reset_n (ring_reset_n),
        .ring_sel     (ring_sel),
        .ring_ce      (ring_ce),
        .ring_se      (ring_se),
        .ring_ue      (ring_ue),
        .scan_in      (status_so),
        .segment_out  (bist_shift[0]),
        .open         (bist_open),
        .scan_out     (parts_si)
    );

    // CONFIGURATION SEGMENT
    wire config_capture = ring_sel & ring_ce & config_open;
    wire config_step    = ring_sel & ring_se & config_open;
    wire config_update  = ring_sel & ring_ue & config_open;

    wire config_shift_clock;
    wire config_update_clock;

    ddmp_clock_gate u_config_shift_gate (
        .clk     (ring_clock),
        .enable  (config_capture | config_step | ring_resetting),
        .scan_en (scan_en),
        .gclk    (config_shift_clock)
    );

    ddmp_clock_gate u_config_update_gate (
        .clk     (ring_clock),
        .enable  (config_update | ring_resetting),
        .scan_en (scan_en),
        .gclk    (config_update_clock)
    );

    reg [413:0] config_register;

    always @(posedge config_shift_clock or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            config_shift <= CONFIG_RESET;
        end else if (config_capture) begin
            config_shift <= config_register;
        end else begin
            config_shift <= {ring_si, config_shift[413:1]};
        end
    end

    always @(posedge config_update_clock or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            config_register <= CONFIG_RESET;
        end else begin
            config_register <= config_shift;
        end
    end

    // CONFIGURATION TRANSFER
    // The core asks for a reload through its wait flag. A transfer loaded while the ring sees that flag is tagged as the reload.
    reg  config_take_register;
    reg  config_wait_register;
    wire wait_seen;

    ddmp_sync2 u_wait_sync (
        .clk   (ring_clock),
        .rst_n (ring_reset_n),
        .d     (config_wait_register),
        .q     (wait_seen)
    );

    reg  config_pending;
    wire config_load;
    wire config_request;
    wire config_acknowledge;
    wire unused_config_done;

    ddmp_handshake_tx u_config_tx (
        .clk         (ring_clock),
        .rst_n       (ring_reset_n),
        .start       (config_pending | wait_seen),
        .acknowledge (config_acknowledge),
        .load        (config_load),
        .request     (config_request),
        .done        (unused_config_done)
    );

    always @(posedge ring_clock or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            config_pending <= 1'b0;
        end else if (config_update) begin
            config_pending <= 1'b1;
        end else if (config_load) begin
            config_pending <= 1'b0;
        end
    end

    wire config_holding_clock;

    ddmp_clock_gate u_config_holding_gate (
        .clk     (ring_clock),
        .enable  (config_load),
        .scan_en (scan_en),
        .gclk    (config_holding_clock)
    );

    reg [414:0] config_holding;        // reload tag and configuration

    always @(posedge config_holding_clock) begin
        config_holding <= {wait_seen, config_register};
    end

    // Core end
    wire config_arrive;

    ddmp_handshake_rx u_config_rx (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .request     (config_request),
        .ready       (ring_ready),
        .accept      (1'b1),
        .take        (config_arrive),
        .acknowledge (config_acknowledge)
    );

    wire config_core_clock;

    ddmp_clock_gate u_config_core_gate (
        .clk     (clk),
        .enable  (config_arrive),
        .scan_en (scan_en),
        .gclk    (config_core_clock)
    );

    reg [414:0] config_core;

    always @(posedge config_core_clock) begin
        config_core <= config_holding;
    end

    wire reload_arrived = config_take_register & config_core[414] & config_wait_register;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            config_take_register <= 1'b0;
            config_wait_register <= 1'b1;
        end else begin
            config_take_register <= config_arrive;
            if (config_wait_set) begin
                config_wait_register <= 1'b1;
            end else if (reload_arrived) begin
                config_wait_register <= 1'b0;
            end
        end
    end

    assign config_data   = config_core[413:0];
    assign config_take   = config_take_register;
    assign config_reload = reload_arrived;
    assign config_wait   = config_wait_register;

    // E1 SEGMENT
    wire e1_capture = ring_sel & ring_ce & e1_open;
    wire e1_step    = ring_sel & ring_se & e1_open;
    wire e1_update  = ring_sel & ring_ue & e1_open;

    wire e1_shift_clock;
    wire e1_update_clock;

    ddmp_clock_gate u_e1_shift_gate (
        .clk     (ring_clock_tail),
        .enable  (e1_capture | e1_step | ring_resetting),
        .scan_en (scan_en),
        .gclk    (e1_shift_clock)
    );

    ddmp_clock_gate u_e1_update_gate (
        .clk     (ring_clock_tail),
        .enable  (e1_update | ring_resetting),
        .scan_en (scan_en),
        .gclk    (e1_update_clock)
    );

    reg [71:0] e1_register;

    always @(posedge e1_shift_clock or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            e1_shift <= 72'd0;
        end else if (e1_capture) begin
            e1_shift <= e1_register;
        end else begin
            e1_shift <= {config_so, e1_shift[71:1]};
        end
    end

    always @(posedge e1_update_clock or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            e1_register <= 72'd0;
        end else begin
            e1_register <= e1_shift;
        end
    end

    // E1 TRANSFER
    reg  e1_pending;
    wire e1_load;
    wire e1_ring_request;
    wire e1_acknowledge;
    wire unused_e1_done;

    ddmp_handshake_tx u_e1_tx (
        .clk         (ring_clock_tail),
        .rst_n       (ring_reset_n),
        .start       (e1_pending),
        .acknowledge (e1_acknowledge),
        .load        (e1_load),
        .request     (e1_ring_request),
        .done        (unused_e1_done)
    );

    always @(posedge ring_clock_tail or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            e1_pending <= 1'b0;
        end else if (e1_update) begin
            e1_pending <= 1'b1;
        end else if (e1_load) begin
            e1_pending <= 1'b0;
        end
    end

    wire e1_holding_clock;

    ddmp_clock_gate u_e1_holding_gate (
        .clk     (ring_clock_tail),
        .enable  (e1_load),
        .scan_en (scan_en),
        .gclk    (e1_holding_clock)
    );

    reg [71:0] e1_holding;

    always @(posedge e1_holding_clock) begin
        e1_holding <= e1_register;
    end

    // Core end, one word held until the code store has written it
    reg  e1_request_register;
    reg  e1_written_register;
    wire e1_arrive;
    wire e1_taken;

    ddmp_handshake_rx u_e1_rx (
        .clk         (e1_clk),
        .rst_n       (core_rst_n),
        .request     (e1_ring_request),
        .ready       (ring_ready),
        .accept      (~e1_request_register),
        .take        (e1_arrive),
        .acknowledge (e1_taken)
    );

    // The ring sees the acknowledge only once the store has written the word. A core reset
    // between the take and the write then leaves the request up, and the word is taken again.
    always @(posedge e1_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            e1_written_register <= 1'b0;
        end else begin
            e1_written_register <= e1_taken & (e1_written_register | ~e1_request_register);
        end
    end

    assign e1_acknowledge = e1_written_register;

    wire e1_core_clock;

    ddmp_clock_gate u_e1_core_gate (
        .clk     (e1_clk),
        .enable  (e1_arrive),
        .scan_en (scan_en),
        .gclk    (e1_core_clock)
    );

    reg [71:0] e1_core;

    always @(posedge e1_core_clock) begin
        e1_core <= e1_holding;
    end

    always @(posedge e1_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            e1_request_register <= 1'b0;
        end else if (e1_arrive) begin
            e1_request_register <= 1'b1;
        end else if (e1_done) begin
            e1_request_register <= 1'b0;
        end
    end

    assign e1_address = e1_core[7:0];
    assign e1_data    = e1_core[71:8];
    assign e1_request = e1_request_register;

    // STATUS SNAPSHOT
    // Status bits 143:136 read as 0 and bit 131 is replaced by the wait flag kept here. Those inputs are not copied.
    wire [8:0]   unused_status = {status[143:136], status[131]};
    wire [160:0] snapshot;

    ddmp_status_snapshot #(
        .WIDTH (161)
    ) u_snapshot (
        .ring_clock       (ring_clock_tail),
        .ring_reset_n     (ring_reset_n),
        .clk              (status_clk),
        .core_rst_n       (core_rst_n),
        .core_reset_pin_n (core_reset_pin_n),
        .scan_en          (scan_en),
        .ready            (ring_ready),
        .status           ({bist_status, status[135:132], config_wait_register, status[130:0]}),
        .snapshot         (snapshot)
    );

    // STATUS SEGMENT
    wire status_capture = ring_sel & ring_ce & status_open;
    wire status_step    = ring_sel & ring_se & status_open;
    wire status_shift_clock;

    ddmp_clock_gate u_status_shift_gate (
        .clk     (ring_clock_tail),
        .enable  (status_capture | status_step | ring_resetting),
        .scan_en (scan_en),
        .gclk    (status_shift_clock)
    );

    always @(posedge status_shift_clock or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            status_shift <= 144'd0;
        end else if (status_capture) begin
            status_shift <= {8'd0, snapshot[135:0]};
        end else begin
            status_shift <= {e1_so, status_shift[143:1]};
        end
    end

    // BIST SEGMENT
    wire bist_capture = ring_sel & ring_ce & bist_open;
    wire bist_step    = ring_sel & ring_se & bist_open;
    wire bist_update  = ring_sel & ring_ue & bist_open;
    wire bist_shift_clock;

    ddmp_clock_gate u_bist_shift_gate (
        .clk     (ring_clock_tail),
        .enable  (bist_capture | bist_step | ring_resetting),
        .scan_en (scan_en),
        .gclk    (bist_shift_clock)
    );

    reg bist_run_register;

    always @(posedge bist_shift_clock or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            bist_shift <= 26'd0;
        end else if (bist_capture) begin
            bist_shift <= {snapshot[160:136], bist_run_register};
        end else begin
            bist_shift <= {status_so, bist_shift[25:1]};
        end
    end

    always @(posedge ring_clock_tail or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            bist_run_register <= 1'b0;
        end else if (bist_update) begin
            bist_run_register <= bist_shift[0];
        end
    end

    // Single bit, plain synchronizer
    ddmp_sync2 u_bist_run_sync (
        .clk   (status_clk),
        .rst_n (core_rst_n),
        .d     (bist_run_register),
        .q     (bist_run)
    );

endmodule
