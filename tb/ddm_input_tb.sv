// Input stage unit testbench
`timescale 1ns/1ps

module ddm_input_tb;

  localparam int ResetCycles = 4;
  localparam int LeadCycles = 2;
  localparam int StrayBeats = 5;
  localparam longint StagedCycles = 10;
  localparam longint Bins = 128;
  localparam int IndexRange = 65536;
  localparam longint GateNumberRange = 1024;
  localparam int RetireLag = 15;
  localparam longint LagCycle = 17;
  localparam int WrapGates = 40;
  localparam int WatchdogMargin = 256;
  localparam longint ProgressGates = 8192;
  localparam logic [3:0] MagShift = 4'd3;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_sof;
  logic [127:0] in_data;
  logic         commit_staged;
  logic         cfg_enable;
  logic [3:0]   cfg_mag_shift;
  logic         commit_done;
  logic         frame_close;
  logic [15:0]  extract_gate;
  logic         extract_active;
  logic         extract_load;
  logic         retire;
  logic         wr_valid;
  logic [3:0]   wr_index;
  logic [6:0]   wr_bin;
  logic [127:0] wr_data;
  logic         beat_valid;
  logic [6:0]   beat_bin;
  logic [127:0] beat_data;
  logic [3:0]   beat_mag_shift;
  logic         array_half;
  logic         gate_complete;
  logic [15:0]  gate_index;
  logic [15:0]  frame_number;
  logic [9:0]   gate_number;
  logic         gate_mark;
  logic         enabled;
  logic [15:0]  stray_count;

  ddm_input dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_sof         (in_sof),
    .in_data        (in_data),
    .commit_staged  (commit_staged),
    .cfg_enable     (cfg_enable),
    .cfg_mag_shift  (cfg_mag_shift),
    .commit_done    (commit_done),
    .frame_close    (frame_close),
    .extract_gate   (extract_gate),
    .extract_active (extract_active),
    .extract_load   (extract_load),
    .retire         (retire),
    .wr_valid       (wr_valid),
    .wr_index       (wr_index),
    .wr_bin         (wr_bin),
    .wr_data        (wr_data),
    .beat_valid     (beat_valid),
    .beat_bin       (beat_bin),
    .beat_data      (beat_data),
    .beat_mag_shift (beat_mag_shift),
    .array_half     (array_half),
    .gate_complete  (gate_complete),
    .gate_index     (gate_index),
    .frame_number   (frame_number),
    .gate_number    (gate_number),
    .gate_mark      (gate_mark),
    .enabled        (enabled),
    .stray_count    (stray_count)
  );

  real          period_ns;
  real          drive_delay;
  int           gates;
  longint       beats;
  bit           failed;
  longint       clk_edges;
  int           retires;
  logic [127:0] port_word;
  logic [63:0]  filler;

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

  function automatic logic [127:0] next_word();
    return {next_filler(), next_filler(), next_filler(), next_filler()};
  endfunction

  // Hold extraction at the last multiple of LagCycle gates, so that its lag runs from 0 to 16
  function automatic logic [15:0] extraction_gate(longint gate);
    return 16'(gate - gate % LagCycle);
  endfunction

  // Check a beat in its port-register cycle
  task automatic check_beat(longint beat, logic [15:0] extraction);
    longint      gate;
    longint      position;
    logic [15:0] index;
    logic [15:0] lag;
    bit          expect_retire;

    gate = beat / Bins;
    position = beat % Bins;
    index = 16'(gate);
    lag = index - extraction;
    expect_retire = position == 0 && int'(lag) >= RetireLag;

    if ($isunknown({retire, wr_valid, wr_index, wr_bin, beat_valid, beat_bin, gate_complete, gate_index,
                    gate_number, frame_number, gate_mark, commit_done, frame_close, stray_count}))
      fail($sformatf("beat %0d: unknown output", beat));
    if (wr_valid !== 1'b1 || beat_valid !== 1'b1)
      fail($sformatf("beat %0d: wr_valid %b beat_valid %b, the beat is not accepted", beat, wr_valid, beat_valid));
    if (wr_bin !== 7'(position) || beat_bin !== 7'(position))
      fail($sformatf("beat %0d: bin %0d expected, wr_bin %0d beat_bin %0d", beat, position, wr_bin, beat_bin));
    if (wr_index !== index[3:0])
      fail($sformatf("beat %0d: gate index %0d, wr_index %0d", beat, index, wr_index));
    if (wr_data !== port_word || beat_data !== port_word)
      fail($sformatf("beat %0d: data %h expected, wr_data %h beat_data %h", beat, port_word, wr_data, beat_data));
    if (beat_mag_shift !== MagShift)
      fail($sformatf("beat %0d: beat_mag_shift %0d, staged %0d", beat, beat_mag_shift, MagShift));
    if (gate_index !== index)
      fail($sformatf("beat %0d: gate_index %0d expected, seen %0d", beat, index, gate_index));
    if (gate_number !== 10'(gate % GateNumberRange) || frame_number !== 16'd0)
      fail($sformatf("beat %0d: gate number %0d in frame 0 expected, seen %0d in frame %0d", beat,
                     gate % GateNumberRange, gate_number, frame_number));
    if (gate_complete !== (position == Bins - 1))
      fail($sformatf("beat %0d: gate_complete %b at bin %0d", beat, gate_complete, position));
    if (gate_complete && gate_mark !== (gate == 0))
      fail($sformatf("beat %0d: gate %0d completes with gate_mark %b", beat, gate, gate_mark));
    if (beat > 0 && enabled !== 1'b1)
      fail($sformatf("beat %0d: enabled is %b", beat, enabled));
    if (stray_count !== 16'(StrayBeats))
      fail($sformatf("beat %0d: stray_count %0d, expected %0d", beat, stray_count, StrayBeats));
    if (commit_done !== 1'b0 || frame_close !== 1'b0)
      fail($sformatf("beat %0d: commit_done %b frame_close %b with no acknowledge due", beat, commit_done, frame_close));
    if (retire !== expect_retire)
      fail($sformatf("beat %0d: bin %0d of gate index %0d with extraction at %0d (lag %0d): retire %b expected, seen %b",
                     beat, position, index, extraction, lag, expect_retire, retire));
    if (retire)
      retires++;
  endtask

  task automatic watchdog();
    #((ResetCycles + LeadCycles + 2 * StrayBeats + beats + WatchdogMargin) * period_ns);
    fail($sformatf("watchdog: the run passed %0d cycles", clk_edges));
  endtask

  initial begin
    logic [15:0] extraction;

    failed = 1'b0;
    filler = 64'h2545_f491_4f6c_dd1d;
    clk = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_data = '0;
    commit_staged = 1'b0;
    cfg_enable = 1'b0;
    cfg_mag_shift = '0;
    extract_gate = '0;
    extract_active = 1'b0;
    extract_load = 1'b0;
    clk_edges = 0;
    retires = 0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.68;
    if (period_ns <= 0.0)
      fail("+period_ns must be positive");
    if (!$value$plusargs("gates=%d", gates))
      gates = IndexRange + WrapGates;
    if (gates < 1)
      fail("+gates must be positive");
    beats = longint'(gates) * Bins;
    drive_delay = period_ns / 8.0;
    $display("input stage: %0d gates in one frame, %0d beats, clk %0.3f ns", gates, beats, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      watchdog();
    join_none

    // Reset, then idle lead-in
    repeat (ResetCycles) @(posedge clk);
    #(drive_delay) rst_n = 1'b1;
    repeat (LeadCycles) @(posedge clk);

    // Stray beats while disabled, one of them with in_sof
    for (int position = 0; position < StrayBeats; position++) begin
      #(drive_delay);
      in_valid = 1'b1;
      in_sof = position == 2;
      in_data = next_word();
      @(negedge clk);
      if (wr_valid !== 1'b0 || beat_valid !== 1'b0)
        fail($sformatf("stray beat %0d: accepted while disabled", position));
      @(posedge clk);
    end
    #(drive_delay);
    in_valid = 1'b0;
    in_sof = 1'b0;
    @(posedge clk);

    // Stage an enabling commit, then send one frame of back-to-back gates
    #(drive_delay);
    commit_staged = 1'b1;
    cfg_enable = 1'b1;
    cfg_mag_shift = MagShift;
    @(posedge clk);
    for (longint cycle = 0; cycle <= beats; cycle++) begin
      clk_edges = cycle + 1;
      #(drive_delay);
      if (cycle == StagedCycles)
        commit_staged = 1'b0;

      // Extraction's gate for the beat in the port register
      extraction = extraction_gate(cycle > 0 ? (cycle - 1) / Bins : 0);
      extract_gate = extraction;
      port_word = in_data;
      if (cycle < beats) begin
        in_valid = 1'b1;
        in_sof = cycle == 0;
        in_data = next_word();
      end else begin
        in_valid = 1'b0;
        in_sof = 1'b0;
      end
      @(negedge clk);
      if (cycle > 0)
        check_beat(cycle - 1, extraction);
      if (cycle > 0 && cycle % Bins == 0 && (cycle / Bins) % ProgressGates == 0)
        $display("%0d gates completed, %0d retirements", cycle / Bins, retires);
      @(posedge clk);
    end

    // Gate index after the last gate
    #(drive_delay);
    @(negedge clk);
    if (gate_index !== 16'(gates))
      fail($sformatf("gate_index %0d after %0d gates, expected %0d", gate_index, gates, 16'(gates)));
    $display("input stage: %0d gates, gate_index %0d, %0d retirements", gates, gate_index, retires);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
