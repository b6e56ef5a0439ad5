// Merge candidate list
module merge_list (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [12:0]  cfg_scale_l0,
  input  logic [12:0]  cfg_scale_l1,
  input  logic [4:0]   cfg_ref_config,
  input  logic         collocated_valid,
  input  logic [32:0]  collocated_data,
  output logic         collocated_pop,
  output logic         temporal_ready,
  input  logic         start,
  input  logic         start_plane,
  input  logic         start_clear_history,
  input  logic [69:0]  fetch_data,
  input  logic         fetch_a1,
  input  logic         fetch_b1,
  input  logic         a1_replaced,
  input  logic         b1_replaced,
  input  logic [69:0]  read_a1,
  input  logic [69:0]  read_b1,
  input  logic [69:0]  read_b0,
  input  logic [69:0]  read_a0,
  input  logic [69:0]  read_b2,
  input  logic [69:0]  neighbour_a1,
  input  logic [69:0]  neighbour_b1,
  input  logic [69:0]  neighbour_b0,
  input  logic [69:0]  neighbour_a0,
  input  logic [69:0]  neighbour_b2,
  input  logic         winner_valid,
  input  logic         winner_plane,
  input  logic [69:0]  winner_motion,
  input  logic [349:0] history_16,
  input  logic [349:0] history_32,
  input  logic [4:0]   shift_16,
  input  logic [4:0]   shift_32,
  input  logic [4:0]   used_16,
  input  logic [4:0]   used_32,
  output logic         packed_valid,
  output logic [209:0] packed_entries,
  output logic         list_valid,
  output logic [2:0]   list_count,
  output logic [69:0]  pair_entry,
  output logic [35:0]  zero_fields,
  output logic         sources_free
);

  // Sources in list order: B1, A1, B0, A0, B2, temporal, history newest first
  localparam int SOURCES = 11;

  // The gather sees both history tables, spatial and temporal first
  localparam int GATHERED = 16;

  logic [69:0]        temporal_motion;
  logic               view_plane;
  logic [349:0]       history_view;
  logic [69:0]        history [0:4];
  logic [4:0]         history_shift;
  logic               history_moves;
  logic [4:0]         history_used;
  logic [4:0]         fetched_same;
  logic [4:0]         a1_history;
  logic [4:0]         b1_history;
  logic [4:0]         a1_same;
  logic [4:0]         b1_same;
  logic               a1_winner;
  logic               b1_winner;
  logic [4:0]         used_next;
  logic [4:0]         a1_same_next;
  logic [4:0]         b1_same_next;
  logic [4:0]         eligible_next;
  logic [4:0]         pruned_next;
  logic               flag_clock;
  logic [4:0]         pruned;
  logic [4:0]         eligible;
  logic [69:0]        source [0:SOURCES-1];
  logic [SOURCES-1:0] available;
  logic [5:0]         spatial_listed;
  logic [4:0]         history_listed;
  logic [SOURCES-1:0] listed;
  logic [3:0]         position [0:SOURCES-1];
  logic [3:0]         base;
  logic [3:0]         eligible_before [0:5];
  logic [3:0]         total;
  logic [2:0]         count;
  logic [SOURCES-1:0] select [0:4];
  logic               build_valid;
  logic               select_valid;
  logic               select_clock;
  logic               late_clock;
  logic [GATHERED-1:0] first_select;
  logic [GATHERED-1:0] second_select;
  logic [GATHERED-1:0] third_select;
  logic [GATHERED-1:0] gather_select [0:2];
  logic [GATHERED-1:0] late_select [0:1];
  logic [69:0]        gather_source [0:GATHERED-1];
  logic [2:0]         count_q;
  logic               pair_valid;
  logic               pair_clock;
  logic [69:0]        pair_q;
  logic [69:0]        packed_entry [0:2];
  logic [69:0]        pair;
  logic               bi_pred;
  logic [2:0]         references_l0;
  logic [2:0]         references_l1;
  logic [2:0]         references;
  logic [2:0]         zero_base;
  logic [2:0]         zero_index;

  temporal_candidate u_temporal_candidate (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .cfg_scale_l0     (cfg_scale_l0),
    .cfg_scale_l1     (cfg_scale_l1),
    .cfg_bi_pred      (cfg_ref_config[4]),
    .collocated_valid (collocated_valid),
    .collocated_data  (collocated_data),
    .collocated_pop   (collocated_pop),
    .temporal_valid   (temporal_ready),
    .temporal_motion  (temporal_motion),
    .temporal_pop     (list_valid)
  );

  // History of the CU's plane: the start cycle sees the table before the
  // winner update of that cycle, the build cycles see the updated table.
  // The table writes an update or a clear in the cycle after it, and its
  // use bits count a write still to come, so a start in that cycle sees
  // the updated table too.
  // The plane is held in a register of its own, because the walker holds a
  // CU for a cycle before it starts and start itself is late.
  always_ff @(posedge clk) begin
    if (!(start || build_valid || select_valid)) begin
      view_plane <= start_plane;
    end
  end

  assign history_view = view_plane ? history_32 : history_16;
  assign history_used = view_plane ? used_32 : used_16;
  assign history_shift = start_plane ? shift_32 : shift_16;
  assign history_moves = winner_valid && winner_plane == start_plane;

  // Compare A1 and B1 with the history of the CU's plane as they are
  // fetched, through one set of compares
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      history[j] = history_view[70*j +: 70];
      fetched_same[j] = history[j] == fetch_data;
    end
  end

  assign a1_winner = winner_motion == read_a1;
  assign b1_winner = winner_motion == read_b1;

  // Follow each update of the table by its shift instead of comparing
  // again. A neighbour that the winner replaces equals the new entry 0
  // alone, because the table never holds two identical entries. No fetch
  // ends in the cycle of a winner or in the cycle after it, when the table
  // is written.
  function automatic logic [4:0] follow_update(
    input logic [4:0] same,
    input logic       winner_same,
    input logic       replaced,
    input logic [4:0] shift
  );
    follow_update[0] = winner_same;
    for (int j = 1; j < 5; j++) begin
      follow_update[j] = !replaced && (shift[j] ? same[j-1] : same[j]);
    end
  endfunction

  assign a1_history = fetch_a1 ? fetched_same : a1_same;
  assign b1_history = fetch_b1 ? fetched_same : b1_same;

  always_comb begin
    used_next[0] = history_used[0] | history_moves;
    for (int j = 1; j < 5; j++) begin
      used_next[j] = (history_moves && history_shift[j]) ? history_used[j-1] : history_used[j];
    end
    a1_same_next = history_moves ? follow_update(a1_history, a1_winner, a1_replaced, history_shift) : a1_history;
    b1_same_next = history_moves ? follow_update(b1_history, b1_winner, b1_replaced, history_shift) : b1_history;
    eligible_next = start_clear_history ? 5'd0 : used_next & ~a1_same_next & ~b1_same_next;
  end

  always_ff @(posedge clk) begin
    a1_same <= a1_same_next;
    b1_same <= b1_same_next;
  end

  // Compare the spatial neighbours for pruning; an unavailable field never
  // equals an available one
  assign pruned_next[0] = read_a1 == read_b1;
  assign pruned_next[1] = read_b0 == read_b1;
  assign pruned_next[2] = read_a0 == read_a1;
  assign pruned_next[3] = read_b2 == read_a1;
  assign pruned_next[4] = read_b2 == read_b1;

  clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (flag_clock)
  );

  always_ff @(posedge flag_clock) begin
    pruned <= pruned_next;
    eligible <= eligible_next;
  end

  always_comb begin
    source[0] = neighbour_b1;
    source[1] = neighbour_a1;
    source[2] = neighbour_b0;
    source[3] = neighbour_a0;
    source[4] = neighbour_b2;
    source[5] = temporal_motion;
    for (int j = 0; j < 5; j++) begin
      source[6+j] = history[j];
    end
    for (int s = 0; s < SOURCES; s++) begin
      available[s] = source[s][69:68] != 2'd0;
    end
  end

  // Place the spatial and temporal candidates, then history entries while
  // the list holds fewer than five
  always_comb begin
    spatial_listed[0] = available[0];
    spatial_listed[1] = available[1] & ~pruned[0];
    spatial_listed[2] = available[2] & ~pruned[1];
    spatial_listed[3] = available[3] & ~pruned[2];
    spatial_listed[4] = available[4] & ~pruned[3] & ~pruned[4] & (spatial_listed[3:0] != 4'b1111);
    spatial_listed[5] = available[5];
    position[0] = 4'd0;
    for (int s = 1; s < 6; s++) begin
      position[s] = position[s-1] + {3'd0, spatial_listed[s-1]};
    end
    base = position[5] + {3'd0, spatial_listed[5]};
    eligible_before[0] = 4'd0;
    for (int j = 1; j < 6; j++) begin
      eligible_before[j] = eligible_before[j-1] + {3'd0, eligible[j-1]};
    end
    for (int j = 0; j < 5; j++) begin
      position[6+j] = base + eligible_before[j];
      history_listed[j] = eligible[j] && position[6+j] < 4'd5;
    end
    listed = {history_listed, spatial_listed};
    total = base + eligible_before[5];
    count = (total > 4'd5) ? 3'd5 : total[2:0];
  end

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      for (int s = 0; s < SOURCES; s++) begin
        select[j][s] = s >= j && listed[s] && position[s] == 4'(j);
      end
    end
  end

  // Register the slot selects; the sources hold until the list is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_valid <= 1'b0;
      select_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      build_valid <= start;
      select_valid <= build_valid;
      pair_valid <= select_valid;
    end
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (build_valid),
    .test_enable (test_enable),
    .gated_clk   (select_clock)
  );

  // Gather the packed entries in two cycles through three networks:
  // entries 0 to 2 while the pair is averaged, then entries 3 and 4 through
  // the first two. Entry j takes a spatial or temporal source s only for
  // s >= j, and history straight from the table of the CU's plane.
  clock_gate u_late_gate (
    .clk         (clk),
    .enable      (build_valid || select_valid),
    .test_enable (test_enable),
    .gated_clk   (late_clock)
  );

  // Split the history selects by plane as they are registered, so that
  // the plane stays off the gather
  function automatic logic [GATHERED-1:0] plane_select(
    input logic [SOURCES-1:0] select,
    input logic               plane
  );
    plane_select = {select[10:6] & {5{plane}}, select[10:6] & {5{!plane}}, select[5:0]};
  endfunction

  always_ff @(posedge late_clock) begin
    first_select <= build_valid ? plane_select(select[0], view_plane) : late_select[0];
    second_select <= build_valid ? plane_select(select[1], view_plane) : late_select[1];
  end

  always_ff @(posedge select_clock) begin
    third_select <= plane_select(select[2], view_plane);
    late_select[0] <= plane_select(select[3], view_plane);
    late_select[1] <= plane_select(select[4], view_plane);
    count_q <= count;
  end

  assign gather_select[0] = first_select;
  assign gather_select[1] = second_select;
  assign gather_select[2] = third_select;

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      gather_source[s] = source[s];
    end
    for (int j = 0; j < 5; j++) begin
      gather_source[6+j] = history_16[70*j +: 70];
      gather_source[11+j] = history_32[70*j +: 70];
    end
    for (int g = 0; g < 3; g++) begin
      packed_entry[g] = '0;
      for (int s = g; s < GATHERED; s++) begin
        packed_entry[g] = packed_entry[g] | ({70{gather_select[g][s]}} & gather_source[s]);
      end
    end
  end

  // The pairwise average takes a cycle of its own
  motion_average u_motion_average (
    .first   (packed_entry[0]),
    .second  (packed_entry[1]),
    .average (pair)
  );

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (test_enable),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair_q <= pair;
  end

  // Zero candidates count reference indices up to the reference count
  assign bi_pred = cfg_ref_config[4];
  assign references_l0 = {1'b0, cfg_ref_config[1:0]} + 3'd1;
  assign references_l1 = {1'b0, cfg_ref_config[3:2]} + 3'd1;
  assign references = (bi_pred && references_l1 < references_l0) ? references_l1 : references_l0;
  assign zero_base = count_q + ((count_q >= 3'd2) ? 3'd1 : 3'd0);

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      zero_index = 3'(j) - zero_base;
      zero_fields[6*j +: 6] = 6'b010000;
      if (zero_index < references) begin
        zero_fields[6*j +: 2] = zero_index[1:0];
      end
      if (bi_pred) begin
        zero_fields[6*j + 5] = 1'b1;
        zero_fields[6*j + 2 +: 2] = zero_fields[6*j +: 2];
      end
    end
  end

  // The list holds the packed entries below the count, the pairwise average
  // at the count from two entries on, and zero candidates above
  assign packed_valid = select_valid;
  assign list_valid = pair_valid;
  assign list_count = count_q;
  assign pair_entry = pair_q;
  assign sources_free = !(build_valid || select_valid || pair_valid);

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      packed_entries[70*g +: 70] = packed_entry[g];
    end
  end

endmodule
