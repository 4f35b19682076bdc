`timescale 1ns / 1ps

// SRAM FAULTS
// Shared between the control thread, which arms a fault, and the SRAM shells below.
package ddmp_tb_faults;

  localparam int Srams = 20;

  // Every entry starts cleared, since gate-level runs fill what has no initial value at random.
  bit hooked [Srams] = '{default: 1'b0};   // a shell that takes faults stands at this number
  string place [Srams];
  bit armed [Srams] = '{default: 1'b0};
  int address [Srams] = '{default: 0};
  int bit_index [Srams] = '{default: 0};
  bit value [Srams] = '{default: 1'b0};

  // instance below the top of each SRAM, numbered as in the BIST segment
  function automatic string place_of(input int number);
    case (number)
      0: return "u_stream.u_buffers.u_buffer0.u_macro";
      1: return "u_stream.u_buffers.u_buffer1.u_macro";
      2: return "u_stream.u_replica.u_code_store.u_macro";
      3: return "u_readout.u_fifo.u_sram.u_macro";
      default: return $sformatf("u_part%0d.g_sram[%0d].u_sram.u_macro", number / 4 - 1, number % 4);
    endcase
  endfunction

  // Netlists keep the hierarchy in escaped names, and the gate-level runs also put u_ before each
  // instance name. Paths are compared without escapes and without u_ at the start of a level.
  function automatic string plain(input string path);
    string result;
    bit level_start;
    result = "";
    level_start = 1'b1;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "\\" || path[i] == " ") continue;
      if (level_start && path[i] == "u" && i + 1 < path.len() && path[i + 1] == "_") begin
        i++;
        continue;
      end
      level_start = path[i] == ".";
      result = {result, string'(path[i])};
    end
    return result;
  endfunction

  function automatic int number_of(input string path);
    string name;
    string tail;
    name = plain(path);
    for (int number = 0; number < Srams; number++) begin
      tail = {".", plain(place_of(number))};
      if (name.len() >= tail.len() && name.substr(name.len() - tail.len(), name.len() - 1) == tail)
        return number;
    end
    return -1;
  endfunction

endpackage

// ENABLE WATCH
// Shared between the bench and the SRAM and clock gate models below, which check their own pins
// against the enable rules of the interface specification and queue what they find.
package ddmp_tb_watch;

  bit active = 1'b0;                     // set once the power-on reset has acted
  string complaints [$];
  int ports_watched = 0;
  realtime buffer_read_at [2] = '{-1.0, -1.0};

  // Code-line gates, three to a partition: the stream-idle gate, line A and line B
  localparam int Roles = 3;
  bit gate_found [4 * Roles] = '{default: 1'b0};
  bit gate_enable [4 * Roles] = '{default: 1'b0};

  function automatic void complain(input string text);
    if (active) complaints.push_back(text);
  endfunction

  function automatic int gate_role(input string path);
    string name;
    string tail;
    string roles [Roles] = '{"fields_gate.gate", "code.gate_a.gate", "code.gate_b.gate"};
    name = ddmp_tb_faults::plain(path);
    for (int part = 0; part < 4; part++)
      for (int role = 0; role < Roles; role++) begin
        tail = $sformatf(".part%0d.%s", part, roles[role]);
        if (name.len() >= tail.len() && name.substr(name.len() - tail.len(), name.len() - 1) == tail)
          return Roles * part + role;
      end
    return -1;
  endfunction

  // Status snapshots: 0 is the top's, 1 to 4 those of partitions 0 to 3. Their holding register
  // must not load from the ring edge whose first synchronizer stage sampled the acknowledge until
  // one core clock period after the copy edge that follows two edges later, so that every copy
  // takes one whole snapshot however the two clock trees place the edges. The gates of hold and
  // of the copy report their edges here; edges of a gate opened by scan_en are not counted.
  localparam int Snapshots = 5;
  localparam realtime CopyMargin = 7.883;
  bit snapshot_gate_found [2 * Snapshots] = '{default: 1'b0};
  realtime hold_loaded_at [Snapshots] = '{default: -1.0};
  realtime copied_at [Snapshots] = '{default: -1.0};
  int copies_checked = 0;
  int loads_seen = 0;
  bit modelled [Snapshots] = '{default: 1'b0};   // the level has clock gates of the bench's model

  function automatic string snapshot_name(input int number);
    return number == 0 ? "top" : $sformatf("partition %0d", number - 1);
  endfunction

  // 2 * snapshot for the gate of hold, one more for the gate of the copy, or -1
  function automatic int snapshot_gate(input string path);
    string name;
    string tail;
    string kinds [2] = '{"hold_gate.gate", "copy_gate.gate"};
    name = ddmp_tb_faults::plain(path);
    for (int number = 0; number < Snapshots; number++)
      for (int kind = 0; kind < 2; kind++) begin
        tail = {number == 0 ? ".dut" : $sformatf(".part%0d", number - 1), ".ring.snapshot.", kinds[kind]};
        if (name.len() >= tail.len() && name.substr(name.len() - tail.len(), name.len() - 1) == tail)
          return 2 * number + kind;
      end
    return -1;
  endfunction

  function automatic void snapshot_load(input int number);
    loads_seen++;
    hold_loaded_at[number] = $realtime;
    if (copied_at[number] >= 0.0 && $realtime - copied_at[number] <= CopyMargin)
      complain($sformatf("status snapshot of the %s: hold loads %.3f ns after a copy edge", snapshot_name(number),
                         $realtime - copied_at[number]));
  endfunction

  // sampled_at: the ring edge two before this copy edge, at which the acknowledge was sampled
  function automatic void snapshot_copy(input int number, input realtime sampled_at);
    copies_checked++;
    copied_at[number] = $realtime;
    if (sampled_at >= 0.0 && hold_loaded_at[number] >= sampled_at)
      complain($sformatf("status snapshot of the %s: hold loads %.3f ns before a copy edge, after the ring sampled the acknowledge",
                         snapshot_name(number), $realtime - hold_loaded_at[number]));
  endfunction

  // Level of a clock gate: 1 to 4 inside partitions 0 to 3, else 0 (the top)
  function automatic int gate_level(input string path);
    string name;
    string part;
    name = ddmp_tb_faults::plain(path);
    for (int number = 1; number < Snapshots; number++) begin
      part = $sformatf(".part%0d.", number - 1);
      for (int i = 0; i + part.len() <= name.len(); i++)
        if (name.substr(i, i + part.len() - 1) == part) return number;
    end
    return 0;
  endfunction

  // Levels whose gates are of the bench's model but whose snapshot gates were not found
  function automatic int snapshots_missing();
    int count;
    count = 0;
    for (int number = 0; number < Snapshots; number++)
      count += int'(modelled[number] && !(snapshot_gate_found[2 * number] && snapshot_gate_found[2 * number + 1]));
    return count;
  endfunction

  function automatic int snapshots_watched();
    int count;
    count = 0;
    for (int number = 0; number < Snapshots; number++)
      count += int'(snapshot_gate_found[2 * number] && snapshot_gate_found[2 * number + 1]);
    return count;
  endfunction

  function automatic int partitions_watched();
    int count;
    count = 0;
    for (int first = 0; first < 4 * Roles; first += Roles)
      count += int'(gate_found[first] && gate_found[first + 1] && gate_found[first + 2]);
    return count;
  endfunction

endpackage

// Enable check of one functional SRAM port. Every enabled access is exactly one read or one
// write, and the two sample buffers (SRAMs 0 and 1) are never read at the same edge.
module ddmp_tb_port_watch (
  input clock,
  input test_port,
  input enable,
  input write,
  input read,
  input int number
);

  initial ddmp_tb_watch::ports_watched++;

  always @(posedge clock) begin
    if (!test_port && enable) begin
      if (write == read)
        ddmp_tb_watch::complain($sformatf("SRAM %0d (%m) enabled with write %b and read %b", number, write, read));
      if (read && !write && (number == 0 || number == 1)) begin
        ddmp_tb_watch::buffer_read_at[number] = $realtime;
        if (ddmp_tb_watch::buffer_read_at[1 - number] == $realtime)
          ddmp_tb_watch::complain("both sample buffers read at one edge");
      end
    end
  end

endmodule

// The bench's model of the kit's clock gate. It behaves as the cell, and the gates that the
// code-line check needs also hand their enable to the bench while their latch is open.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  int role = -1;
  int snapshot = -1;
  logic state;
  logic scan_open;
  realtime edges [2] = '{-1.0, -1.0};   // the two rising edges of CLK before this one

  initial begin
    role = ddmp_tb_watch::gate_role($sformatf("%m"));
    if (role >= 0) ddmp_tb_watch::gate_found[role] = 1'b1;
    ddmp_tb_watch::modelled[ddmp_tb_watch::gate_level($sformatf("%m"))] = 1'b1;
    snapshot = ddmp_tb_watch::snapshot_gate($sformatf("%m"));
    if (snapshot >= 0) ddmp_tb_watch::snapshot_gate_found[snapshot] = 1'b1;
  end

  // A plain always block, since several gates write the bench's enable table
  always @*
    if (!CLK) begin
      state = GATE | SCE;
      scan_open = SCE;
      if (role >= 0) ddmp_tb_watch::gate_enable[role] = GATE;
    end

  // Gates of a status snapshot report the edges that they pass
  always @(posedge CLK)
    if (snapshot >= 0) begin
      if (state === 1'b1 && scan_open === 1'b0) begin
        if (snapshot % 2 == 0) ddmp_tb_watch::snapshot_load(snapshot / 2);
        else ddmp_tb_watch::snapshot_copy(snapshot / 2, edges[1]);
      end
      edges[1] = edges[0];
      edges[0] = $realtime;
    end

  assign GCLK = CLK & state;

endmodule

// The bench's own shell of the 512x64 SRAM, around the kit's core model, so that a run can make
// one word read back with a bit stuck. The fault acts on the read data alone and leaves the
// core's contents as written.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  wire [63:0] core_data;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_data),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // SRAM NUMBER
  string path;
  int number = -1;

  initial begin
    path = $sformatf("%m");
    number = ddmp_tb_faults::number_of(path);
    if (number >= 0) begin
      ddmp_tb_faults::hooked[number] = 1'b1;
      ddmp_tb_faults::place[number] = path;
    end
  end

  // STUCK BIT
  // The port selection follows the core's BIST multiplexer.
  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire read = A_BIST_EN ? A_BIST_MEN & A_BIST_REN : A_MEN & A_REN;
  wire [8:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  logic [63:0] stuck_mask = '0;
  logic [63:0] stuck_value = '0;

  always @(posedge clock) begin
    if (read) begin
      stuck_mask <= '0;
      stuck_value <= '0;
      if (number >= 0 && ddmp_tb_faults::armed[number] && int'(address) == ddmp_tb_faults::address[number]) begin
        stuck_mask <= 64'd1 << ddmp_tb_faults::bit_index[number];
        stuck_value <= {64{ddmp_tb_faults::value[number]}};
      end
    end
  end

  assign A_DOUT = (core_data & ~stuck_mask) | (stuck_value & stuck_mask);

  // ENABLE WATCH
  ddmp_tb_port_watch u_watch (
    .clock     (A_CLK),
    .test_port (A_BIST_EN),
    .enable    (A_MEN),
    .write     (A_WEN),
    .read      (A_REN),
    .number    (number)
  );

endmodule

// The bench's shell of the 256x64 SRAM (the E1 code store), around the kit's core model
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  int number = -1;

  initial number = ddmp_tb_faults::number_of($sformatf("%m"));

  ddmp_tb_port_watch u_watch (
    .clock     (A_CLK),
    .test_port (A_BIST_EN),
    .enable    (A_MEN),
    .write     (A_WEN),
    .read      (A_REN),
    .number    (number)
  );

endmodule

// The bench's shell of the two-port 256x32 SRAM (the readout FIFO), around the kit's core model
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (B_DOUT),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  int number = -1;

  initial number = ddmp_tb_faults::number_of($sformatf("%m"));

  ddmp_tb_port_watch u_watch_a (
    .clock     (A_CLK),
    .test_port (A_BIST_EN),
    .enable    (A_MEN),
    .write     (A_WEN),
    .read      (A_REN),
    .number    (number)
  );

  ddmp_tb_port_watch u_watch_b (
    .clock     (B_CLK),
    .test_port (B_BIST_EN),
    .enable    (B_MEN),
    .write     (B_WEN),
    .read      (B_REN),
    .number    (number)
  );

endmodule

module ddmp_tb;

  // SIZES AND LIMITS
  localparam int SampleDepth = 1 << 20;
  localparam int ControlDepth = 1 << 16;
  localparam int RecordDepth = 1 << 16;
  localparam int ScanDepth = 1 << 14;
  localparam int HardCap = 20_000_000;     // clk cycles, whatever limits.hex says
  localparam int ErrorLimit = 30;
  localparam int QuietCycles = 2000;
  localparam int ReportLimit = 8;          // missing records printed one by one

  // The ring clock starts off the clk grid to keep the two clocks from starting edge on edge.
  // RING_PERIOD changes its half period.
  localparam real RingHalf = 25.0;
  localparam real RingPhase = 17.3;
  real ring_half = RingHalf;

  // Fill values mark the end of each file, since two-state runs leave no X in unread entries.
  localparam logic [11:0] SampleFill = 12'h800;
  localparam logic [63:0] ControlFill = 64'hFF00_0000_0000_0000;
  localparam logic [167:0] RecordFill = {1'b1, 167'b0};

  // OPCODES
  localparam logic [7:0] OpStart = 8'h01;
  localparam logic [7:0] OpWaitSlot = 8'h02;
  localparam logic [7:0] OpWaitCycles = 8'h03;
  localparam logic [7:0] OpWaitRing = 8'h04;
  localparam logic [7:0] OpRingPeriod = 8'h05;
  localparam logic [7:0] OpRingCapture = 8'h10;
  localparam logic [7:0] OpRingShift = 8'h11;
  localparam logic [7:0] OpRingUpdate = 8'h12;
  localparam logic [7:0] OpRingCheck = 8'h13;
  localparam logic [7:0] OpReady = 8'h20;
  localparam logic [7:0] OpDrops = 8'h21;
  localparam logic [7:0] OpOrder = 8'h22;
  localparam logic [7:0] OpReset = 8'h30;
  localparam logic [7:0] OpResetAsync = 8'h31;
  localparam logic [7:0] OpResetTimed = 8'h32;
  localparam logic [7:0] OpFigure = 8'h40;
  localparam logic [7:0] OpFault = 8'h50;
  localparam logic [7:0] OpTestPins = 8'h60;
  localparam logic [7:0] OpEnd = 8'h7F;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic smp_epoch = 1'b0;
  logic [1:0] smp_a_i = '0;
  logic [1:0] smp_a_q = '0;
  logic [1:0] smp_b_i = '0;
  logic [1:0] smp_b_q = '0;
  logic [31:0] rdo_data;
  logic rdo_valid;
  logic rdo_ready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_sel = 1'b0;
  logic ring_ce = 1'b0;
  logic ring_se = 1'b0;
  logic ring_ue = 1'b0;
  logic ring_si = 1'b0;
  logic ring_so;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_stagger = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  ddmp_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_epoch    (smp_epoch),
    .smp_a_i      (smp_a_i),
    .smp_a_q      (smp_a_q),
    .smp_b_i      (smp_b_i),
    .smp_b_q      (smp_b_q),
    .rdo_data     (rdo_data),
    .rdo_valid    (rdo_valid),
    .rdo_ready    (rdo_ready),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_sel     (ring_sel),
    .ring_ce      (ring_ce),
    .ring_se      (ring_se),
    .ring_ue      (ring_ue),
    .ring_si      (ring_si),
    .ring_so      (ring_so),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_stagger (scan_stagger),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CASE FILES
  string test_name = "";
  logic [11:0] sample_mem [SampleDepth];
  logic [63:0] control_mem [ControlDepth];
  logic [167:0] record_mem [RecordDepth];
  logic [63:0] limit_mem [1];

  int record_count = 0;
  int part_list [4][RecordDepth];          // record indices of each partition, in file order
  int part_length [4] = '{0, 0, 0, 0};
  int part_next [4] = '{0, 0, 0, 0};       // first entry not yet matched or passed over
  bit record_matched [RecordDepth];
  bit record_settled [RecordDepth];        // already reported as wrong or missing

  // RUN STATE
  real period_ns = 7.883;
  longint period_ps = 7883;
  longint high_ps = 3941;
  longint low_ps = 3942;
  bit setup_done = 1'b0;
  bit boot_done = 1'b0;
  bit core_checks = 1'b0;
  bit ring_checks = 1'b0;
  bit finished = 1'b0;
  int cycle = 0;
  int watchdog = HardCap;
  int errors = 0;

  bit sample_started = 1'b0;
  bit sample_done = 1'b0;
  int slots_driven = 0;

  logic [7:0] ready_mode = 8'd0;
  logic [7:0] ready_percent = 8'd100;
  logic [7:0] ready_mode_q = 8'd0;
  logic [7:0] ready_percent_q = 8'd100;
  int drops_mode = 0;
  bit order_on = 1'b0;
  int order_last = -1;                     // partition of the previous record, -1 for none yet
  bit figure_asked = 1'b0;
  longint figure_value = 0;

  logic scan_result [ScanDepth];
  int scan_length = 0;
  int ring_checks_done = 0;

  bit word_armed = 1'b0;
  bit hold_armed = 1'b0;
  logic [31:0] held_data = '0;
  logic [31:0] record_words [5];
  int word_index = 0;
  int words_received = 0;
  int records_received = 0;
  int records_matched = 0;
  int records_ignored = 0;
  int records_cut = 0;
  int last_word_cycle = 0;
  int reset_low_cycles = 0;
  int known_edges = 0;
  int unknown_edges = 0;

  // REPORTING
  function automatic void report_error(input string text);
    errors++;
    if (finished) return;
    if (errors <= ErrorLimit)
      $display("ERROR at %0t ps, cycle %0d: %s", $realtime, cycle, text);
    if (errors == ErrorLimit && !finished) begin
      $display("ERROR limit of %0d reached, run stopped", ErrorLimit);
      finish_run(1'b0);
    end
  endfunction

  function automatic string record_text(input logic [159:0] record);
    return $sformatf("%h %h %h %h %h", record[159:128], record[127:96], record[95:64], record[63:32], record[31:0]);
  endfunction

  function automatic void finish_run(input bit complete);
    int missing;
    int all_matched;
    int index;
    if (finished) return;
    finished = 1'b1;
    errors += ddmp_tb_watch::complaints.size();

    // missing records
    missing = 0;
    all_matched = 1;
    if (complete) begin
      for (int part = 0; part < 4; part++)
        for (int k = 0; k < part_length[part]; k++) begin
          index = part_list[part][k];
          if (!record_matched[index]) begin
            all_matched = 0;
            if (!record_settled[index] && !record_mem[index][160]) begin
              missing++;
              if (missing <= ReportLimit)
                $display("ERROR missing record %0d: %s", index, record_text(record_mem[index][159:0]));
            end
          end
        end
      if (missing > ReportLimit)
        $display("ERROR %0d more records missing", missing - ReportLimit);
      errors += missing;
      if (rdo_valid === 1'b1)
        $display("NOTE a readout word was still offered at the end");
    end

    // A netlist whose cells come from the kit's library has no gate of the bench's model, and its
    // level is not watched; a level with such gates must show both gates of its snapshot.
    if (ddmp_tb_watch::snapshots_missing() != 0) begin
      $display("ERROR the status snapshot check missed the clock gates of %0d snapshots on levels of the bench's gate model",
               ddmp_tb_watch::snapshots_missing());
      errors++;
    end

    // summary
    $display("SUMMARY test %s: %0d cycles, %0d slots, %0d words, %0d records received, %0d matched,",
             test_name, cycle, slots_driven, words_received, records_received, records_matched,
             " %0d ignored, %0d cut by reset, %0d expected, %0d ring checks, %0d errors",
             records_ignored, records_cut, record_count, ring_checks_done, errors);
    if (unknown_edges == 0)
      $display("X-CHECK control outputs known after reset: %0d edges checked", known_edges);
    else
      $display("X-CHECK control outputs unknown at %0d of %0d edges checked", unknown_edges, known_edges);
    $display("ENABLE-CHECK %0d SRAM ports and the code lines of %0d partitions watched",
             ddmp_tb_watch::ports_watched, ddmp_tb_watch::partitions_watched());
    $display("STATUS-CHECK %0d of %0d status snapshots watched, %0d copies and %0d loads of their holding registers checked%s",
             ddmp_tb_watch::snapshots_watched(), ddmp_tb_watch::Snapshots, ddmp_tb_watch::copies_checked,
             ddmp_tb_watch::loads_seen, ddmp_tb_watch::snapshots_watched() == ddmp_tb_watch::Snapshots ? "" :
             "; the others stand in netlists whose cells are not the bench's model and are not checked");
    if (complete) begin
      if (figure_asked)
        $display("FIGURE reflections %0d", (errors == 0 && all_matched != 0) ? figure_value : 0);
      $display("FIGURE cycles %0d", cycle);
    end
    if (complete && errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "run %s failed", test_name);
    end
  endfunction

  // SETUP
  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic string load_case();
    string folder;
    int part;

    if (!$value$plusargs("test=%s", test_name)) return "no +test=NAME given";
    if ($value$plusargs("period_ns=%f", period_ns) && (period_ns < 1.0 || period_ns > 1000.0))
      return $sformatf("+period_ns=%f is out of range", period_ns);
    period_ps = longint'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;

    folder = {"tests/cases/", test_name, "/"};
    foreach (sample_mem[i]) sample_mem[i] = SampleFill;
    foreach (control_mem[i]) control_mem[i] = ControlFill;
    foreach (record_mem[i]) record_mem[i] = RecordFill;
    limit_mem[0] = '0;
    if (!file_present({folder, "samples.hex"}) || !file_present({folder, "control.hex"})
        || !file_present({folder, "records.hex"}) || !file_present({folder, "limits.hex"}))
      return {folder, " lacks one of samples.hex, control.hex, records.hex, limits.hex"};
    $readmemh({folder, "samples.hex"}, sample_mem);
    $readmemh({folder, "control.hex"}, control_mem);
    $readmemh({folder, "records.hex"}, record_mem);
    $readmemh({folder, "limits.hex"}, limit_mem);

    // watchdog
    if ($isunknown(limit_mem[0]) || limit_mem[0] == 0) return "limits.hex holds no watchdog";
    if (limit_mem[0] > 64'(HardCap))
      $display("NOTE limits.hex asks for %0d cycles, capped at %0d", limit_mem[0], HardCap);
    else
      watchdog = int'(limit_mem[0]);

    // expected records by partition
    while (record_count < RecordDepth && record_mem[record_count][167:161] === 7'd0
           && !$isunknown(record_mem[record_count][160:0])) begin
      part = int'(record_mem[record_count][157:156]);
      part_list[part][part_length[part]] = record_count;
      part_length[part]++;
      record_matched[record_count] = 1'b0;
      record_settled[record_count] = 1'b0;
      record_count++;
    end
    if (record_count < RecordDepth && record_mem[record_count] !== RecordFill)
      return $sformatf("records.hex entry %0d is malformed", record_count);
    return "";
  endfunction

  initial begin : setup
    string problem;
    problem = load_case();
    if (problem != "") begin
      $display("ERROR %s", problem);
      $display("BENCH FAIL");
      $fatal(1, "run %s not started", test_name);
    end else begin
      $display("Run %s: %0d records listed, watchdog %0d cycles, clk %0.3f ns",
               test_name, record_count, watchdog, period_ns);
      setup_done = 1'b1;
    end
  end

  // CLOCKS
  initial begin : core_clock
    wait (setup_done);
    forever begin
      #(low_ps / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  initial begin : ring_clock
    wait (setup_done);
    #(RingPhase);
    forever begin
      ring_clk = 1'b1;
      #(ring_half) ring_clk = 1'b0;
      #(ring_half);
    end
  end

  // POWER-ON RESET
  initial begin : power_on
    wait (setup_done);
    #1 rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_checks = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    core_checks = 1'b1;
    ddmp_tb_watch::active = 1'b1;

    // ring operations at the first two ring_clk edges after release are ignored
    repeat (2) @(negedge ring_clk);
    @(negedge clk);
    boot_done = 1'b1;
  end

  // ENABLE COMPLAINTS
  always @(negedge clk)
    while (ddmp_tb_watch::complaints.size() != 0) report_error(ddmp_tb_watch::complaints.pop_front());

  // CODE LINES
  // A line shifts only for a bit that it takes: the line of the current pass for a sample, the
  // other one for a preload bit. So while no sample is in a partition, which its stream-idle gate
  // shows, at most one line may shift. The gate latches close at this edge, so the enables that
  // they handed over while clk was low are the ones for this edge.
  always @(posedge clk)
    for (int first = 0; first < 4 * ddmp_tb_watch::Roles; first += ddmp_tb_watch::Roles)
      if (ddmp_tb_watch::gate_enable[first] && ddmp_tb_watch::gate_enable[first + 1]
          && ddmp_tb_watch::gate_enable[first + 2])
        ddmp_tb_watch::complain($sformatf("partition %0d: both code lines shift while no sample is in it",
                                          first / ddmp_tb_watch::Roles));

  // WATCHDOG AND CYCLE COUNT
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog && !finished) begin
      $display("ERROR watchdog: no END after %0d cycles", cycle);
      errors++;
      finish_run(1'b0);
    end
  end

  // SAMPLE THREAD
  // Inputs of the clk domain change at falling edges to keep them clear of the sampling edge.
  initial begin : sample_thread
    logic [11:0] slot_word;
    wait (sample_started);
    forever begin
      slot_word = sample_mem[slots_driven];
      if ($isunknown(slot_word) || slot_word[11]) begin
        report_error("samples.hex ends without a last-slot flag");
        break;
      end
      smp_valid = !slot_word[9];
      smp_epoch = slot_word[8] && !slot_word[9];
      {smp_a_i, smp_a_q, smp_b_i, smp_b_q} = slot_word[7:0];
      slots_driven++;
      @(negedge clk);
      smp_valid = 1'b0;
      smp_epoch = 1'b0;
      if (slot_word[10] || slots_driven == SampleDepth) break;
      repeat (30) @(negedge clk);
    end
    sample_done = 1'b1;
  end

  // READOUT RECEIVER
  // The receiver takes the ready mode from the last rising edge, because the control thread
  // also acts at falling edges.
  always @(posedge clk) begin
    ready_mode_q <= ready_mode;
    ready_percent_q <= ready_percent;
  end

  // Outputs change only after rising edges, so the value at a falling edge is the one that the
  // next rising edge sees. The X checks run through later resets as well.
  always @(negedge clk) begin : receiver_offer
    logic ready;
    if (core_checks) begin
      known_edges++;
      if ($isunknown(rdo_valid) || (rdo_valid === 1'b1 && $isunknown(rdo_data))) begin
        unknown_edges++;
        report_error($sformatf("readout output unknown: rdo_valid %b, rdo_data %h", rdo_valid, rdo_data));
      end
    end
    if (core_checks && rst_n) begin
      if (hold_armed)
        assert (rdo_valid === 1'b1 && rdo_data === held_data)
        else report_error($sformatf("readout word %h not held while rdo_ready was low: now %h, rdo_valid %b",
                                    held_data, rdo_data, rdo_valid));
    end
    case (ready_mode_q)
      8'd0: ready = 1'b1;
      8'd1: ready = $urandom_range(99) < ready_percent_q;
      default: ready = 1'b0;
    endcase
    rdo_ready = ready;
    word_armed = rst_n && rdo_valid === 1'b1 && ready;
    hold_armed = rst_n && rdo_valid === 1'b1 && !ready;
    held_data = rdo_data;
  end

  // framing and partition order restart with every core reset
  always @(negedge rst_n) begin
    if (word_index != 0) records_cut++;
    word_index = 0;
    order_last = -1;
    word_armed = 1'b0;
    hold_armed = 1'b0;
  end

  always @(posedge clk) begin : receiver_take
    if (!rst_n) begin
      word_armed = 1'b0;
      hold_armed = 1'b0;
      reset_low_cycles++;
      if (core_checks && reset_low_cycles >= 2 && rdo_valid !== 1'b0)
        report_error("rdo_valid is not low during a core reset");
    end else begin
      reset_low_cycles = 0;
      if (word_armed) begin
        record_words[word_index] = held_data;
        words_received++;
        last_word_cycle = cycle;
        if (word_index == 4) begin
          word_index = 0;
          take_record({record_words[0], record_words[1], record_words[2], record_words[3], record_words[4]});
        end else begin
          word_index++;
        end
      end
    end
  end

  // RECORD MATCHING
  // A record is sought among the entries of its partition from the last match on.
  function automatic void take_record(input logic [159:0] record);
    int part;
    int hit;
    int required;
    int same_cell;
    int index;
    logic [167:0] expected;

    records_received++;
    part = int'(record[157:156]);
    if (order_on) begin
      if (order_last >= 0 && part != (order_last + 1) % 4)
        report_error($sformatf("record of partition %0d out of turn after partition %0d: %s", part, order_last,
                               record_text(record)));
      order_last = part;
    end
    hit = -1;
    required = -1;
    same_cell = -1;
    for (int k = part_next[part]; k < part_length[part]; k++) begin
      expected = record_mem[part_list[part][k]];
      if (expected[159:0] === record) begin
        hit = k;
        break;
      end
      if (required < 0 && same_cell < 0 && expected[159:128] === record[159:128]) same_cell = k;
      if (required < 0 && !expected[160]) required = k;
    end

    if (hit >= 0 && required < 0) begin
      record_matched[part_list[part][hit]] = 1'b1;
      records_matched++;
      part_next[part] = hit + 1;
    end else if (drops_mode == 2) begin
      records_ignored++;
    end else if (hit >= 0) begin
      // required records passed over
      for (int k = part_next[part]; k < hit; k++) begin
        index = part_list[part][k];
        if (!record_mem[index][160]) begin
          record_settled[index] = 1'b1;
          report_error($sformatf("record %0d missing before record %0d: %s", index, part_list[part][hit],
                                 record_text(record_mem[index][159:0])));
        end
      end
      record_matched[part_list[part][hit]] = 1'b1;
      records_matched++;
      part_next[part] = hit + 1;
    end else if (same_cell >= 0) begin
      index = part_list[part][same_cell];
      record_settled[index] = 1'b1;
      part_next[part] = same_cell + 1;
      report_error($sformatf("record %0d wrong: got %s, expected %s", index, record_text(record),
                             record_text(record_mem[index][159:0])));
    end else begin
      report_error($sformatf("unexpected record of partition %0d: %s", part, record_text(record)));
    end
  endfunction

  // RING
  always @(negedge ring_clk) begin
    if (ring_checks) begin
      known_edges++;
      if ($isunknown(ring_so)) begin
        unknown_edges++;
        report_error($sformatf("ring_so is %b", ring_so));
      end
    end
  end

  // A core reset placed by an update: rst_n falls at the given falling edge of clk after the
  // update edge, of ring_clk or, in test mode, of clk.
  bit placed_reset_busy = 1'b0;

  task automatic placed_reset(input bit on_clk, input int edge_count, input int length);
    if (on_clk) @(posedge clk);
    else @(posedge ring_clk);
    repeat (edge_count) @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    placed_reset_busy = 1'b0;
  endtask

  // In test mode the ring runs on clk. Each operation keeps the ring_clk cycle that it takes in
  // functional use, and its controls are high for the one rising edge of clk that follows the
  // first falling edge of clk in that cycle; ring_so is read at that falling edge.
  task automatic ring_operation(input bit capture, input bit update, input int reset_edge = 0,
                                input int reset_length = 0);
    @(negedge ring_clk);
    if (test_mode) @(negedge clk);
    ring_sel = 1'b1;
    ring_ce = capture;
    ring_ue = update;
    if (reset_length > 0) begin
      placed_reset_busy = 1'b1;
      fork
        placed_reset(test_mode, reset_edge, reset_length);
      join_none
    end
    if (test_mode) begin
      @(negedge clk);
      ring_sel = 1'b0;
      ring_ce = 1'b0;
      ring_ue = 1'b0;
    end
    @(negedge ring_clk);
    ring_sel = 1'b0;
    ring_ce = 1'b0;
    ring_ue = 1'b0;
    @(negedge clk);
    while (placed_reset_busy) @(negedge clk);
  endtask

  task automatic ring_shift(input int length, input int first_word);
    logic [63:0] data;
    data = '0;
    for (int i = 0; i < length; i++) begin
      if (i % 64 == 0) data = control_mem[first_word + i / 64];
      @(negedge ring_clk);
      if (test_mode) @(negedge clk);
      scan_result[i] = ring_so;
      ring_si = data[i % 64];
      ring_sel = 1'b1;
      ring_se = 1'b1;
      if (test_mode) begin
        @(negedge clk);
        ring_sel = 1'b0;
        ring_se = 1'b0;
      end
    end
    @(negedge ring_clk);
    ring_sel = 1'b0;
    ring_se = 1'b0;
    ring_si = 1'b0;
    scan_length = length;
    @(negedge clk);
  endtask

  task automatic ring_check(input int length, input int first_word);
    int words;
    int wrong;
    int first_wrong;
    logic [63:0] expected;
    logic [63:0] mask;
    words = (length + 63) / 64;
    wrong = 0;
    first_wrong = -1;
    ring_checks_done++;
    if (length > scan_length) begin
      report_error($sformatf("RING_CHECK of %0d bits after a shift of %0d", length, scan_length));
      return;
    end
    for (int i = 0; i < length; i++) begin
      expected = control_mem[first_word + i / 64];
      mask = control_mem[first_word + words + i / 64];
      if (mask[i % 64] && scan_result[i] !== expected[i % 64]) begin
        wrong++;
        if (first_wrong < 0) first_wrong = i;
      end
    end
    if (wrong != 0)
      report_error($sformatf("ring check %0d: %0d of %0d bits wrong, first at bit %0d (read %b)",
                             ring_checks_done, wrong, length, first_wrong, scan_result[first_wrong]));
  endtask

  // RESETS
  // An asynchronous reset is asserted a quarter nanosecond late to keep a delay of 0 off the clk edge.
  task automatic apply_reset(input logic [1:0] which, input int length, input bit async, input int delay_ns);
    bit on_clk;
    on_clk = (which == 2'd1);
    if (async) #(delay_ns + 0.25);
    else if (on_clk) @(negedge clk);
    else @(negedge ring_clk);
    if (which[0]) rst_n = 1'b0;
    if (which[1]) ring_rst_n = 1'b0;
    if (on_clk) repeat (length) @(negedge clk);
    else repeat (length) @(negedge ring_clk);
    if (which[0]) rst_n = 1'b1;
    if (which[1]) ring_rst_n = 1'b1;
    if (!on_clk) @(negedge clk);
  endtask

  // A core reset low for exactly `length` clk periods, asserted `delay_ps` after the command, so that
  // its release can come at any point of a clk cycle.
  task automatic apply_timed_reset(input int length, input int delay_ps);
    #(delay_ps / 1000.0);
    rst_n = 1'b0;
    #(length * period_ns);
    rst_n = 1'b1;
  endtask

  // SRAM FAULTS
  function automatic void arm_fault(input logic [55:0] argument);
    int number;
    number = int'(argument[7:0]);
    if (number >= ddmp_tb_faults::Srams || argument[15:8] > 63 || argument[47:32] > 511) begin
      report_error($sformatf("FAULT argument %h out of range", argument));
      return;
    end
    if (!ddmp_tb_faults::hooked[number]) begin
      report_error($sformatf("FAULT: no shell that takes faults stands at SRAM %0d in this build", number));
      return;
    end
    ddmp_tb_faults::address[number] = int'(argument[47:32]);
    ddmp_tb_faults::bit_index[number] = int'(argument[15:8]);
    ddmp_tb_faults::value[number] = argument[16];
    ddmp_tb_faults::armed[number] = 1'b1;
    $display("FAULT SRAM %0d (%s): bit %0d of word %0d reads %0d", number, ddmp_tb_faults::place[number],
             argument[15:8], argument[47:32], argument[16]);
  endfunction

  // CONTROL THREAD
  initial begin : control_thread
    int pc;
    logic [63:0] command;
    logic [55:0] argument;
    int quiet_from;
    int length;

    wait (boot_done);
    pc = 0;
    while (!finished) begin
      command = control_mem[pc];
      argument = command[55:0];
      pc++;
      if ($isunknown(command)) begin
        report_error($sformatf("control word %0d is unreadable", pc - 1));
        finish_run(1'b0);
        break;
      end

      case (command[63:56])
        OpStart: sample_started = 1'b1;

        OpWaitSlot: begin
          if (!sample_started) report_error("WAIT_SLOT before START");
          wait (slots_driven > argument || sample_done);
          if (slots_driven <= argument)
            report_error($sformatf("WAIT_SLOT %0d after the last slot, %0d", argument, slots_driven - 1));
        end

        OpWaitCycles: repeat (argument) @(negedge clk);

        OpWaitRing: begin
          repeat (argument) @(posedge ring_clk);
          @(negedge clk);
        end

        // The new period starts with the high phase after the next falling edge.
        OpRingPeriod: begin
          if (argument < 50_000 || argument > 1_000_000 || argument[0] || test_mode)
            report_error($sformatf("RING_PERIOD %0d ps out of range or in test mode", argument));
          else begin
            @(negedge ring_clk);
            ring_half = real'(argument) / 2000.0;
            @(negedge clk);
          end
        end

        OpRingCapture: ring_operation(1'b1, 1'b0);

        OpRingUpdate: begin
          if (argument[31:8] != 0 && argument[7:0] == 0)
            report_error("RING_UPDATE places a core reset at no falling edge");
          ring_operation(1'b0, 1'b1, int'(argument[7:0]), int'(argument[31:8]));
        end

        OpRingShift, OpRingCheck: begin
          length = int'(argument);
          if (argument == 0 || argument > ScanDepth) begin
            report_error($sformatf("ring length %0d out of range", argument));
            finish_run(1'b0);
          end else if (command[63:56] == OpRingShift) begin
            ring_shift(length, pc);
            pc += (length + 63) / 64;
          end else begin
            ring_check(length, pc);
            pc += 2 * ((length + 63) / 64);
          end
        end

        OpReady: begin
          if (argument[7:0] > 2 || argument[15:8] > 100)
            report_error($sformatf("READY argument %h out of range", argument));
          ready_mode = argument[7:0];
          ready_percent = argument[15:8];
        end

        OpDrops: begin
          if (argument > 2) report_error($sformatf("DROPS argument %0d out of range", argument));
          drops_mode = int'(argument[1:0]);
        end

        OpOrder: begin
          if (argument > 1) report_error($sformatf("ORDER argument %0d out of range", argument));
          order_on = argument[0];
          order_last = -1;
        end

        OpReset, OpResetAsync: begin
          if (argument[1:0] == 2'd0) report_error("RESET names no reset");
          apply_reset(argument[1:0], int'(argument[31:8]), command[63:56] == OpResetAsync, int'(argument[11:8]));
        end

        OpResetTimed: begin
          if (argument[1:0] != 2'd1) report_error("RESET_TIMED names a reset other than the core's");
          else apply_timed_reset(int'(argument[31:8]), int'(argument[55:32]));
        end

        OpFigure: begin
          figure_asked = 1'b1;
          figure_value = longint'(argument);
        end

        OpFault: arm_fault(argument);

        // Both clocks are low when the pins change, so the ring's clock mux makes no edge. The
        // interface asks for clk to be held low for 20 ns before scan_stagger changes, against a
        // delayed group clock that is still high; in these delay-free simulations none is, so clk
        // keeps running.
        OpTestPins: begin
          if (argument > 3 || argument == 2)
            report_error($sformatf("TEST_PINS argument %0d out of range", argument));
          @(negedge ring_clk);
          @(negedge clk);
          test_mode = argument[0];
          scan_stagger = argument[1];
        end

        OpEnd: begin
          if (sample_started) wait (sample_done);
          quiet_from = cycle;
          while (cycle - (last_word_cycle > quiet_from ? last_word_cycle : quiet_from) < QuietCycles)
            @(negedge clk);
          finish_run(1'b1);
        end

        default: begin
          if (command == ControlFill) report_error("control.hex ends without END");
          else report_error($sformatf("unknown control word %0d: %h", pc - 1, command));
          finish_run(1'b0);
        end
      endcase
    end
  end

endmodule
