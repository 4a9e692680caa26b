// Gate information pipeline

module ddm_gate_info (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        gate_complete,
  input  logic [15:0] complete_index,
  input  logic [15:0] complete_frame,
  input  logic [9:0]  complete_gate,
  input  logic        complete_mark,

  input  logic        score_start,
  output logic        score_load,
  output logic        score_half,

  input  logic        cand_first,
  input  logic [13:0] cand_noise,
  output logic        resolve_load,

  input  logic        gate_done,
  output logic [15:0] done_index,
  output logic [15:0] done_frame,
  output logic [9:0]  done_gate,
  output logic [13:0] done_noise,
  output logic        done_mark,

  output logic [9:0]  desc_gate,
  output logic [3:0]  desc_slot,
  output logic [4:0]  desc_frame
);

  // Hold the completed gate until it starts scoring and reaches the resolver
  logic [15:0] score_index;
  logic [15:0] score_frame;
  logic [9:0]  score_gate;
  logic        score_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_mark <= 1'b0;
      score_half <= 1'b0;
    end else begin
      if (gate_complete) begin
        score_mark <= complete_mark;
      end
      if (score_start) begin
        score_half <= score_index[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gate_complete) begin
      score_index <= complete_index;
      score_frame <= complete_frame;
      score_gate <= complete_gate;
    end
  end

  assign score_load = score_mark;
  assign resolve_load = score_mark;

  // Move to the resolver stage at its first candidate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_mark <= 1'b0;
    end else if (cand_first) begin
      done_mark <= score_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_first) begin
      done_index <= score_index;
      done_frame <= score_frame;
      done_gate <= score_gate;
      done_noise <= cand_noise;
    end
  end

  // Keep the fields of the gate whose descriptors are being written
  always_ff @(posedge clk) begin
    if (gate_done) begin
      desc_gate <= done_gate;
      desc_slot <= done_index[3:0];
      desc_frame <= done_frame[4:0];
    end
  end

endmodule
