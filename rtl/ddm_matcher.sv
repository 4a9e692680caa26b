// Transmit pattern matcher

module ddm_matcher #(
  parameter int GUARD_TAPS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1791:0]      view,
  input  logic               start,
  input  logic               cfg_load,
  input  logic [27:0]        cfg_tx_off,
  /* verilator lint_off UNUSEDSIGNAL */
  // Guard slots beyond GUARD_TAPS are ignored
  input  logic [27:0]        cfg_guard_off,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               score_valid,
  output logic               score_first,
  output logic               score_last,
  output logic [6:0]         score_shift,
  output logic signed [17:0] score
);

  localparam int TxTaps = 4;
  localparam int Taps = TxTaps + GUARD_TAPS;
  localparam int Bins = 128;
  localparam int Width = 14;
  localparam int Groups = 8;
  localparam int GroupBins = Bins / Groups;
  localparam logic [6:0] LastShift = 7'd127;

  logic [6:0] cfg_offset [Taps];
  logic [6:0] tap_offset [Taps];
  logic [6:0] tap_address [Taps];

  logic       reading;
  logic [6:0] read_shift;

  logic [Width-1:0] group_bins [Groups][GroupBins];
  logic [Width-1:0] candidate [Taps][Groups];
  logic [2:0]       group_address [Taps];
  logic [Width-1:0] tap_value [Taps];

  logic       candidate_valid;
  logic [6:0] candidate_shift;
  logic       tap_valid;
  logic [6:0] tap_shift;

  logic [15:0]        tx_sum;
  logic [15:0]        guard_sum;
  logic signed [17:0] tap_score;

  // Check the guard tap range
  initial begin
    assert (GUARD_TAPS >= 1 && GUARD_TAPS <= 4);
  end

  // Split the configured offsets into taps
  always_comb begin
    for (int t = 0; t < TxTaps; t++) begin
      cfg_offset[t] = cfg_tx_off[7*t +: 7];
    end
    for (int g = 0; g < GUARD_TAPS; g++) begin
      cfg_offset[TxTaps+g] = cfg_guard_off[7*g +: 7];
    end
  end

  // Load offsets at start and step the read addresses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < Taps; t++) begin
        tap_offset[t] <= '0;
        tap_address[t] <= '0;
      end
    end else if (start) begin
      for (int t = 0; t < Taps; t++) begin
        if (cfg_load) begin
          tap_offset[t] <= cfg_offset[t];
          tap_address[t] <= cfg_offset[t];
        end else begin
          tap_address[t] <= tap_offset[t];
        end
      end
    end else if (reading) begin
      for (int t = 0; t < Taps; t++) begin
        tap_address[t] <= tap_address[t] + 7'd1;
      end
    end
  end

  // Count the shifts of a gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_shift <= '0;
    end else if (start) begin
      reading <= 1'b1;
      read_shift <= '0;
    end else if (reading) begin
      reading <= read_shift != LastShift;
      read_shift <= read_shift + 7'd1;
    end
  end

  // Arrange the view as groups of 16 bins
  always_comb begin
    for (int j = 0; j < Groups; j++) begin
      for (int i = 0; i < GroupBins; i++) begin
        group_bins[j][i] = view[Width*(GroupBins*j+i) +: Width];
      end
    end
  end

  // Select one bin of every group per tap
  always_ff @(posedge clk) begin
    for (int t = 0; t < Taps; t++) begin
      for (int j = 0; j < Groups; j++) begin
        candidate[t][j] <= group_bins[j][tap_address[t][3:0]];
      end
      group_address[t] <= tap_address[t][6:4];
    end
    candidate_shift <= read_shift;
  end

  // Select the group per tap
  always_ff @(posedge clk) begin
    for (int t = 0; t < Taps; t++) begin
      tap_value[t] <= candidate[t][group_address[t]];
    end
    tap_shift <= candidate_shift;
  end

  // Add transmit taps and subtract guard taps
  always_comb begin
    tx_sum = '0;
    for (int t = 0; t < TxTaps; t++) begin
      tx_sum = tx_sum + 16'(tap_value[t]);
    end
    guard_sum = '0;
    for (int g = 0; g < GUARD_TAPS; g++) begin
      guard_sum = guard_sum + 16'(tap_value[TxTaps+g]);
    end
    tap_score = signed'(18'(tx_sum)) - signed'(18'(guard_sum));
  end

  always_ff @(posedge clk) begin
    score <= tap_score;
    score_shift <= tap_shift;
  end

  // Pipeline the shift flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      tap_valid <= 1'b0;
      score_valid <= 1'b0;
      score_first <= 1'b0;
      score_last <= 1'b0;
    end else begin
      candidate_valid <= reading;
      tap_valid <= candidate_valid;
      score_valid <= tap_valid;
      score_first <= tap_valid && tap_shift == '0;
      score_last <= tap_valid && tap_shift == LastShift;
    end
  end

endmodule
