// Doppler bin conflict resolver

module ddm_resolver (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               cfg_load,
  input  logic [27:0]        cfg_tx_off,

  input  logic               cand_strobe,
  input  logic               cand_pass,
  input  logic               cand_first,
  input  logic               cand_last,
  input  logic [6:0]         cand_shift,
  input  logic signed [17:0] cand_score,

  output logic               gate_done,
  output logic [3:0]         gate_count,

  output logic               desc_valid,
  output logic [2:0]         desc_index,
  output logic               desc_last,
  output logic [6:0]         desc_shift,
  output logic signed [17:0] desc_score
);

  localparam int Bins = 128;
  localparam int Taps = 4;
  localparam int Slots = 32;
  localparam int Rows = 8;
  localparam int Columns = 16;

  typedef logic signed [17:0] score_t;

  logic gate_start;
  logic gate_end;
  logic update;

  assign gate_start = cand_strobe & cand_first;
  assign gate_end = cand_strobe & cand_last;
  assign update = cand_strobe & cand_pass;

  // Offset copy
  logic [Taps-1:0][6:0] tx_off;
  logic [Taps-1:0][6:0] offset;
  logic                 offset_load;

  assign offset_load = gate_start & cfg_load;
  assign offset = offset_load ? cfg_tx_off : tx_off;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_off <= '0;
    end else if (offset_load) begin
      tx_off <= cfg_tx_off;
    end
  end

  // Bin addresses, one-hot by row and column
  function automatic logic [Rows-1:0] row_of(input logic [2:0] row);
    return Rows'(1) << row;
  endfunction

  function automatic logic [Columns-1:0] column_of(input logic [3:0] column);
    return Columns'(1) << column;
  endfunction

  logic [Taps-1:0][6:0] next_bin;
  logic [Taps-1:0][6:0] after_bin;

  always_comb begin
    for (int t = 0; t < Taps; t++) begin
      next_bin[t] = offset[t] + 7'd1;
      after_bin[t] = offset[t] + 7'd2;
    end
  end

  logic [Taps-1:0][Rows-1:0]    read_row;
  logic [Taps-1:0][Columns-1:0] read_column;
  logic [Taps-1:0][Rows-1:0]    write_row_ahead;
  logic [Taps-1:0][Columns-1:0] write_column_ahead;
  logic [Taps-1:0][Rows-1:0]    write_row;
  logic [Taps-1:0][Columns-1:0] write_column;

  // Step the addresses one bin per shift from the gate start, so none depends on cand_shift.
  // The read made in the gate start cycle is discarded, so its address is free.
  always_ff @(posedge clk) begin
    for (int t = 0; t < Taps; t++) begin
      if (gate_start) begin
        write_row_ahead[t] <= row_of(next_bin[t][6:4]);
        write_column_ahead[t] <= column_of(next_bin[t][3:0]);
        read_row[t] <= row_of(after_bin[t][6:4]);
        read_column[t] <= column_of(after_bin[t][3:0]);
      end else begin
        write_row_ahead[t] <= read_row[t];
        write_column_ahead[t] <= read_column[t];
        read_column[t] <= {read_column[t][Columns-2:0], read_column[t][Columns-1]};
        if (read_column[t][Columns-1]) begin
          read_row[t] <= {read_row[t][Rows-2:0], read_row[t][Rows-1]};
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < Taps; t++) begin
      write_row[t] = gate_start ? row_of(offset[t][6:4]) : write_row_ahead[t];
      write_column[t] = gate_start ? column_of(offset[t][3:0]) : write_column_ahead[t];
    end
  end

  // Tap pairs whose bins meet one shift apart
  logic [Taps-1:0][Taps-1:0] adjacent;

  always_comb begin
    for (int a = 0; a < Taps; a++) begin
      for (int b = 0; b < Taps; b++) begin
        adjacent[a][b] = offset[b] == offset[a] + 7'd1;
      end
    end
  end

  // Bin table and the entries read for this shift
  logic [Bins-1:0]      bin_valid;
  score_t [Bins-1:0]    bin_score;
  logic [Bins-1:0][6:0] bin_owner;

  logic [Taps-1:0]      read_valid;
  score_t [Taps-1:0]    read_score;
  logic [Taps-1:0][6:0] read_owner;

  // Take every tap that beats its bin
  logic [Taps-1:0] occupied;
  logic [Taps-1:0] take;
  logic            enter;

  always_comb begin
    for (int t = 0; t < Taps; t++) begin
      occupied[t] = read_valid[t] & ~gate_start;
      take[t] = update & (~occupied[t] | (cand_score > read_score[t]));
    end
  end

  assign enter = &take;

  // Kept set
  logic [Slots-1:0]       kept_valid;
  logic [Slots-1:0][6:0]  kept_shift;
  score_t [Slots-1:0]     kept_score;
  logic [5:0]             kept_count;

  logic [Slots-1:0]            live;
  logic [Taps-1:0][Slots-1:0]  owned;
  logic [Taps-1:0]             held;
  logic [Slots-1:0]            evict;

  assign live = kept_valid & {Slots{~gate_start}};

  // Match the previous owner of each bin
  always_comb begin
    evict = '0;
    for (int t = 0; t < Taps; t++) begin
      for (int j = 0; j < Slots; j++) begin
        owned[t][j] = occupied[t] & live[j] & (kept_shift[j] == read_owner[t]);
      end
      held[t] = |owned[t];
      evict = evict | (owned[t] & {Slots{take[t]}});
    end
  end

  // Place a new entry in the lowest free slot
  logic [Slots-1:0] vacant;
  logic             full;
  logic [Slots-1:0] slot;
  logic [Slots-1:0] fill;

  // Find the free slot from the registered set to keep the search off the update path.
  assign vacant = ~kept_valid & (kept_valid + 32'd1);
  assign full = &kept_valid;

  // A full set covers every bin, so the owner of tap 0 is always evicted and its slot is reused.
  always_comb begin
    if (gate_start) begin
      slot = Slots'(1);
    end else if (full) begin
      slot = owned[0];
    end else begin
      slot = vacant;
    end
  end

  assign fill = slot & {Slots{enter}};

  logic [Slots-1:0]      kept_valid_next;
  logic [Slots-1:0][6:0] kept_shift_next;
  score_t [Slots-1:0]    kept_score_next;

  always_comb begin
    kept_valid_next = (live & ~evict) | fill;
    for (int j = 0; j < Slots; j++) begin
      kept_shift_next[j] = fill[j] ? cand_shift : kept_shift[j];
      kept_score_next[j] = fill[j] ? cand_score : kept_score[j];
    end
  end

  // Compare the candidate with every kept entry for the selection order.
  // Kept entries all have lower shifts, so a tie goes to the kept entry.
  logic [Slots-1:0] outranks;

  always_comb begin
    for (int j = 0; j < Slots; j++) begin
      outranks[j] = cand_score > kept_score[j];
    end
  end

  // Count evictions once per entry
  logic [Taps-1:0] dropped;
  logic [2:0]      drop_count;
  logic [5:0]      kept_count_next;
  logic [3:0]      top_count;

  always_comb begin
    drop_count = '0;
    for (int t = 0; t < Taps; t++) begin
      dropped[t] = take[t] & held[t];
      for (int u = 0; u < t; u++) begin
        if (dropped[u] && read_owner[u] == read_owner[t]) begin
          dropped[t] = 1'b0;
        end
      end
      drop_count = drop_count + {2'd0, dropped[t]};
    end
  end

  assign kept_count_next = (gate_start ? 6'd0 : kept_count) + {5'd0, enter} - {3'd0, drop_count};
  assign top_count = (kept_count_next > 6'd8) ? 4'd8 : kept_count_next[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= '0;
      kept_count <= '0;
    end else if (gate_end) begin
      kept_valid <= '0;
      kept_count <= '0;
    end else begin
      kept_valid <= kept_valid_next;
      kept_count <= kept_count_next;
    end
  end

  always_ff @(posedge clk) begin
    kept_shift <= kept_shift_next;
    kept_score <= kept_score_next;
  end

  // Write the taken bins
  logic [Bins-1:0] bin_write;

  always_comb begin
    for (int b = 0; b < Bins; b++) begin
      bin_write[b] = 1'b0;
      for (int t = 0; t < Taps; t++) begin
        bin_write[b] = bin_write[b] | (take[t] & write_row[t][b / Columns] & write_column[t][b % Columns]);
      end
    end
  end

  // Clear the table in the same edge as the first writes of a gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= '0;
    end else begin
      bin_valid <= bin_write | (bin_valid & {Bins{~gate_start}});
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < Bins; b++) begin
      if (bin_write[b]) begin
        bin_score[b] <= cand_score;
        bin_owner[b] <= cand_shift;
      end
    end
  end

  // Read the next shift, forwarding this shift's writes
  logic [Taps-1:0]      forward;
  logic [Taps-1:0]      found_valid;
  score_t [Taps-1:0]    found_score;
  logic [Taps-1:0][6:0] found_owner;

  always_comb begin
    for (int a = 0; a < Taps; a++) begin
      forward[a] = |(adjacent[a] & take);
      found_valid[a] = 1'b0;
      found_score[a] = '0;
      found_owner[a] = '0;
      for (int b = 0; b < Bins; b++) begin
        if (read_row[a][b / Columns] && read_column[a][b % Columns]) begin
          found_valid[a] = found_valid[a] | bin_valid[b];
          found_score[a] = found_score[a] | bin_score[b];
          found_owner[a] = found_owner[a] | bin_owner[b];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      for (int a = 0; a < Taps; a++) begin
        read_valid[a] <= forward[a] | (found_valid[a] & ~gate_start);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < Taps; a++) begin
      read_score[a] <= forward[a] ? cand_score : found_score[a];
      read_owner[a] <= forward[a] ? cand_shift : found_owner[a];
    end
  end

  // Report the gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_done <= 1'b0;
      gate_count <= '0;
    end else begin
      gate_done <= gate_end;
      if (gate_end) begin
        gate_count <= top_count;
      end
    end
  end

  // Select the strongest eight
  ddm_resolver_select select (
    .clk        (clk),
    .rst_n      (rst_n),
    .fill       (fill),
    .outranks   (outranks),
    .load       (gate_end),
    .load_count (top_count),
    .load_valid (kept_valid_next),
    .load_shift (kept_shift_next),
    .load_score (kept_score_next),
    .desc_valid (desc_valid),
    .desc_index (desc_index),
    .desc_last  (desc_last),
    .desc_shift (desc_shift),
    .desc_score (desc_score)
  );

endmodule
