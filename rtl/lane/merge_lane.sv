// Merge lane partition

module merge_lane (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         test_scan_enable,
  input  logic [2:0]   node_id,

  // Candidate
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [132:0] cand_data,

  // Source samples
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [19:0]  src_data,

  // Tile misses
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [25:0]  miss_tile,

  // Tile fills
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic         fill_keep,
  input  logic [24:0]  fill_tile,
  input  logic [4:0]   fill_beat,
  input  logic [119:0] fill_data,

  // Costs
  output logic         cost_valid,
  output logic [66:0]  cost_data,

  // Register ring
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [7:0]   ring_out_data,

  // Scan
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         scan_ring_in,
  output logic         scan_ring_out
);

  // Chains are stitched by the flow
  assign scan_out = 4'b0000;
  assign scan_ring_out = 1'b0;

  // Register the resets
  logic core_reset_n;
  logic ring_reset_n;

  always_ff @(posedge clk_core) begin
    core_reset_n <= rst_core_n;
  end

  always_ff @(posedge clk_ring) begin
    ring_reset_n <= rst_ring_n;
  end

  // Candidate register
  logic         cand_full;
  logic [132:0] cand_word;
  logic         cand_clear;
  logic         cand_take;
  logic         cand_clock;

  assign cand_take = cand_valid & cand_ready;

  clock_gate u_cand_gate (
    .clk         (clk_core),
    .enable      (cand_take),
    .test_enable (test_scan_enable),
    .gated_clk   (cand_clock)
  );

  always_ff @(posedge cand_clock) begin
    cand_word <= cand_data;
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      cand_full <= 1'b0;
      cand_ready <= 1'b0;
    end
    else begin
      cand_full <= cand_take | (cand_full & ~cand_clear);
      cand_ready <= ~cand_take & (~cand_full | cand_clear);
    end
  end

  // Source buffer
  logic        source_valid;
  logic [19:0] source_data;
  logic        source_pop;

  lane_fifo #(
    .WIDTH    (20),
    .DEPTH    (16),
    .FREE_MIN (6)
  ) u_source_buffer (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .test_enable (test_scan_enable),
    .push        (src_valid),
    .push_data   (src_data),
    .pop         (source_pop),
    .head_valid  (source_valid),
    .head_data   (source_data),
    .ready       (src_ready)
  );

  // Fill buffer. Beats outside this lane's mask are dropped at the port, even
  // while the buffer is full, because the engine sends them regardless of
  // this lane's ready.
  logic         fill_head_valid;
  logic [124:0] fill_head;
  logic         fill_pop;
  logic         fill_stored;
  logic [24:0]  fill_start_tile;

  lane_fifo #(
    .WIDTH    (125),
    .DEPTH    (16),
    .FREE_MIN (6)
  ) u_fill_buffer (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .test_enable (test_scan_enable),
    .push        (fill_valid & fill_keep),
    .push_data   ({fill_beat, fill_data}),
    .pop         (fill_pop),
    .head_valid  (fill_head_valid),
    .head_data   (fill_head),
    .ready       (fill_ready)
  );

  // Keep only the tile of the latest first beat. Beats of two fills never
  // interleave and the buffer holds fewer than 32 beats, so a first beat is
  // matched before the next fill's first beat arrives.
  logic fill_tile_clock;

  clock_gate u_fill_tile_gate (
    .clk         (clk_core),
    .enable      (fill_valid & fill_keep & (fill_beat == 5'd0)),
    .test_enable (test_scan_enable),
    .gated_clk   (fill_tile_clock)
  );

  always_ff @(posedge fill_tile_clock) begin
    fill_start_tile <= fill_tile;
  end

  // Flag the cycle in which the tile register holds a new first beat
  logic fill_first;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n)
      fill_first <= 1'b0;
    else
      fill_first <= fill_valid & fill_keep & (fill_beat == 5'd0);
  end

  // Miss and cost port registers
  logic        miss_ready_seen;
  logic        miss_send;
  logic [25:0] miss_next_tile;
  logic        cost_done;
  logic [66:0] cost_result;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      miss_ready_seen <= 1'b0;
      miss_valid <= 1'b0;
      cost_valid <= 1'b0;
    end
    else begin
      miss_ready_seen <= miss_ready;
      miss_valid <= miss_send;
      cost_valid <= cost_done;
    end
  end

  logic miss_clock;
  logic cost_clock;

  clock_gate u_miss_gate (
    .clk         (clk_core),
    .enable      (miss_send),
    .test_enable (test_scan_enable),
    .gated_clk   (miss_clock)
  );

  clock_gate u_cost_gate (
    .clk         (clk_core),
    .enable      (cost_done),
    .test_enable (test_scan_enable),
    .gated_clk   (cost_clock)
  );

  always_ff @(posedge miss_clock) begin
    miss_tile <= miss_next_tile;
  end

  always_ff @(posedge cost_clock) begin
    cost_data <= cost_result;
  end

  // Control
  logic         set_start;
  logic         set_drop;
  logic [1:0]   set_used;
  logic [3:0]   set_ref;
  logic [19:0]  set_column;
  logic [1:0]   set_two_columns;
  logic [1:0]   set_straddle;
  logic [23:0]  set_row;
  logic [5:0]   set_row_count;
  logic [5:0]   set_rows_read;
  logic         walk_busy;
  logic         fills_open;
  logic [3:0]   column_complete;
  logic         pass_valid;
  logic         pass_ready;
  logic [11:0]  pass_word;
  logic [3:0]   pass_offset;
  logic [13:0]  pass_row;
  logic [3:0]   pass_frac_x;
  logic [3:0]   pass_frac_y;
  logic         pass_size32;
  logic         pass_list;
  logic [1:0]   pass_kind;
  logic         pass_first_stripe;
  logic         pass_last_stripe;
  logic [15:0]  lambda_merge;
  logic [23:0]  lambda_skip;
  logic [2:0]   merge_idx;
  logic         waiting_fill;

  lane_control u_control (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .test_enable       (test_scan_enable),
    .cand_full         (cand_full),
    .cand_data         (cand_word),
    .cand_clear        (cand_clear),
    .set_start         (set_start),
    .set_drop          (set_drop),
    .set_used          (set_used),
    .set_ref           (set_ref),
    .set_column        (set_column),
    .set_two_columns   (set_two_columns),
    .set_straddle      (set_straddle),
    .set_row           (set_row),
    .set_row_count     (set_row_count),
    .set_rows_read     (set_rows_read),
    .walk_busy         (walk_busy),
    .fills_open        (fills_open),
    .column_complete   (column_complete),
    .pass_valid        (pass_valid),
    .pass_ready        (pass_ready),
    .pass_word         (pass_word),
    .pass_offset       (pass_offset),
    .pass_row          (pass_row),
    .pass_frac_x       (pass_frac_x),
    .pass_frac_y       (pass_frac_y),
    .pass_size32       (pass_size32),
    .pass_list         (pass_list),
    .pass_kind         (pass_kind),
    .pass_first_stripe (pass_first_stripe),
    .pass_last_stripe  (pass_last_stripe),
    .lambda_merge      (lambda_merge),
    .lambda_skip       (lambda_skip),
    .merge_idx         (merge_idx),
    .cost_valid        (cost_done),
    .waiting_fill      (waiting_fill)
  );

  // Tile cache
  logic         rd_valid;
  logic         rd_list;
  logic [11:0]  rd_word;
  logic [13:0]  rd_row;
  logic [239:0] rd_data;

  tile_cache u_cache (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .test_scan_enable (test_scan_enable),
    .set_start        (set_start),
    .set_drop         (set_drop),
    .set_used         (set_used),
    .set_ref          (set_ref),
    .set_column       (set_column),
    .set_two_columns  (set_two_columns),
    .set_straddle     (set_straddle),
    .set_row          (set_row),
    .set_row_count    (set_row_count),
    .set_rows_read    (set_rows_read),
    .walk_busy        (walk_busy),
    .fills_open       (fills_open),
    .column_complete  (column_complete),
    .miss_ready       (miss_ready_seen),
    .miss_send        (miss_send),
    .miss_tile        (miss_next_tile),
    .fill_first       (fill_first),
    .fill_valid       (fill_head_valid),
    .fill_beat        (fill_head[124:120]),
    .fill_data        (fill_head[119:0]),
    .fill_tile        (fill_start_tile),
    .fill_pop         (fill_pop),
    .fill_stored      (fill_stored),
    .rd_valid         (rd_valid),
    .rd_list          (rd_list),
    .rd_word          (rd_word),
    .rd_row           (rd_row),
    .rd_data          (rd_data)
  );

  // Datapath
  interpolator u_interpolator (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .test_scan_enable  (test_scan_enable),
    .pass_valid        (pass_valid),
    .pass_ready        (pass_ready),
    .pass_word         (pass_word),
    .pass_offset       (pass_offset),
    .pass_row          (pass_row),
    .pass_frac_x       (pass_frac_x),
    .pass_frac_y       (pass_frac_y),
    .pass_size32       (pass_size32),
    .pass_list         (pass_list),
    .pass_kind         (pass_kind),
    .pass_first_stripe (pass_first_stripe),
    .pass_last_stripe  (pass_last_stripe),
    .rd_valid          (rd_valid),
    .rd_list           (rd_list),
    .rd_word           (rd_word),
    .rd_row            (rd_row),
    .rd_data           (rd_data),
    .src_valid         (source_valid),
    .src_data          (source_data),
    .src_pop           (source_pop),
    .lambda_merge      (lambda_merge),
    .lambda_skip       (lambda_skip),
    .merge_idx         (merge_idx),
    .cost_valid        (cost_done),
    .cost_data         (cost_result)
  );

  // Ring node and lane registers
  logic        core_reg_access;
  logic        core_reg_write;
  logic [7:0]  core_reg_addr;
  logic [15:0] core_reg_wdata;
  logic [15:0] core_reg_rdata;
  logic [1:0]  core_reg_status;
  logic        ring_reg_access;
  logic        ring_reg_write;
  logic [7:0]  ring_reg_addr;
  logic [15:0] ring_reg_wdata;

  ring_node #(
    .RING_REG_LIMIT (0)
  ) u_ring_node (
    .clk_ring        (clk_ring),
    .rst_ring_n      (ring_reset_n),
    .node_id         (node_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .ring_reg_access (ring_reg_access),
    .ring_reg_write  (ring_reg_write),
    .ring_reg_addr   (ring_reg_addr),
    .ring_reg_wdata  (ring_reg_wdata),
    .ring_reg_rdata  (16'd0),
    .ring_reg_status (2'd2),
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    // Take the port, which the engine pulls low at once on a core reset, so
    // that the ring side sees the reset while the core clock is stopped
    .core_in_reset   (~rst_core_n),
    .core_reg_access (core_reg_access),
    .core_reg_write  (core_reg_write),
    .core_reg_addr   (core_reg_addr),
    .core_reg_wdata  (core_reg_wdata),
    .core_reg_rdata  (core_reg_rdata),
    .core_reg_status (core_reg_status)
  );

  lane_registers u_registers (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .write        (core_reg_write),
    .address      (core_reg_addr),
    .read_data    (core_reg_rdata),
    .status       (core_reg_status),
    .cand_in_hand (cand_full),
    .waiting_fill (waiting_fill),
    .cand_done    (cand_clear),
    .miss_sent    (miss_valid),
    .fill_stored  (fill_stored)
  );

endmodule
