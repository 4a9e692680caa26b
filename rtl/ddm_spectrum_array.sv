// Double-buffered spectrum array

module ddm_spectrum_array (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          wr_valid,
  input  logic [6:0]    wr_bin,
  input  logic          wr_half,
  input  logic [13:0]   wr_value,
  input  logic          rd_half,
  output logic [1791:0] view
);

  localparam int Bins = 128;
  localparam int Width = 14;
  localparam int GroupWidth = 7;
  localparam int Groups = Width / GroupWidth;

  logic [Bins*Width-1:0] half_data [2];

  // Store each row group behind its own clock gate
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar bin = 0; bin < Bins; bin++) begin : g_bin
      logic row_enable;

      assign row_enable = wr_valid && wr_bin == 7'(bin) && wr_half == 1'(half);

      for (genvar group = 0; group < Groups; group++) begin : g_group
        logic                  group_clk;
        logic [GroupWidth-1:0] stored;

        ddm_clock_gate u_gate (
          .clk(clk),
          .enable(row_enable),
          .scan_en(scan_en),
          .gated_clk(group_clk)
        );

        always_ff @(posedge group_clk) begin
          stored <= wr_value[GroupWidth*group +: GroupWidth];
        end

        assign half_data[half][Width*bin+GroupWidth*group +: GroupWidth] = stored;
      end
    end
  end

  // Present the half being scored
  assign view = rd_half ? half_data[1] : half_data[0];

endmodule
