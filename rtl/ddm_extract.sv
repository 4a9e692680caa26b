// Target record extraction

module ddm_extract (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [27:0]  cfg_tx_off,
  input  logic         retire,

  output logic [3:0]   table_slot,
  output logic         table_consume,
  input  logic         entry_valid,
  input  logic [15:0]  entry_index,
  input  logic [15:0]  entry_frame,
  input  logic [9:0]   entry_gate,
  input  logic [13:0]  entry_noise,
  input  logic [3:0]   entry_count,
  input  logic [15:0]  entry_first,
  input  logic         entry_mark,

  input  logic [15:0]  write_seq,
  input  logic         list_write,
  output logic         fetch_read,
  output logic [7:0]   fetch_address,
  input  logic [28:0]  fetch_data,

  output logic         rd_valid,
  output logic [3:0]   rd_index,
  output logic [6:0]   rd_bin,
  input  logic         rd_grant,
  input  logic         rd_data_valid,
  input  logic [127:0] rd_data,

  input  logic         out_ready,
  output logic         out_valid,
  output logic         out_last,
  output logic [127:0] out_data,

  output logic [15:0]  gate,
  output logic         active,
  output logic         load,
  output logic [15:0]  retired_count,
  output logic         retired_event
);

  localparam int Depth = 8;
  localparam logic [3:0] RecordWords = 4'd5;
  localparam logic [3:0] HeaderRoom = 4'd3;

  typedef enum logic [1:0] {
    Empty,
    Pending,
    Full
  } descriptor_state_t;

  // Gate registers
  logic [3:0]  count;
  logic [3:0]  fetched;
  logic [3:0]  issued;
  logic [27:0] tx_off;
  logic        draining;

  // Descriptor and record engine
  descriptor_state_t        desc_state;
  logic               busy;
  logic [1:0]         step;
  logic signed [17:0] record_score;
  logic [6:0]         record_shift;
  logic [2:0]         record_index;
  logic               record_last;

  logic [3:0] fill;

  // Look up the current gate
  logic entry_match;
  logic retiring;
  logic take_entry;
  logic enter;

  assign table_slot = gate[3:0];
  assign entry_match = entry_valid & (entry_index == gate);
  assign retiring = retire & ~draining;
  assign take_entry = ~active & entry_match;
  assign enter = take_entry & ~retiring;
  assign table_consume = take_entry;

  // Fetch, header and bin issue
  logic [15:0] fetch_seq;
  logic        written;
  logic        header_issue;
  logic        desc_free;
  logic        fetch;
  logic        bin_done;

  assign fetch_seq = entry_first + 16'(fetched);
  assign written = fetch_seq != write_seq;
  assign header_issue = (desc_state == Full) & ~busy & (fill <= HeaderRoom) & ~retiring;
  assign desc_free = (desc_state == Empty) | header_issue;
  assign fetch = active & (fetched < count) & written & desc_free & ~list_write & ~retiring;
  assign bin_done = busy & rd_grant & (step == 2'd3);

  assign fetch_read = fetch;
  assign fetch_address = fetch_seq[7:0];

  assign rd_valid = busy;
  assign rd_index = gate[3:0];
  assign rd_bin = record_shift + tx_off[7*step +: 7];

  // Finish the gate
  logic       finish;
  logic [3:0] dropped;

  always_comb begin
    if (!active) begin
      finish = retiring | (enter & (entry_count == 4'd0));
    end else begin
      finish = (retiring & ~busy) | (bin_done & (retiring | (issued == count)));
    end
  end

  always_comb begin
    if (!retiring) begin
      dropped = '0;
    end else if (active) begin
      dropped = count - issued;
    end else if (entry_match) begin
      dropped = entry_count;
    end else begin
      dropped = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate <= '0;
      active <= 1'b0;
      count <= '0;
      fetched <= '0;
      issued <= '0;
      draining <= 1'b0;
    end else begin
      if (finish) begin
        gate <= gate + 16'd1;
        active <= 1'b0;
        draining <= 1'b0;
      end else if (enter) begin
        active <= 1'b1;
      end else if (retiring) begin
        draining <= 1'b1;
      end
      if (enter) begin
        count <= entry_count;
        fetched <= '0;
        issued <= '0;
      end else if (retiring) begin
        count <= issued;
      end
      if (fetch) begin
        fetched <= fetched + 4'd1;
      end
      if (header_issue) begin
        issued <= issued + 4'd1;
      end
    end
  end

  // Load the offsets and acknowledge the commit with a marked gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_off <= '0;
      load <= 1'b0;
    end else begin
      load <= take_entry & entry_mark;
      if (take_entry & entry_mark) begin
        tx_off <= cfg_tx_off;
      end
    end
  end

  // Count retired records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retired_count <= '0;
      retired_event <= 1'b0;
    end else begin
      retired_event <= retiring;
      retired_count <= retired_count + 16'(dropped);
    end
  end

  // Step the descriptor register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_state <= Empty;
    end else if (retiring) begin
      desc_state <= Empty;
    end else if (fetch) begin
      desc_state <= Pending;
    end else if (header_issue) begin
      desc_state <= Empty;
    end else if (desc_state == Pending) begin
      desc_state <= Full;
    end
  end

  // Step the record engine through its four bins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (header_issue) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy & rd_grant) begin
      busy <= step != 2'd3;
      step <= step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_issue) begin
      record_score <= fetch_data[17:0];
      record_shift <= fetch_data[24:18];
      record_index <= fetch_data[27:25];
      record_last <= fetch_data[28];
    end
  end

  // Delay header and last-word marks to the buffer read latency
  logic [1:0] header_stage;
  logic [1:0] last_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_stage <= '0;
      last_stage <= '0;
    end else begin
      header_stage <= {header_stage[0], header_issue};
      last_stage <= {last_stage[0], bin_done};
    end
  end

  // Form the header from the record and the gate table
  logic [127:0] header_word;

  always_comb begin
    header_word = '0;
    header_word[17:0] = record_score;
    header_word[38:32] = record_shift;
    header_word[50:48] = record_index;
    header_word[51] = record_last;
    header_word[77:64] = entry_noise;
    header_word[105:96] = entry_gate;
    header_word[127:112] = entry_frame;
  end

  // Output FIFO
  logic [128:0] fifo_word [Depth];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   stored;
  logic         push;
  logic [128:0] push_word;
  logic         advance;
  logic         pop;

  assign push = header_stage[1] | rd_data_valid;
  assign push_word = header_stage[1] ? {1'b0, header_word} : {last_stage[1], rd_data};
  assign advance = ~out_valid | out_ready;
  assign pop = advance & (stored != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      stored <= stored + {3'd0, push} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_word[write_pointer] <= push_word;
    end
  end

  // Reserve room for a whole record at its header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      fill <= fill + (header_issue ? RecordWords : 4'd0) - {3'd0, pop};
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (advance) begin
      out_valid <= pop;
      if (pop) begin
        out_last <= fifo_word[read_pointer][128];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= fifo_word[read_pointer][127:0];
    end
  end

  // Interface rules
  always_ff @(posedge clk) begin
    assert (!(push && stored == 4'(Depth) && !pop));
    assert (fill <= 4'(Depth));
    assert (!(fetch_read && list_write));
  end

endmodule
