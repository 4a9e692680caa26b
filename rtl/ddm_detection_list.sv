// Detection list and gate table

module ddm_detection_list (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               desc_valid,
  input  logic [2:0]         desc_index,
  input  logic               desc_last,
  input  logic [6:0]         desc_shift,
  input  logic signed [17:0] desc_score,
  input  logic [9:0]         desc_gate,
  input  logic [3:0]         desc_slot,
  input  logic [4:0]         desc_frame,

  input  logic               gate_done,
  input  logic [3:0]         gate_count,
  input  logic [15:0]        done_index,
  input  logic [15:0]        done_frame,
  input  logic [9:0]         done_gate,
  input  logic [13:0]        done_noise,
  input  logic               done_mark,
  input  logic               frame_close,

  input  logic [3:0]         table_slot,
  input  logic               table_consume,
  output logic               entry_valid,
  output logic [15:0]        entry_index,
  output logic [15:0]        entry_frame,
  output logic [9:0]         entry_gate,
  output logic [13:0]        entry_noise,
  output logic [3:0]         entry_count,
  output logic [15:0]        entry_first,
  output logic               entry_mark,

  input  logic               fetch_read,
  input  logic [7:0]         fetch_address,
  output logic [28:0]        fetch_data,
  output logic [15:0]        write_seq,

  input  logic               list_request,
  input  logic [15:0]        list_seq,
  output logic               list_done,
  output logic [47:0]        list_data,
  output logic               list_held,
  output logic               list_overwritten,

  output logic [15:0]        frame_number,
  output logic [15:0]        frame_start,
  output logic [15:0]        frame_count,
  output logic               frame_event
);

  localparam int Slots = 16;
  localparam logic [15:0] RingDepth = 16'd256;
  localparam logic [15:0] HalfRange = 16'd32768;

  // Arbitrate resolver write, extraction read, host read
  logic        host_served;
  logic        host_pending;
  logic        host_grant;
  logic [15:0] host_age;
  logic        host_held;
  logic        host_overwritten;
  logic        host_read;

  assign host_pending = list_request & ~host_served;
  assign host_grant = host_pending & ~desc_valid & ~fetch_read;
  assign host_age = write_seq - list_seq;
  assign host_held = (host_age != 16'd0) & (host_age <= RingDepth);
  assign host_overwritten = (host_age > RingDepth) & (host_age <= HalfRange);
  assign host_read = host_grant & host_held;

  // Ring macro
  logic        ram_select;
  logic        ram_read;
  logic [7:0]  ram_address;
  logic [47:0] ram_write_data;
  logic [47:0] ram_read_data;

  assign ram_read = ~desc_valid & (fetch_read | host_read);
  assign ram_select = desc_valid | ram_read;

  always_comb begin
    if (desc_valid) begin
      ram_address = write_seq[7:0];
    end else if (fetch_read) begin
      ram_address = fetch_address;
    end else begin
      ram_address = list_seq[7:0];
    end
  end

  assign ram_write_data = {desc_frame, desc_slot, desc_gate, desc_last, desc_index, desc_shift, desc_score};

  ddm_sram_256x48 u_ram (
    .clk        (clk),
    .select     (ram_select),
    .write      (desc_valid),
    .read       (ram_read),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // Count descriptors written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seq <= '0;
    end else if (desc_valid) begin
      write_seq <= write_seq + 16'd1;
    end
  end

  // Register read data one cycle after the address
  logic fetch_stage;
  logic host_stage;
  logic held_stage;
  logic overwritten_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stage <= 1'b0;
      host_stage <= 1'b0;
      held_stage <= 1'b0;
      overwritten_stage <= 1'b0;
      host_served <= 1'b0;
      list_done <= 1'b0;
      list_held <= 1'b0;
      list_overwritten <= 1'b0;
    end else begin
      fetch_stage <= fetch_read & ~desc_valid;
      host_stage <= host_grant;
      held_stage <= host_held;
      overwritten_stage <= host_overwritten;
      host_served <= list_request & (host_served | host_grant);
      list_done <= host_stage;
      if (host_stage) begin
        list_held <= held_stage;
        list_overwritten <= overwritten_stage;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_stage) begin
      fetch_data <= ram_read_data[28:0];
    end
    if (host_stage & held_stage) begin
      list_data <= ram_read_data;
    end
  end

  // Gate table, one entry per slot
  logic [Slots-1:0] table_valid;
  logic [15:0]      table_index [Slots];
  logic [15:0]      table_frame [Slots];
  logic [9:0]       table_gate [Slots];
  logic [13:0]      table_noise [Slots];
  logic [3:0]       table_count [Slots];
  logic [15:0]      table_first [Slots];
  logic [Slots-1:0] table_mark;
  logic [3:0]       done_slot;

  assign done_slot = done_index[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= '0;
      table_mark <= '0;
    end else begin
      for (int s = 0; s < Slots; s++) begin
        if (gate_done && done_slot == 4'(s)) begin
          table_valid[s] <= 1'b1;
          table_mark[s] <= done_mark;
        end else if (table_consume && table_slot == 4'(s)) begin
          table_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < Slots; s++) begin
      if (gate_done && done_slot == 4'(s)) begin
        table_index[s] <= done_index;
        table_frame[s] <= done_frame;
        table_gate[s] <= done_gate;
        table_noise[s] <= done_noise;
        table_count[s] <= gate_count;
        table_first[s] <= write_seq;
      end
    end
  end

  assign entry_valid = table_valid[table_slot];
  assign entry_index = table_index[table_slot];
  assign entry_frame = table_frame[table_slot];
  assign entry_gate = table_gate[table_slot];
  assign entry_noise = table_noise[table_slot];
  assign entry_count = table_count[table_slot];
  assign entry_first = table_first[table_slot];
  assign entry_mark = table_mark[table_slot];

  // Close a frame when the next frame's first gate is done, or at a disabling commit
  logic        open_valid;
  logic [15:0] open_frame;
  logic [15:0] open_start;
  logic        new_frame;
  logic        close;

  assign new_frame = gate_done & (~open_valid | (done_frame != open_frame));
  assign close = open_valid & ((gate_done & (done_frame != open_frame)) | frame_close);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_frame <= '0;
      open_start <= '0;
      frame_number <= '0;
      frame_start <= '0;
      frame_count <= '0;
      frame_event <= 1'b0;
    end else begin
      frame_event <= close;
      if (close) begin
        frame_number <= open_frame;
        frame_start <= open_start;
        frame_count <= write_seq - open_start;
      end
      if (new_frame) begin
        open_valid <= 1'b1;
        open_frame <= done_frame;
        open_start <= write_seq;
      end else if (frame_close) begin
        open_valid <= 1'b0;
      end
    end
  end

  // Interface rules
  always_ff @(posedge clk) begin
    assert (!(fetch_read && desc_valid));
    assert (!(gate_done && frame_close));
  end

endmodule
