// Gate information unit testbench
`timescale 1ns/1ps

module ddm_gate_info_tb;

  localparam int ResetCycles = 4;
  localparam int LeadCycles = 2;
  localparam int Gates = 96;
  localparam int GateCycles = 128;
  localparam int WatchdogMargin = 512;
  localparam int ProgressGates = 16;

  // Gate timeline, in cycles after the gate's last beat on the input port
  localparam int CompleteCycle = 1;
  localparam int ScoreStartCycle = 3;
  localparam int FirstShiftCycle = 4;
  localparam int LastShiftCycle = 131;
  localparam int FirstCandidateCycle = 8;
  localparam int GateDoneCycle = 136;
  localparam int LastDescriptorCycle = 152;

  logic        clk;
  logic        rst_n;
  logic        gate_complete;
  logic [15:0] complete_index;
  logic [15:0] complete_frame;
  logic [9:0]  complete_gate;
  logic        complete_mark;
  logic        score_start;
  logic        score_load;
  logic        score_half;
  logic        cand_first;
  logic [13:0] cand_noise;
  logic        resolve_load;
  logic        gate_done;
  logic [15:0] done_index;
  logic [15:0] done_frame;
  logic [9:0]  done_gate;
  logic [13:0] done_noise;
  logic        done_mark;
  logic [9:0]  desc_gate;
  logic [3:0]  desc_slot;
  logic [4:0]  desc_frame;

  ddm_gate_info dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .gate_complete  (gate_complete),
    .complete_index (complete_index),
    .complete_frame (complete_frame),
    .complete_gate  (complete_gate),
    .complete_mark  (complete_mark),
    .score_start    (score_start),
    .score_load     (score_load),
    .score_half     (score_half),
    .cand_first     (cand_first),
    .cand_noise     (cand_noise),
    .resolve_load   (resolve_load),
    .gate_done      (gate_done),
    .done_index     (done_index),
    .done_frame     (done_frame),
    .done_gate      (done_gate),
    .done_noise     (done_noise),
    .done_mark      (done_mark),
    .desc_gate      (desc_gate),
    .desc_slot      (desc_slot),
    .desc_frame     (desc_frame)
  );

  // Gates, each with its cycle 0 and its fields
  int          gate_start [Gates];
  logic [15:0] gate_index [Gates];
  logic [15:0] gate_frame [Gates];
  logic [9:0]  gate_number [Gates];
  logic        gate_mark [Gates];
  logic [13:0] gate_noise [Gates];

  real         period_ns;
  real         drive_delay;
  int          cycles;
  bit          failed;
  int          clk_edges;
  int          checks;
  logic [63:0] filler;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
    end
    $finish;
  endfunction

  function automatic logic [31:0] next_filler();
    filler ^= filler << 13;
    filler ^= filler >> 7;
    filler ^= filler << 17;
    return filler[63:32];
  endfunction

  // Plan back-to-back gates and gates after a gap, with random fields
  task automatic plan_gates();
    logic [31:0] value;
    int          start;
    start = 0;
    for (int gate = 0; gate < Gates; gate++) begin
      gate_start[gate] = start;
      value = next_filler();
      gate_index[gate] = value[15:0] + 16'(gate);
      gate_frame[gate] = value[31:16];
      value = next_filler();
      gate_number[gate] = value[9:0];
      gate_mark[gate] = value[31:29] == 3'd0;
      gate_noise[gate] = value[27:14];
      value = next_filler();
      start += GateCycles + (value[1:0] == 2'd0 ? int'(value[9:2]) : 0);
    end
    cycles = start + LastDescriptorCycle + 1;
  endtask

  // Drive the stage inputs of one cycle, with filler in every field not qualified
  task automatic apply_cycle(int cycle);
    logic [31:0] value;
    value = next_filler();
    gate_complete = 1'b0;
    complete_index = value[15:0];
    complete_frame = value[31:16];
    value = next_filler();
    complete_gate = value[9:0];
    complete_mark = value[10];
    cand_noise = value[27:14];
    score_start = 1'b0;
    cand_first = 1'b0;
    gate_done = 1'b0;
    for (int gate = 0; gate < Gates; gate++) begin
      case (cycle - gate_start[gate])
        CompleteCycle: begin
          gate_complete = 1'b1;
          complete_index = gate_index[gate];
          complete_frame = gate_frame[gate];
          complete_gate = gate_number[gate];
          complete_mark = gate_mark[gate];
        end
        ScoreStartCycle: score_start = 1'b1;
        FirstCandidateCycle: begin
          cand_first = 1'b1;
          cand_noise = gate_noise[gate];
        end
        GateDoneCycle: gate_done = 1'b1;
        default: ;
      endcase
    end
  endtask

  // Check the fields that each stage holds for a gate in this cycle
  task automatic check_cycle(int cycle);
    int age;
    for (int gate = 0; gate < Gates; gate++) begin
      age = cycle - gate_start[gate];

      // Scoring
      if (age == ScoreStartCycle && score_load !== gate_mark[gate])
        fail($sformatf("cycle %0d: gate %0d starts scoring with score_load %b, mark %b", cycle, gate, score_load,
                       gate_mark[gate]));
      if (age >= FirstShiftCycle && age <= LastShiftCycle && score_half !== gate_index[gate][0])
        fail($sformatf("cycle %0d: gate %0d shift %0d read from half %b, index %h", cycle, gate,
                       age - FirstShiftCycle, score_half, gate_index[gate]));

      // Resolver
      if (age == FirstCandidateCycle && resolve_load !== gate_mark[gate])
        fail($sformatf("cycle %0d: gate %0d reaches the resolver with resolve_load %b, mark %b", cycle, gate,
                       resolve_load, gate_mark[gate]));
      if (age > FirstCandidateCycle && age <= GateDoneCycle) begin
        if (done_index !== gate_index[gate] || done_frame !== gate_frame[gate] || done_gate !== gate_number[gate] ||
            done_noise !== gate_noise[gate] || done_mark !== gate_mark[gate])
          fail($sformatf("cycle %0d: gate %0d at timeline cycle %0d: index %h frame %h gate %0d noise %h mark %b expected, seen %h %h %0d %h %b",
                         cycle, gate, age, gate_index[gate], gate_frame[gate], gate_number[gate], gate_noise[gate],
                         gate_mark[gate], done_index, done_frame, done_gate, done_noise, done_mark));
        checks++;
      end

      // Descriptor writes
      if (age > GateDoneCycle && age <= LastDescriptorCycle &&
          (desc_gate !== gate_number[gate] || desc_slot !== gate_index[gate][3:0] ||
           desc_frame !== gate_frame[gate][4:0]))
        fail($sformatf("cycle %0d: gate %0d descriptors: gate %0d slot %0d frame %0d expected, seen %0d %0d %0d",
                       cycle, gate, gate_number[gate], gate_index[gate][3:0], gate_frame[gate][4:0], desc_gate,
                       desc_slot, desc_frame));
    end
  endtask

  task automatic watchdog();
    #((ResetCycles + LeadCycles + cycles + WatchdogMargin) * period_ns);
    fail($sformatf("watchdog: the run passed %0d cycles", clk_edges));
  endtask

  initial begin
    failed = 1'b0;
    filler = 64'h6a09_e667_f3bc_c908;
    clk = 1'b0;
    rst_n = 1'b0;
    clk_edges = 0;
    checks = 0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.68;
    if (period_ns <= 0.0)
      fail("+period_ns must be positive");
    drive_delay = period_ns / 8.0;

    plan_gates();
    apply_cycle(-1);
    $display("gate information: %0d gates over %0d cycles, clk %0.3f ns", Gates, cycles, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      watchdog();
    join_none

    // Reset, then idle lead-in
    repeat (ResetCycles) @(posedge clk);
    #(drive_delay) rst_n = 1'b1;
    repeat (LeadCycles) @(posedge clk);

    // One timeline cycle per clk cycle, checked mid-cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0)
        @(posedge clk);
      clk_edges = cycle + 1;
      #(drive_delay);
      apply_cycle(cycle);
      @(negedge clk);
      check_cycle(cycle);
      for (int gate = 0; gate < Gates; gate++) begin
        if (cycle - gate_start[gate] == GateDoneCycle && (gate + 1) % ProgressGates == 0)
          $display("cycle %0d: gate %0d done, %0d resolver cycles checked", cycle, gate, checks);
      end
    end

    $display("gate information: %0d gates, %0d resolver cycles checked", Gates, checks);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
