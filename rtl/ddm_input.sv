// Input stage

module ddm_input (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_sof,
  input  logic [127:0] in_data,

  input  logic         commit_staged,
  input  logic         cfg_enable,
  input  logic [3:0]   cfg_mag_shift,
  output logic         commit_done,
  output logic         frame_close,

  input  logic [15:0]  extract_gate,
  input  logic         extract_active,
  input  logic         extract_load,
  output logic         retire,

  output logic         wr_valid,
  output logic [3:0]   wr_index,
  output logic [6:0]   wr_bin,
  output logic [127:0] wr_data,

  output logic         beat_valid,
  output logic [6:0]   beat_bin,
  output logic [127:0] beat_data,
  output logic [3:0]   beat_mag_shift,
  output logic         array_half,

  output logic         gate_complete,
  output logic [15:0]  gate_index,
  output logic [15:0]  frame_number,
  output logic [9:0]   gate_number,
  output logic         gate_mark,

  output logic         enabled,
  output logic [15:0]  stray_count
);

  localparam logic [6:0] LastBin = 7'd127;
  localparam logic [15:0] RetireLag = 16'd15;

  // Port registers
  logic         port_valid;
  logic         port_sof;
  logic [127:0] port_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sof <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_sof <= in_sof;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= in_data;
  end

  // Decide whether the staged commit loads with this beat
  logic       loaded;
  logic [3:0] mag_shift;
  logic       sof_beat;
  logic       fresh;
  logic       load_beat;
  logic       load_idle;
  logic       beat_enable;

  assign sof_beat = port_valid & port_sof;
  assign fresh = commit_staged & ~loaded;
  assign load_beat = sof_beat & fresh & (enabled | cfg_enable);
  assign load_idle = fresh & ~enabled & ~cfg_enable;
  assign beat_enable = load_beat ? cfg_enable : enabled;

  // Classify the beat
  logic       accept;
  logic       frame_start;
  logic [6:0] bin_count;
  logic [6:0] current_bin;
  logic       first_bin;
  logic       frame_seen;

  assign accept = port_valid & beat_enable;
  assign frame_start = accept & port_sof;
  assign current_bin = port_sof ? 7'd0 : bin_count;
  assign first_bin = accept & (current_bin == 7'd0);
  assign gate_complete = accept & (current_bin == LastBin);

  // Check the lag of extraction at every first bin
  logic [15:0] lag;

  assign lag = gate_index - extract_gate;
  assign retire = first_bin & (lag >= RetireLag);

  // Track the commit through its load
  logic mark_pending;
  logic disable_wait;
  logic pipeline_empty;
  logic disable_done;

  assign pipeline_empty = (extract_gate == gate_index) & ~extract_active;
  assign disable_done = disable_wait & pipeline_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      mag_shift <= '0;
      loaded <= 1'b0;
      mark_pending <= 1'b0;
      disable_wait <= 1'b0;
      commit_done <= 1'b0;
      frame_close <= 1'b0;
    end else begin
      loaded <= commit_staged & (loaded | load_beat | load_idle);
      if (load_beat | load_idle) begin
        enabled <= cfg_enable;
        mag_shift <= cfg_mag_shift;
      end
      if (load_beat & cfg_enable) begin
        mark_pending <= 1'b1;
      end else if (gate_complete) begin
        mark_pending <= 1'b0;
      end
      if (load_beat & ~cfg_enable) begin
        disable_wait <= 1'b1;
      end else if (disable_done) begin
        disable_wait <= 1'b0;
      end
      commit_done <= extract_load | disable_done | load_idle;
      frame_close <= disable_done;
    end
  end

  // Count bins, gates and frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count <= '0;
      gate_index <= '0;
      gate_number <= '0;
      frame_number <= '0;
      frame_seen <= 1'b0;
    end else begin
      if (accept) begin
        bin_count <= current_bin + 7'd1;
      end
      if (gate_complete) begin
        gate_index <= gate_index + 16'd1;
      end
      if (frame_start) begin
        gate_number <= '0;
        frame_seen <= 1'b1;
        frame_number <= frame_seen ? frame_number + 16'd1 : 16'd0;
      end else if (gate_complete) begin
        gate_number <= gate_number + 10'd1;
      end
    end
  end

  assign gate_mark = mark_pending;

  // Count dropped beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stray_count <= '0;
    end else if (port_valid & ~accept) begin
      stray_count <= stray_count + 16'd1;
    end
  end

  // Write the buffer and feed the magnitude stage
  assign wr_valid = accept;
  assign wr_index = gate_index[3:0];
  assign wr_bin = current_bin;
  assign wr_data = port_data;

  assign beat_valid = accept;
  assign beat_bin = current_bin;
  assign beat_data = port_data;
  assign beat_mag_shift = load_beat ? cfg_mag_shift : mag_shift;

  // Delay the half to the array write
  logic half_stage;

  always_ff @(posedge clk) begin
    half_stage <= gate_index[0];
    array_half <= half_stage;
  end

endmodule
