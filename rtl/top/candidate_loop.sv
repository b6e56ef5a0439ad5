// Engine candidate loop
module candidate_loop (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_enable,
  input  logic [12:0]  cfg_pic_width,
  input  logic [12:0]  cfg_pic_height,
  input  logic [15:0]  cfg_lambda_merge,
  input  logic [23:0]  cfg_lambda_skip,
  input  logic [12:0]  cfg_scale_l0,
  input  logic [12:0]  cfg_scale_l1,
  input  logic [4:0]   cfg_ref_config,
  input  logic         mv_valid,
  output logic         mv_ready,
  input  logic [95:0]  mv_data,
  output logic [5:0]   cand_valid,
  output logic [797:0] cand_data,
  input  logic [5:0]   cand_ready,
  input  logic         fills_idle,
  input  logic [5:0]   cost_valid,
  input  logic [401:0] cost_data,
  output logic         md_valid,
  input  logic         md_ready,
  output logic [127:0] md_result,
  output logic [15:0]  stat_cu_count,
  output logic         stat_order_error,
  output logic         stat_busy
);

  logic          header_valid;
  logic [7:0]    header_col;
  logic [7:0]    header_row;
  logic          header_pop;
  logic          neighbours_ready;
  logic          neighbours_release;
  logic          neighbours_fetch;
  logic          neighbours_fetched;
  logic          sources_free;
  logic          record_valid;
  logic [4:0]    record_index;
  logic [69:0]   record_motion;
  logic          cu_store_owner;
  logic          collocated_valid;
  logic [32:0]   collocated_data;
  logic          collocated_pop;
  logic          temporal_ready;
  logic          result_space;
  logic          costs_complete;
  logic          start;
  logic          start_clear_history;
  logic          start_plane;
  logic [2:0]    start_cx;
  logic [2:0]    start_cy;
  logic          start_right_inside;
  logic          start_below_inside;
  logic [7:0]    cu_ctu_col;
  logic [7:0]    cu_ctu_row;
  logic [6:0]    cu_number;
  logic          cu_plane;
  logic [2:0]    cu_cx;
  logic [2:0]    cu_cy;
  logic [8:0]    cu_x16;
  logic [8:0]    cu_y16;
  logic          cu_drop;
  logic [69:0]   fetched_motion;
  logic          fetched_a1;
  logic          fetched_b1;
  logic          replaced_a1;
  logic          replaced_b1;
  logic [69:0]   read_a1;
  logic [69:0]   read_b1;
  logic [69:0]   read_b0;
  logic [69:0]   read_a0;
  logic [69:0]   read_b2;
  logic [4:0]    shift_16;
  logic [4:0]    shift_32;
  logic [4:0]    used_16;
  logic [4:0]    used_32;
  logic [69:0]   neighbour_a1;
  logic [69:0]   neighbour_b1;
  logic [69:0]   neighbour_b0;
  logic [69:0]   neighbour_a0;
  logic [69:0]   neighbour_b2;
  logic          history_clear;
  logic [349:0]  history_16;
  logic [349:0]  history_32;
  logic          packed_valid;
  logic [209:0]  packed_entries;
  logic          list_valid;
  logic [2:0]    list_count;
  logic [69:0]   pair_entry;
  logic [35:0]   zero_fields;
  logic [419:0]  lane_motion;
  logic          winner_valid;
  logic [69:0]   winner_motion;
  logic [2:0]    merge_index;
  logic [31:0]   merge_cost;
  logic [2:0]    skip_index;
  logic [31:0]   skip_cost;
  logic [95:0]   result;

  motion_input u_motion_input (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_scan_enable),
    .cfg_pic_width      (cfg_pic_width),
    .cfg_pic_height     (cfg_pic_height),
    .mv_valid           (mv_valid),
    .mv_ready           (mv_ready),
    .mv_data            (mv_data),
    .header_valid       (header_valid),
    .header_col         (header_col),
    .header_row         (header_row),
    .header_pop         (header_pop),
    .neighbours_ready   (neighbours_ready),
    .neighbours_release (neighbours_release),
    .record_valid       (record_valid),
    .record_index       (record_index),
    .record_motion      (record_motion),
    .collocated_valid   (collocated_valid),
    .collocated_data    (collocated_data),
    .collocated_pop     (collocated_pop),
    .order_error        (stat_order_error)
  );

  cu_sequencer u_cu_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_pic_width       (cfg_pic_width),
    .cfg_pic_height      (cfg_pic_height),
    .header_valid        (header_valid),
    .header_col          (header_col),
    .header_row          (header_row),
    .header_pop          (header_pop),
    .neighbours_ready    (neighbours_ready),
    .neighbours_release  (neighbours_release),
    .neighbours_fetch    (neighbours_fetch),
    .neighbours_fetched  (neighbours_fetched),
    .temporal_ready      (temporal_ready),
    .result_space        (result_space),
    .costs_complete      (costs_complete),
    .fills_idle          (fills_idle),
    .start               (start),
    .start_clear_history (start_clear_history),
    .start_plane         (start_plane),
    .start_cx            (start_cx),
    .start_cy            (start_cy),
    .start_right_inside  (start_right_inside),
    .start_below_inside  (start_below_inside),
    .cu_ctu_col          (cu_ctu_col),
    .cu_ctu_row          (cu_ctu_row),
    .cu_number           (cu_number),
    .cu_plane            (cu_plane),
    .cu_cx               (cu_cx),
    .cu_cy               (cu_cy),
    .cu_x16              (cu_x16),
    .cu_y16              (cu_y16),
    .cu_drop             (cu_drop),
    .cu_store_owner      (cu_store_owner),
    .stat_busy           (stat_busy)
  );

  // The winner updates the plane of the CU that produced it. No neighbour
  // fetch starts in the cycle before a winner or in its cycle, so that none
  // ends while the history tables take the winner.
  neighbour_store u_neighbour_store (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_scan_enable),
    .release_ctu        (neighbours_release),
    .record_valid       (record_valid),
    .record_index       (record_index),
    .record_motion      (record_motion),
    .winner_valid       (winner_valid && cu_store_owner),
    .winner_next        (costs_complete),
    .winner_owner       (cu_store_owner),
    .winner_plane       (cu_plane),
    .winner_cx          (cu_cx),
    .winner_cy          (cu_cy),
    .winner_motion      (winner_motion),
    .fetch              (neighbours_fetch && sources_free && !costs_complete && !winner_valid),
    .fetched            (neighbours_fetched),
    .start              (start),
    .start_plane        (start_plane),
    .start_cx           (start_cx),
    .start_cy           (start_cy),
    .start_right_inside (start_right_inside),
    .start_below_inside (start_below_inside),
    .fetched_motion     (fetched_motion),
    .fetched_a1         (fetched_a1),
    .fetched_b1         (fetched_b1),
    .replaced_a1        (replaced_a1),
    .replaced_b1        (replaced_b1),
    .read_a1            (read_a1),
    .read_b1            (read_b1),
    .read_b0            (read_b0),
    .read_a0            (read_a0),
    .read_b2            (read_b2),
    .neighbour_a1       (neighbour_a1),
    .neighbour_b1       (neighbour_b1),
    .neighbour_b0       (neighbour_b0),
    .neighbour_a0       (neighbour_a0),
    .neighbour_b2       (neighbour_b2)
  );

  assign history_clear = start && start_clear_history;

  history_table u_history_32 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_scan_enable),
    .clear       (history_clear),
    .update      (winner_valid && cu_plane),
    .winner      (winner_motion),
    .entries     (history_32),
    .shift       (shift_32),
    .used_after  (used_32)
  );

  history_table u_history_16 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_scan_enable),
    .clear       (history_clear),
    .update      (winner_valid && !cu_plane),
    .winner      (winner_motion),
    .entries     (history_16),
    .shift       (shift_16),
    .used_after  (used_16)
  );

  merge_list u_merge_list (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_scan_enable),
    .cfg_scale_l0        (cfg_scale_l0),
    .cfg_scale_l1        (cfg_scale_l1),
    .cfg_ref_config      (cfg_ref_config),
    .collocated_valid    (collocated_valid),
    .collocated_data     (collocated_data),
    .collocated_pop      (collocated_pop),
    .temporal_ready      (temporal_ready),
    .start               (start),
    .start_plane         (start_plane),
    .start_clear_history (start_clear_history),
    .fetch_data          (fetched_motion),
    .fetch_a1            (fetched_a1),
    .fetch_b1            (fetched_b1),
    .a1_replaced         (replaced_a1),
    .b1_replaced         (replaced_b1),
    .read_a1             (read_a1),
    .read_b1             (read_b1),
    .read_b0             (read_b0),
    .read_a0             (read_a0),
    .read_b2             (read_b2),
    .neighbour_a1        (neighbour_a1),
    .neighbour_b1        (neighbour_b1),
    .neighbour_b0        (neighbour_b0),
    .neighbour_a0        (neighbour_a0),
    .neighbour_b2        (neighbour_b2),
    .winner_valid        (winner_valid),
    .winner_plane        (cu_plane),
    .winner_motion       (winner_motion),
    .history_16          (history_16),
    .history_32          (history_32),
    .shift_16            (shift_16),
    .shift_32            (shift_32),
    .used_16             (used_16),
    .used_32             (used_32),
    .packed_valid        (packed_valid),
    .packed_entries      (packed_entries),
    .list_valid          (list_valid),
    .list_count          (list_count),
    .pair_entry          (pair_entry),
    .zero_fields         (zero_fields),
    .sources_free        (sources_free)
  );

  lane_assign u_lane_assign (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_scan_enable),
    .packed_valid     (packed_valid),
    .packed_entries   (packed_entries),
    .list_valid       (list_valid),
    .list_count       (list_count),
    .pair_entry       (pair_entry),
    .zero_fields      (zero_fields),
    .cu_x16           (cu_x16),
    .cu_y16           (cu_y16),
    .cu_drop          (cu_drop),
    .cu_size          (cu_plane),
    .cfg_lambda_merge (cfg_lambda_merge),
    .cfg_lambda_skip  (cfg_lambda_skip),
    .cand_valid       (cand_valid),
    .cand_data        (cand_data),
    .cand_ready       (cand_ready),
    .lane_motion      (lane_motion)
  );

  cost_select u_cost_select (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_scan_enable),
    .collect        (stat_busy),
    .cost_valid     (cost_valid),
    .cost_data      (cost_data),
    .lane_motion    (lane_motion),
    .costs_complete (costs_complete),
    .winner_valid   (winner_valid),
    .winner_motion  (winner_motion),
    .merge_index    (merge_index),
    .merge_cost     (merge_cost),
    .skip_index     (skip_index),
    .skip_cost      (skip_cost)
  );

  // Result word of the CU whose costs have just been compared
  assign result = {winner_motion[69:68], skip_cost, merge_cost, skip_index, merge_index, cu_plane, cu_number, cu_ctu_row, cu_ctu_col};

  result_output u_result_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_scan_enable),
    .push          (winner_valid),
    .push_result   (result),
    .space         (result_space),
    .md_valid      (md_valid),
    .md_ready      (md_ready),
    .md_result     (md_result),
    .stat_cu_count (stat_cu_count)
  );

endmodule
