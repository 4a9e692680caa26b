// Doppler bin conflict resolver

module ddm_resolver (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               cfg_load,
  input  logic [27:0]        cfg_tx_off,

  input  logic               score_first,
  input  logic               score_last,
  input  logic [6:0]         score_shift,
  input  logic signed [17:0] score,

  input  logic               cand_strobe,
  input  logic               cand_pass,
  input  logic [3:0]         cand_pass_table,
  input  logic [3:0]         cand_pass_kept,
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
  localparam int TableGroups = 4;
  localparam int TableGroupSize = 32;
  localparam int Taps = 4;
  localparam int Slots = 32;
  localparam int Rows = 8;
  localparam int Columns = 16;
  localparam int Groups = 4;
  localparam int GroupSize = 8;

  typedef logic signed [17:0] score_t;

  logic gate_start;
  logic gate_end;

  assign gate_start = cand_strobe & cand_first;
  assign gate_end = cand_strobe & cand_last;

  // Register copies of the last flag to clear the count, each group of the bin table and
  // each group of the kept set, and to load the holding set's step and each of its groups.
  // Each copy drives only its own group. Synthesis merges registers with the same input,
  // even bits of one kept block, so each copy has a kept block of its own.
  logic                   count_clear;
  logic [TableGroups-1:0] table_clear;
  logic [Groups-1:0]      kept_clear;
  logic                   hold_load;
  logic [Groups-1:0]      hold_group_load;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_clear <= 1'b0;
    end else begin
      count_clear <= score_last;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_load <= 1'b0;
    end else begin
      hold_load <= score_last;
    end
  end

  for (genvar q = 0; q < TableGroups; q++) begin : g_table_clear
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        table_clear[q] <= 1'b0;
      end else begin
        table_clear[q] <= score_last;
      end
    end
  end

  for (genvar g = 0; g < Groups; g++) begin : g_kept_clear
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        kept_clear[g] <= 1'b0;
      end else begin
        kept_clear[g] <= score_last;
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_group_load[g] <= 1'b0;
      end else begin
        hold_group_load[g] <= score_last;
      end
    end
  end

  // Offset copy
  logic [Taps-1:0][6:0] tx_off;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_off <= '0;
    end else if (gate_start && cfg_load) begin
      tx_off <= cfg_tx_off;
    end
  end

  // Set up a gate in the cycle before its shift 0, when its score arrives. The load
  // mark and the staged offsets of the gate are already stable in that cycle.
  logic [Taps-1:0][6:0] offset;
  logic [Taps-1:0][6:0] read_bin;

  assign offset = cfg_load ? cfg_tx_off : tx_off;

  always_comb begin
    for (int t = 0; t < Taps; t++) begin
      read_bin[t] = offset[t] + 7'd2;
    end
  end

  // Mark the tap pairs whose bins meet one and two shifts apart
  logic [Taps-1:0][Taps-1:0] adjacent_one;
  logic [Taps-1:0][Taps-1:0] adjacent_two;

  always_ff @(posedge clk) begin
    if (score_first) begin
      for (int a = 0; a < Taps; a++) begin
        for (int b = 0; b < Taps; b++) begin
          adjacent_one[a][b] <= offset[b] == offset[a] + 7'd1;
          adjacent_two[a][b] <= offset[b] == offset[a] + 7'd2;
        end
      end
    end
  end

  // Bin addresses, one-hot by row and column
  function automatic logic [Rows-1:0] row_of(input logic [2:0] row);
    return Rows'(1) << row;
  endfunction

  function automatic logic [Columns-1:0] column_of(input logic [3:0] column);
    return Columns'(1) << column;
  endfunction

  // Step the addresses one bin per shift. In the cycle of shift k the table
  // writes bin k + TX_OFF and reads bin k + 2 + TX_OFF.
  logic [Taps-1:0][Rows-1:0]    write_row;
  logic [Taps-1:0][Columns-1:0] write_column;
  logic [Taps-1:0][Rows-1:0]    read_row;
  logic [Taps-1:0][Columns-1:0] read_column;

  always_ff @(posedge clk) begin
    for (int t = 0; t < Taps; t++) begin
      if (score_first) begin
        write_row[t] <= row_of(offset[t][6:4]);
        write_column[t] <= column_of(offset[t][3:0]);
        read_row[t] <= row_of(read_bin[t][6:4]);
        read_column[t] <= column_of(read_bin[t][3:0]);
      end else begin
        write_column[t] <= {write_column[t][Columns-2:0], write_column[t][Columns-1]};
        if (write_column[t][Columns-1]) begin
          write_row[t] <= {write_row[t][Rows-2:0], write_row[t][Rows-1]};
        end
        read_column[t] <= {read_column[t][Columns-2:0], read_column[t][Columns-1]};
        if (read_column[t][Columns-1]) begin
          read_row[t] <= {read_row[t][Rows-2:0], read_row[t][Rows-1]};
        end
      end
    end
  end

  // Taps that the shift takes. The compare with the bins is made one cycle
  // ahead and holds if the shift passes the threshold.
  logic [Taps-1:0] claim;
  logic            claim_all;
  logic [Taps-1:0] take;
  logic            enter;

  assign take = claim & {Taps{cand_pass}};
  assign enter = claim_all & cand_pass;

  // Keep a copy of the compare and the candidate for each group of the kept set
  logic [Groups-1:0][Taps-1:0] kept_claim;
  logic [Groups-1:0]           kept_claim_all;
  score_t [Groups-1:0]         kept_cand_score;
  logic [Groups-1:0][6:0]      kept_cand_shift;

  // Keep a copy of the compare and the candidate for each group of the bin table, each
  // qualified by its own copy of the pass flag from the peak stage
  logic [TableGroups-1:0][Taps-1:0] table_claim;
  score_t [TableGroups-1:0]         table_score;
  logic [TableGroups-1:0][6:0]      table_shift;

  // Bin table
  logic [Bins-1:0]      bin_valid;
  score_t [Bins-1:0]    bin_score;
  logic [Bins-1:0][6:0] bin_owner;

  // Write the taken bins
  logic [Bins-1:0] bin_write;

  always_comb begin
    for (int b = 0; b < Bins; b++) begin
      bin_write[b] = 1'b0;
      for (int t = 0; t < Taps; t++) begin
        bin_write[b] = bin_write[b]
                     | (table_claim[b / TableGroupSize][t] & write_row[t][b / Columns] & write_column[t][b % Columns]);
      end
      bin_write[b] = bin_write[b] & cand_pass_table[b / TableGroupSize];
    end
  end

  // Clear the table with shift 127, so that shift 0 finds it empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= '0;
    end else begin
      for (int q = 0; q < TableGroups; q++) begin
        if (table_clear[q]) begin
          bin_valid[q * TableGroupSize +: TableGroupSize] <= '0;
        end else begin
          bin_valid[q * TableGroupSize +: TableGroupSize] <= bin_valid[q * TableGroupSize +: TableGroupSize]
                                                           | bin_write[q * TableGroupSize +: TableGroupSize];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < Bins; b++) begin
      if (bin_write[b]) begin
        bin_score[b] <= table_score[b / TableGroupSize];
        bin_owner[b] <= table_shift[b / TableGroupSize];
      end
    end
  end

  // Read the bins of the shift after next and forward this shift's writes to them.
  // The read made in the cycle before shift 0 is for shift 1 and still sees the
  // previous gate, so it is dropped.
  logic [Taps-1:0]      forward_two;
  logic [Taps-1:0]      found_valid;
  score_t [Taps-1:0]    found_score;
  logic [Taps-1:0][6:0] found_owner;

  always_comb begin
    for (int a = 0; a < Taps; a++) begin
      forward_two[a] = |(adjacent_two[a] & take);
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

  logic [Taps-1:0]      ahead_valid;
  score_t [Taps-1:0]    ahead_score;
  logic [Taps-1:0][6:0] ahead_owner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid <= '0;
    end else begin
      for (int a = 0; a < Taps; a++) begin
        ahead_valid[a] <= ~score_first & (forward_two[a] | found_valid[a]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < Taps; a++) begin
      ahead_score[a] <= forward_two[a] ? cand_score : found_score[a];
      ahead_owner[a] <= forward_two[a] ? cand_shift : found_owner[a];
    end
  end

  // Compare the next score with its bins, forwarding this shift's writes.
  // Every tap of shift 0 is free.
  logic [Taps-1:0] forward_one;
  logic            beats_current;
  logic [Taps-1:0] beats_ahead;
  logic [Taps-1:0] claim_next;

  assign beats_current = score > cand_score;

  always_comb begin
    for (int a = 0; a < Taps; a++) begin
      forward_one[a] = |(adjacent_one[a] & take);
      beats_ahead[a] = ~ahead_valid[a] | (score > ahead_score[a]);
      claim_next[a] = score_first | (forward_one[a] ? beats_current : beats_ahead[a]);
    end
  end

  // Register the compare for the taps, for each table group and for each kept group,
  // each copy in a kept block of its own
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim <= '0;
      claim_all <= 1'b0;
    end else begin
      claim <= claim_next;
      claim_all <= &claim_next;
    end
  end

  for (genvar q = 0; q < TableGroups; q++) begin : g_table_claim
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        table_claim[q] <= '0;
      end else begin
        table_claim[q] <= claim_next;
      end
    end
  end

  for (genvar g = 0; g < Groups; g++) begin : g_kept_claim
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        kept_claim[g] <= '0;
        kept_claim_all[g] <= 1'b0;
      end else begin
        kept_claim[g] <= claim_next;
        kept_claim_all[g] <= &claim_next;
      end
    end
  end

  // Register the candidate for each table group and each kept group, as the peak stage does
  for (genvar q = 0; q < TableGroups; q++) begin : g_table_candidate
    (* keep *)
    always_ff @(posedge clk) begin
      table_score[q] <= score;
      table_shift[q] <= score_shift;
    end
  end

  for (genvar g = 0; g < Groups; g++) begin : g_kept_candidate
    (* keep *)
    always_ff @(posedge clk) begin
      kept_cand_score[g] <= score;
      kept_cand_shift[g] <= score_shift;
    end
  end

  // Kept set
  logic [Slots-1:0]      kept_valid;
  logic [Slots-1:0][6:0] kept_shift;
  score_t [Slots-1:0]    kept_score;
  logic [5:0]            kept_count;

  // Form the taken taps, the entry and the forwarded taps of each kept group from its
  // own copies
  logic [Groups-1:0][Taps-1:0] kept_take;
  logic [Groups-1:0]           kept_enter;
  logic [Groups-1:0][Taps-1:0] kept_forward;

  always_comb begin
    for (int g = 0; g < Groups; g++) begin
      kept_take[g] = kept_claim[g] & {Taps{cand_pass_kept[g]}};
      kept_enter[g] = kept_claim_all[g] & cand_pass_kept[g];
      for (int a = 0; a < Taps; a++) begin
        kept_forward[g][a] = |(adjacent_one[a] & kept_take[g]);
      end
    end
  end

  // Evict the kept owners of the taken bins, whose slots are found one cycle ahead
  logic [Taps-1:0][Slots-1:0] owned;
  logic [Taps-1:0]            held;
  logic [Slots-1:0]           evict;

  always_comb begin
    for (int t = 0; t < Taps; t++) begin
      held[t] = |owned[t];
    end
    for (int j = 0; j < Slots; j++) begin
      evict[j] = 1'b0;
      for (int t = 0; t < Taps; t++) begin
        evict[j] = evict[j] | (owned[t][j] & kept_take[j / GroupSize][t]);
      end
    end
  end

  // Place a new entry in the lowest free slot, which is also found one cycle ahead
  function automatic logic [Slots-1:0] lowest_free(input logic [Slots-1:0] valid);
    logic [Groups-1:0] group_free;
    logic [Groups-1:0] group_first;
    logic [Slots-1:0]  result;

    // Search the groups of eight and the slots inside each group side by side
    for (int g = 0; g < Groups; g++) begin
      group_free[g] = ~&valid[g * GroupSize +: GroupSize];
    end
    for (int g = 0; g < Groups; g++) begin
      group_first[g] = group_free[g];
      for (int h = 0; h < g; h++) begin
        group_first[g] = group_first[g] & ~group_free[h];
      end
    end
    for (int g = 0; g < Groups; g++) begin
      for (int i = 0; i < GroupSize; i++) begin
        result[g * GroupSize + i] = group_first[g] & ~valid[g * GroupSize + i];
        for (int m = 0; m < i; m++) begin
          result[g * GroupSize + i] = result[g * GroupSize + i] & valid[g * GroupSize + m];
        end
      end
    end
    return result;
  endfunction

  logic [Slots-1:0]  vacant;
  logic [Groups-1:0] full;
  logic [Slots-1:0]  slot;
  logic [Slots-1:0]  fill;

  // A full set covers every bin, so the owner of tap 0 is always evicted and its slot is reused.
  // Each kept group has its own copy of the full flag.
  always_comb begin
    for (int j = 0; j < Slots; j++) begin
      slot[j] = full[j / GroupSize] ? owned[0][j] : vacant[j];
      fill[j] = slot[j] & kept_enter[j / GroupSize];
    end
  end

  logic [Slots-1:0]      kept_valid_next;
  logic [Slots-1:0][6:0] kept_shift_next;
  score_t [Slots-1:0]    kept_score_next;

  always_comb begin
    kept_valid_next = (kept_valid & ~evict) | fill;
    for (int j = 0; j < Slots; j++) begin
      kept_shift_next[j] = fill[j] ? kept_cand_shift[j / GroupSize] : kept_shift[j];
      kept_score_next[j] = fill[j] ? kept_cand_score[j / GroupSize] : kept_score[j];
    end
  end

  // Find the slots of the next shift's bin owners. An owner forwarded from this shift
  // holds the slot that this shift fills, if it enters. An owner read from the table
  // has a lower shift and must still be kept after this shift's evictions.
  logic [Groups-1:0][Taps-1:0] next_valid;
  logic [Taps-1:0][Slots-1:0]  owned_next;

  always_comb begin
    for (int g = 0; g < Groups; g++) begin
      for (int t = 0; t < Taps; t++) begin
        next_valid[g][t] = ~score_first & (kept_forward[g][t] | ahead_valid[t]);
      end
    end
    for (int t = 0; t < Taps; t++) begin
      for (int j = 0; j < Slots; j++) begin
        if (kept_forward[j / GroupSize][t]) begin
          owned_next[t][j] = next_valid[j / GroupSize][t] & fill[j];
        end else begin
          owned_next[t][j] = next_valid[j / GroupSize][t] & kept_valid[j] & ~evict[j] & (kept_shift[j] == ahead_owner[t]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned <= '0;
    end else begin
      owned <= owned_next;
    end
  end

  // Compare the candidate with every kept entry for the selection order, using a copy
  // of the score for each kept group that drives nothing else.
  // Kept entries all have lower shifts, so a tie goes to the kept entry.
  score_t [Groups-1:0] order_score;
  logic [Slots-1:0]    outranks;

  for (genvar g = 0; g < Groups; g++) begin : g_order_score
    (* keep *)
    always_ff @(posedge clk) begin
      order_score[g] <= score;
    end
  end

  always_comb begin
    for (int j = 0; j < Slots; j++) begin
      outranks[j] = order_score[j / GroupSize] > kept_score[j];
    end
  end

  // Count each evicted entry once. Taps with the same owner share its slot.
  logic [Taps-1:0] dropped;
  logic [Taps:0]   drops;

  always_comb begin
    for (int t = 0; t < Taps; t++) begin
      dropped[t] = take[t] & held[t];
      for (int u = 0; u < t; u++) begin
        if (take[u] && (owned[u] & owned[t]) != '0) begin
          dropped[t] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    drops = '0;
    drops[$countones(dropped)] = 1'b1;
  end

  // Form the count for every number of drops from the registered count, so that
  // only a select follows the evictions
  logic [Taps:0][5:0] count_after;
  logic [Taps:0][3:0] top_after;
  logic [5:0]         kept_count_next;
  logic [3:0]         top_count;

  always_comb begin
    kept_count_next = '0;
    top_count = '0;
    for (int d = 0; d <= Taps; d++) begin
      count_after[d] = kept_count + {5'd0, enter} - 6'(d);
      top_after[d] = (count_after[d] > 6'd8) ? 4'd8 : count_after[d][3:0];
      kept_count_next = kept_count_next | (count_after[d] & {6{drops[d]}});
      top_count = top_count | (top_after[d] & {4{drops[d]}});
    end
  end

  // Clear the kept set with shift 127, group by group
  localparam logic [Slots-1:0] FirstSlot = Slots'(1);

  logic [Slots-1:0] vacant_next;

  assign vacant_next = lowest_free(kept_valid_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_count <= '0;
    end else if (count_clear) begin
      kept_count <= '0;
    end else begin
      kept_count <= kept_count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= '0;
      vacant <= FirstSlot;
    end else begin
      for (int g = 0; g < Groups; g++) begin
        if (kept_clear[g]) begin
          kept_valid[g * GroupSize +: GroupSize] <= '0;
          vacant[g * GroupSize +: GroupSize] <= FirstSlot[g * GroupSize +: GroupSize];
        end else begin
          kept_valid[g * GroupSize +: GroupSize] <= kept_valid_next[g * GroupSize +: GroupSize];
          vacant[g * GroupSize +: GroupSize] <= vacant_next[g * GroupSize +: GroupSize];
        end
      end
    end
  end

  // Register the full flag for each kept group. The keep attribute holds the copies apart.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      for (int g = 0; g < Groups; g++) begin
        full[g] <= ~kept_clear[g] & (&kept_valid_next);
      end
    end
  end

  always_ff @(posedge clk) begin
    kept_shift <= kept_shift_next;
    kept_score <= kept_score_next;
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
    .load       (hold_load),
    .group_load (hold_group_load),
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
