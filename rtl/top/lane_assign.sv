// Candidate to lane assignment and issue
module lane_assign (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         packed_valid,
  input  logic [209:0] packed_entries,
  input  logic         list_valid,
  input  logic [2:0]   list_count,
  input  logic [69:0]  pair_entry,
  input  logic [35:0]  zero_fields,
  input  logic [8:0]   cu_x16,
  input  logic [8:0]   cu_y16,
  input  logic         cu_drop,
  input  logic         cu_size,
  input  logic [15:0]  cfg_lambda_merge,
  input  logic [23:0]  cfg_lambda_skip,
  output logic [5:0]   cand_valid,
  output logic [797:0] cand_data,
  input  logic [5:0]   cand_ready,
  output logic [419:0] lane_motion
);

  logic [69:0] entry [0:5];
  logic [69:0] entry_q [0:5];
  logic [69:0] entry_q_n [0:5];
  logic [5:0]  slot_packed;
  logic [5:0]  slot_pair;
  logic [5:0]  slot_early;
  logic [69:0] early_entry [0:1];
  logic [69:0] operand [0:2];
  logic [5:0]  group_match [0:2];
  logic [5:0]  early_match_q [0:2];
  logic        zero_bi_pred;
  logic [5:0]  lane_zero;
  logic [5:0]  zero_match [0:5];
  logic [5:0]  match [0:5];
  logic [5:0]  match_q [0:5];
  logic [5:0]  match_q_n [0:5];
  logic        previous_valid;
  logic        assign_valid;
  logic [69:0] lane_entry [0:5];
  logic [2:0]  lane_index [0:5];
  logic [5:0]  sharing [0:5];
  logic [5:0]  rank_hot [0:5];
  logic [5:0]  below_hot [0:5][0:5];
  logic [5:0]  kept [0:5];
  logic [5:0]  matched;
  logic [5:0]  taken;
  logic [5:0]  unmatched_hot [0:5];
  logic [5:0]  free_hot [0:5];
  logic [5:0]  chosen [0:5];
  logic [5:0]  chosen_q [0:5];
  logic [5:0]  pending;
  logic        early_clock;
  logic        list_clock;
  logic        lane_clock;

  // Kind of each list entry: packed below the count, the pairwise average
  // at the count from two entries on, zero above
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      slot_packed[j] = j < 5 && 3'(j) < list_count;
      slot_pair[j] = list_count >= 3'd2 && 3'(j) == list_count;
      slot_early[j] = j < 3 && slot_packed[j];
    end
  end

  // Compare the new list with the previous CU's lanes in three groups over
  // two cycles: packed entries 0 to 2 while the pair is averaged, then
  // packed entries 3 and 4 and the pair
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      operand[g] = (g == 2 && !packed_valid) ? pair_entry : packed_entries[70*g +: 70];
      for (int k = 0; k < 6; k++) begin
        group_match[g][k] = previous_valid && operand[g] == lane_entry[k];
      end
    end
  end

  clock_gate u_early_gate (
    .clk         (clk),
    .enable      (packed_valid),
    .test_enable (test_enable),
    .gated_clk   (early_clock)
  );

  always_ff @(posedge early_clock) begin
    for (int g = 0; g < 3; g++) begin
      early_match_q[g] <= group_match[g];
    end
  end

  // A lane holds the zero candidate with reference index r exactly when its
  // motion is zero and its other fields are those of such a candidate
  assign zero_bi_pred = zero_fields[5];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      lane_zero[k] = lane_entry[k][63:0] == 64'd0 && lane_entry[k][69:66] == (zero_bi_pred ? {2'b11, lane_entry[k][65:64]} : 4'b0100);
    end
    for (int j = 0; j < 6; j++) begin
      for (int k = 0; k < 6; k++) begin
        zero_match[j][k] = previous_valid && lane_zero[k] && lane_entry[k][65:64] == zero_fields[6*j +: 2];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      if (slot_early[j]) begin
        match[j] = early_match_q[j < 3 ? j : 0];
      end else if (slot_packed[j]) begin
        match[j] = group_match[j >= 3 ? j - 3 : 0];
      end else if (slot_pair[j]) begin
        match[j] = group_match[2];
      end else begin
        match[j] = zero_match[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assign_valid <= 1'b0;
    end else begin
      assign_valid <= list_valid;
    end
  end

  // Hold the list. Packed entries 0 and 1 leave the gather a cycle early,
  // so they wait in a register of their own, because the previous CU's
  // lanes stay in use for the compares until the list is taken.
  always_ff @(posedge early_clock) begin
    for (int j = 0; j < 2; j++) begin
      early_entry[j] <= packed_entries[70*j +: 70];
    end
  end

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      if (j < 2 && slot_packed[j]) begin
        entry[j] = early_entry[j < 2 ? j : 0];
      end else if (j == 2 && slot_packed[j]) begin
        entry[j] = packed_entries[140 +: 70];
      end else if (slot_packed[j]) begin
        entry[j] = packed_entries[70*(j >= 3 ? j - 3 : 0) +: 70];
      end else if (slot_pair[j]) begin
        entry[j] = pair_entry;
      end else begin
        entry[j] = {zero_fields[6*j +: 6], 64'd0};
      end
    end
  end

  clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_valid),
    .test_enable (test_enable),
    .gated_clk   (list_clock)
  );

  // Hold the list and its matches inverted. The plain flop has only a QN
  // output, so this saves an inverter on most bits.
  always_ff @(posedge list_clock) begin
    for (int i = 0; i < 6; i++) begin
      entry_q_n[i] <= ~entry[i];
      match_q_n[i] <= ~match[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      entry_q[i] = ~entry_q_n[i];
      match_q[i] = ~match_q_n[i];
    end
  end

  // Count set bits one-hot, in pairs and then by merging the pair counts,
  // so that no count is a chain through every bit
  function automatic logic [5:0] count_hot(input logic [5:0] bits);
    logic [2:0][2:0] pair;
    logic [4:0] four;
    for (int p = 0; p < 3; p++) begin
      pair[p] = {bits[2*p] & bits[2*p+1], bits[2*p] ^ bits[2*p+1], !bits[2*p] && !bits[2*p+1]};
    end
    four = '0;
    for (int x = 0; x < 3; x++) begin
      for (int y = 0; y < 3; y++) begin
        four[x+y] = four[x+y] | (pair[0][x] & pair[1][y]);
      end
    end
    count_hot = '0;
    for (int x = 0; x < 5; x++) begin
      for (int y = 0; y < 3; y++) begin
        if (x + y < 6) begin
          count_hot[x+y] = count_hot[x+y] | (four[x] & pair[2][y]);
        end
      end
    end
  endfunction

  // Identical entries share one match row and rows of different entries
  // are disjoint, so the r-th copy of an entry takes the r-th matching lane.
  // The counts are kept one-hot, so that two counts are compared by one
  // AND-OR instead of an adder and an equality.
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 6; j++) begin
        sharing[i][j] = j < i && (match_q[j] & match_q[i]) != 6'd0;
      end
      rank_hot[i] = count_hot(sharing[i]);
      for (int k = 0; k < 6; k++) begin
        below_hot[i][k] = count_hot(match_q[i] & ((6'd1 << k) - 6'd1));
        kept[i][k] = match_q[i][k] && (below_hot[i][k] & rank_hot[i]) != 6'd0;
      end
      matched[i] = kept[i] != 6'd0;
    end
    for (int k = 0; k < 6; k++) begin
      taken[k] = 1'b0;
      for (int i = 0; i < 6; i++) begin
        taken[k] = taken[k] | kept[i][k];
      end
    end
  end

  // Fill the free lanes in list order
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      unmatched_hot[i] = count_hot(~matched & ((6'd1 << i) - 6'd1));
      free_hot[i] = count_hot(~taken & ((6'd1 << i) - 6'd1));
    end
    for (int i = 0; i < 6; i++) begin
      for (int k = 0; k < 6; k++) begin
        chosen[i][k] = kept[i][k] || (!matched[i] && !taken[k] && (unmatched_hot[i] & free_hot[k]) != 6'd0);
      end
    end
  end

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (assign_valid),
    .test_enable (test_enable),
    .gated_clk   (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    for (int i = 0; i < 6; i++) begin
      chosen_q[i] <= chosen[i];
    end
  end

  // Each lane's candidate is selected at the output from the held list, and
  // stays until the next list is taken after every lane's cost is back
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      lane_entry[k] = '0;
      lane_index[k] = 3'd0;
      for (int i = 0; i < 6; i++) begin
        lane_entry[k] = lane_entry[k] | ({70{chosen_q[i][k]}} & entry_q[i]);
        lane_index[k] = lane_index[k] | ({3{chosen_q[i][k]}} & 3'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else if (assign_valid) begin
      previous_valid <= 1'b1;
    end
  end

  // Send each lane its candidate once, when it shows ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 6'd0;
      cand_valid <= 6'd0;
    end else begin
      pending <= ({6{assign_valid}} | pending) & ~cand_ready;
      cand_valid <= ({6{assign_valid}} | pending) & cand_ready;
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      cand_data[133*k +: 133] = {cu_drop, cfg_lambda_skip, cfg_lambda_merge, lane_entry[k], lane_index[k], cu_size, cu_y16, cu_x16};
      lane_motion[70*k +: 70] = lane_entry[k];
    end
  end

endmodule
