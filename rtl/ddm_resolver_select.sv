// Resolver target selection

module ddm_resolver_select (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [31:0]       fill,
  input  logic [31:0]       outranks,

  input  logic              load,
  input  logic [3:0]        group_load,
  input  logic [3:0]        load_count,
  input  logic [31:0]       load_valid,
  input  logic [31:0][6:0]  load_shift,
  input  logic [31:0][17:0] load_score,

  output logic              desc_valid,
  output logic [2:0]        desc_index,
  output logic              desc_last,
  output logic [6:0]        desc_shift,
  output logic [17:0]       desc_score
);

  localparam int Slots = 32;
  localparam int Groups = 4;
  localparam int GroupSize = 8;

  // Order by score, then by lower shift
  function automatic logic [24:0] rank(input logic [17:0] entry_score, input logic [6:0] entry_shift);
    return {~entry_score[17], entry_score[16:0], ~entry_shift};
  endfunction

  // Holding set
  logic [Slots-1:0]       hold_valid;
  logic [Slots-1:0][6:0]  hold_shift;
  logic [Slots-1:0][17:0] hold_score;

  // Group winners
  logic [Groups-1:0]       group_valid;
  logic [Groups-1:0][2:0]  group_slot;
  logic [Groups-1:0][6:0]  group_shift;
  logic [Groups-1:0][17:0] group_score;

  // Step state
  logic [3:0] pending;
  logic       pick;
  logic [2:0] index;
  logic       pick_now;

  assign pick_now = pick & (pending != 4'd0);

  // Order of each pair of slots inside a group, bit set when the lower slot is stronger.
  // It is updated as entries enter the kept set, so the find step needs no comparators.
  localparam int Pairs = GroupSize * (GroupSize - 1) / 2;

  function automatic int pair(input int low, input int high);
    return low * (2 * GroupSize - low - 1) / 2 + high - low - 1;
  endfunction

  logic [Groups-1:0][Pairs-1:0] kept_order;
  logic [Groups-1:0][Pairs-1:0] kept_order_next;
  logic [Groups-1:0][Pairs-1:0] hold_order;

  always_comb begin
    kept_order_next = kept_order;
    for (int g = 0; g < Groups; g++) begin
      for (int low = 0; low < GroupSize; low++) begin
        for (int high = low + 1; high < GroupSize; high++) begin
          if (fill[g * GroupSize + low]) begin
            kept_order_next[g][pair(low, high)] = outranks[g * GroupSize + high];
          end
          if (fill[g * GroupSize + high]) begin
            kept_order_next[g][pair(low, high)] = ~outranks[g * GroupSize + low];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    kept_order <= kept_order_next;
    for (int g = 0; g < Groups; g++) begin
      if (group_load[g]) begin
        hold_order[g] <= kept_order_next[g];
      end
    end
  end

  // Find the strongest entry of each group
  logic [Groups-1:0]       find_valid;
  logic [Groups-1:0][2:0]  find_slot;
  logic [Groups-1:0][6:0]  find_shift;
  logic [Groups-1:0][17:0] find_score;

  always_comb begin
    for (int g = 0; g < Groups; g++) begin
      logic [GroupSize-1:0] win;
      int                   base;

      base = g * GroupSize;
      for (int i = 0; i < GroupSize; i++) begin
        win[i] = hold_valid[base + i];
        for (int m = 0; m < GroupSize; m++) begin
          if (m > i) begin
            win[i] = win[i] & (~hold_valid[base + m] | hold_order[g][pair(i, m)]);
          end else if (m < i) begin
            win[i] = win[i] & (~hold_valid[base + m] | ~hold_order[g][pair(m, i)]);
          end
        end
      end

      find_valid[g] = |win;
      find_slot[g] = '0;
      find_shift[g] = '0;
      find_score[g] = '0;
      for (int i = 0; i < GroupSize; i++) begin
        find_slot[g] = find_slot[g] | (3'(i) & {3{win[i]}});
        find_shift[g] = find_shift[g] | (hold_shift[base + i] & {7{win[i]}});
        find_score[g] = find_score[g] | (hold_score[base + i] & {18{win[i]}});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= '0;
    end else begin
      group_valid <= find_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_slot <= find_slot;
    group_shift <= find_shift;
    group_score <= find_score;
  end

  // Pick the strongest group winner
  logic [Groups-1:0][24:0] group_rank;
  logic [Groups-1:0]       best;
  logic [6:0]              best_shift;
  logic [17:0]             best_score;
  logic [Slots-1:0]        best_mask;

  always_comb begin
    for (int g = 0; g < Groups; g++) begin
      group_rank[g] = rank(group_score[g], group_shift[g]);
    end

    for (int i = 0; i < Groups; i++) begin
      best[i] = group_valid[i];
      for (int j = 0; j < Groups; j++) begin
        if (j < i) begin
          best[i] = best[i] & (~group_valid[j] | ~(group_rank[j] > group_rank[i]));
        end else if (j > i) begin
          best[i] = best[i] & (~group_valid[j] | (group_rank[i] > group_rank[j]));
        end
      end
    end

    best_shift = '0;
    best_score = '0;
    best_mask = '0;
    for (int g = 0; g < Groups; g++) begin
      best_shift = best_shift | (group_shift[g] & {7{best[g]}});
      best_score = best_score | (group_score[g] & {18{best[g]}});
      for (int n = 0; n < GroupSize; n++) begin
        best_mask[g * GroupSize + n] = best[g] & (group_slot[g] == 3'(n));
      end
    end
  end

  // Load the holding set group by group, clear each picked entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      for (int g = 0; g < Groups; g++) begin
        if (group_load[g]) begin
          hold_valid[g * GroupSize +: GroupSize] <= load_valid[g * GroupSize +: GroupSize];
        end else if (pick_now) begin
          hold_valid[g * GroupSize +: GroupSize] <= hold_valid[g * GroupSize +: GroupSize]
                                                  & ~best_mask[g * GroupSize +: GroupSize];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < Groups; g++) begin
      if (group_load[g]) begin
        hold_shift[g * GroupSize +: GroupSize] <= load_shift[g * GroupSize +: GroupSize];
        hold_score[g * GroupSize +: GroupSize] <= load_score[g * GroupSize +: GroupSize];
      end
    end
  end

  // Alternate find and pick cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pick <= 1'b0;
      index <= '0;
    end else if (load) begin
      pending <= load_count;
      pick <= 1'b0;
      index <= '0;
    end else if (pending != 4'd0) begin
      pick <= ~pick;
      if (pick) begin
        pending <= pending - 4'd1;
        index <= index + 3'd1;
      end
    end
  end

  // Register the descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_index <= '0;
      desc_last <= 1'b0;
    end else begin
      desc_valid <= pick_now & ~load;
      if (pick_now) begin
        desc_index <= index;
        desc_last <= pending == 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_now) begin
      desc_shift <= best_shift;
      desc_score <= best_score;
    end
  end

endmodule
