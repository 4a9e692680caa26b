// Candidate threshold stage

module ddm_peak (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sum_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // The noise estimate drops the low seven bits of the sum
  input  logic [20:0]        gate_sum,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               cfg_load,
  input  logic [7:0]         cfg_threshold,
  input  logic               score_valid,
  input  logic               score_first,
  input  logic               score_last,
  input  logic [6:0]         score_shift,
  input  logic signed [17:0] score,
  output logic               cand_strobe,
  output logic               cand_pass,
  output logic [3:0]         cand_pass_table,
  output logic [3:0]         cand_pass_kept,
  output logic               cand_first,
  output logic               cand_last,
  output logic [6:0]         cand_shift,
  output logic signed [17:0] cand_score,
  output logic [13:0]        cand_noise
);

  logic [7:0]  threshold_scale;
  logic        noise_loaded;
  logic [13:0] next_noise;
  logic [17:0] next_threshold;
  logic [13:0] active_noise;
  logic [17:0] active_threshold;

  /* verilator lint_off UNUSEDSIGNAL */
  // The threshold drops the low four bits of the product
  logic [21:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  localparam int Groups = 4;

  logic [13:0] gate_noise;
  logic [17:0] gate_threshold;
  logic        above;
  logic        pass;

  // Capture the scale and noise of the gate just summed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_scale <= '0;
      noise_loaded <= 1'b0;
      next_noise <= '0;
    end else begin
      noise_loaded <= sum_valid;
      if (sum_valid) begin
        next_noise <= gate_sum[20:7];
        if (cfg_load) begin
          threshold_scale <= cfg_threshold;
        end
      end
    end
  end

  // Scale the noise one cycle later
  assign product = 22'(next_noise) * 22'(threshold_scale);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_threshold <= '0;
    end else if (noise_loaded) begin
      next_threshold <= product[21:4];
    end
  end

  // Switch to the new gate at its first shift
  // The next sum arrives while the previous gate's last shifts are still
  // compared, so its values wait in the next copy until score_first.
  assign gate_noise = score_first ? next_noise : active_noise;
  assign gate_threshold = score_first ? next_threshold : active_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_noise <= '0;
      active_threshold <= '0;
    end else if (score_valid && score_first) begin
      active_noise <= next_noise;
      active_threshold <= next_threshold;
    end
  end

  // Compare signed score against unsigned threshold
  assign above = signed'({score[17], score}) > signed'({1'b0, gate_threshold});

  assign pass = score_valid && above;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_strobe <= 1'b0;
      cand_first <= 1'b0;
      cand_last <= 1'b0;
    end else begin
      cand_strobe <= score_valid;
      cand_first <= score_valid && score_first;
      cand_last <= score_valid && score_last;
    end
  end

  // Register the pass flag for the resolver's taps and a copy for each group of its bin
  // table and kept set. Each copy drives only its own group. Synthesis merges registers
  // with the same input, so each copy has a kept block of its own.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_pass <= 1'b0;
    end else begin
      cand_pass <= pass;
    end
  end

  for (genvar g = 0; g < Groups; g++) begin : g_pass
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cand_pass_table[g] <= 1'b0;
      end else begin
        cand_pass_table[g] <= pass;
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cand_pass_kept[g] <= 1'b0;
      end else begin
        cand_pass_kept[g] <= pass;
      end
    end
  end

  always_ff @(posedge clk) begin
    cand_shift <= score_shift;
    cand_score <= score;
    cand_noise <= gate_noise;
  end

endmodule
