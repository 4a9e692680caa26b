// Beat magnitude and gate sum

module ddm_magnitude (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [6:0]   beat_bin,
  input  logic [127:0] beat_data,
  input  logic [3:0]   beat_mag_shift,
  output logic         mag_valid,
  output logic [6:0]   mag_bin,
  output logic [13:0]  mag_value,
  output logic         sum_valid,
  output logic [20:0]  gate_sum
);

  localparam int Channels = 4;
  localparam logic [6:0] LastBin = 7'd127;
  localparam logic [13:0] MagnitudeLimit = 14'h3fff;

  logic [15:0] ones_i [Channels];
  logic [15:0] ones_q [Channels];
  logic        negative_i [Channels];
  logic        negative_q [Channels];
  logic [17:0] difference [Channels];
  logic [15:0] i_larger_magnitude [Channels];
  logic [15:0] q_larger_magnitude [Channels];
  logic [15:0] channel_magnitude [Channels];

  logic        stage_valid;
  logic [6:0]  stage_bin;
  logic [3:0]  stage_shift;
  logic [15:0] stage_magnitude [Channels];

  logic [17:0] beat_total;
  logic [17:0] shifted_total;
  logic [13:0] beat_magnitude;

  logic [20:0] base_sum;
  logic [14:0] low_sum;
  logic [6:0]  high_carried;
  logic [20:0] running_sum;

  // Approximate each channel as max plus half of min
  // The absolute values stay in ones' complement and the +1 of a negative
  // input is folded into each adder, so the compare and both candidate
  // sums run in parallel instead of behind a negate.
  always_comb begin
    for (int ch = 0; ch < Channels; ch++) begin
      negative_i[ch] = beat_data[32*ch+15];
      negative_q[ch] = beat_data[32*ch+31];
      ones_i[ch] = beat_data[32*ch +: 16] ^ {16{negative_i[ch]}};
      ones_q[ch] = beat_data[32*ch+16 +: 16] ^ {16{negative_q[ch]}};
      difference[ch] = 18'(ones_i[ch]) + 18'(negative_i[ch]) - 18'(ones_q[ch]) - 18'(negative_q[ch]);
      i_larger_magnitude[ch] = ones_i[ch] + 16'(negative_i[ch]) + (ones_q[ch] >> 1) + 16'(negative_q[ch] && ones_q[ch][0]);
      q_larger_magnitude[ch] = ones_q[ch] + 16'(negative_q[ch]) + (ones_i[ch] >> 1) + 16'(negative_i[ch] && ones_i[ch][0]);
      if (difference[ch][17]) begin
        channel_magnitude[ch] = q_larger_magnitude[ch];
      end else begin
        channel_magnitude[ch] = i_larger_magnitude[ch];
      end
    end
  end

  // Register channel magnitudes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_bin <= beat_bin;
    stage_shift <= beat_mag_shift;
    stage_magnitude <= channel_magnitude;
  end

  // Sum, scale and saturate
  always_comb begin
    beat_total = 18'(stage_magnitude[0]) + 18'(stage_magnitude[1]) + 18'(stage_magnitude[2]) + 18'(stage_magnitude[3]);
    shifted_total = beat_total >> stage_shift;
    if (shifted_total > 18'(MagnitudeLimit)) begin
      beat_magnitude = MagnitudeLimit;
    end else begin
      beat_magnitude = shifted_total[13:0];
    end
  end

  // Restart the gate sum at bin 0
  // Only the low 14 bits wait for the new magnitude, and the upper bits
  // select a precomputed increment on the carry out.
  always_comb begin
    base_sum = (stage_bin == '0) ? '0 : gate_sum;
    low_sum = 15'(base_sum[13:0]) + 15'(beat_magnitude);
    high_carried = base_sum[20:14] + 7'd1;
    running_sum[13:0] = low_sum[13:0];
    running_sum[20:14] = low_sum[14] ? high_carried : base_sum[20:14];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      mag_valid <= stage_valid;
      sum_valid <= stage_valid && stage_bin == LastBin;
    end
  end

  always_ff @(posedge clk) begin
    mag_bin <= stage_bin;
    mag_value <= beat_magnitude;
  end

  // Accumulate valid beats only
  always_ff @(posedge clk) begin
    if (stage_valid) begin
      gate_sum <= running_sum;
    end
  end

endmodule
