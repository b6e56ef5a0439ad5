// Merge and skip evaluation engine

module merge_engine (
  // Clocks, resets and test
  input  logic         clk_ref,
  input  logic         clk_ring,
  input  logic         clk_scan,
  output logic         clk_core_out,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  output logic         rst_core_out_n,
  input  logic         test_mode,
  input  logic         test_scan_enable,

  // North, reference-frame cache
  output logic         ref_req_valid,
  input  logic         ref_req_ready,
  output logic [47:0]  ref_req_tile,
  input  logic         ref_fill_valid,
  output logic         ref_fill_ready,
  input  logic [135:0] ref_fill_data,

  // West, motion context
  input  logic         mc_mv_valid,
  output logic         mc_mv_ready,
  input  logic [95:0]  mc_mv_data,
  input  logic         mc_src_valid,
  output logic         mc_src_ready,
  input  logic [19:0]  mc_src_data,

  // East, mode decision
  output logic         md_valid,
  input  logic         md_ready,
  output logic [127:0] md_result,

  // South, register ring
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [7:0]   ring_out_data,

  // South, scan
  input  logic [27:0]  scan_in,
  output logic [27:0]  scan_out,
  input  logic         scan_ring_in,
  output logic         scan_ring_out
);

  localparam int LANES = 6;
  localparam int PAIRS = 3;
  localparam int HOPS = LANES + 1;

  // Clocks and resets

  logic       clk_pll;
  logic       clk_core;
  logic       pll_lock;
  logic       pll_hold;
  logic       pll_reset;
  logic [3:0] pll_div_ref;
  logic [6:0] pll_div_fb;

  logic       core_run;
  logic       port_clear_n;
  logic       port_release;
  logic       core_in_reset;
  logic       rst_core_top_n;
  logic [5:0] rst_core_lane_n;
  logic [3:0] reset_epoch;
  logic       ring_run;
  logic       rst_ring_top_n;
  logic [5:0] rst_ring_lane_n;
  logic       rst_power_n;
  logic       lock_ring;
  logic       core_reset_ring;

  core_pll u_pll (
    .ref_clk (clk_ref),
    .reset   (pll_reset),
    .div_ref (pll_div_ref),
    .div_fb  (pll_div_fb),
    .clk_out (clk_pll),
    .lock    (pll_lock)
  );

  clock_reset u_clock_reset (
    .clk_pll         (clk_pll),
    .clk_scan        (clk_scan),
    .clk_ring        (clk_ring),
    .test_mode       (test_mode),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .pll_hold        (pll_hold),
    .pll_lock        (pll_lock),
    .clk_core        (clk_core),
    .core_run        (core_run),
    .port_clear_n    (port_clear_n),
    .port_release    (port_release),
    .core_in_reset   (core_in_reset),
    .rst_core_out_n  (rst_core_out_n),
    .rst_core_top_n  (rst_core_top_n),
    .rst_core_lane_n (rst_core_lane_n),
    .reset_epoch     (reset_epoch),
    .ring_run        (ring_run),
    .rst_ring_top_n  (rst_ring_top_n),
    .rst_ring_lane_n (rst_ring_lane_n),
    .rst_power_n     (rst_power_n),
    .lock_ring       (lock_ring),
    .core_reset_ring (core_reset_ring)
  );

  assign clk_core_out = clk_core;

  // Register ring, node 0

  logic        hop_in_valid [HOPS];
  logic        hop_in_ready [HOPS];
  logic [7:0]  hop_in_data [HOPS];
  logic        hop_out_valid [HOPS];
  logic        hop_out_ready [HOPS];
  logic [7:0]  hop_out_data [HOPS];

  logic        node_in_ready;
  logic        ring_reg_access;
  logic        ring_reg_write;
  logic [7:0]  ring_reg_addr;
  logic [15:0] ring_reg_wdata;
  logic [15:0] ring_reg_rdata;
  logic [1:0]  ring_reg_status;
  logic        core_reg_access;
  logic        core_reg_write;
  logic [7:0]  core_reg_addr;
  logic [15:0] core_reg_wdata;
  logic [15:0] core_reg_rdata;
  logic [1:0]  core_reg_status;

  ring_node #(
    .RING_REG_LIMIT (16)
  ) u_ring_node (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_top_n),
    .node_id         (3'd0),
    .ring_in_valid   (ring_in_valid & ring_run),
    .ring_in_ready   (node_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (hop_in_valid[0]),
    .ring_out_ready  (hop_in_ready[0]),
    .ring_out_data   (hop_in_data[0]),
    .ring_reg_access (ring_reg_access),
    .ring_reg_write  (ring_reg_write),
    .ring_reg_addr   (ring_reg_addr),
    .ring_reg_wdata  (ring_reg_wdata),
    .ring_reg_rdata  (ring_reg_rdata),
    .ring_reg_status (ring_reg_status),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_top_n),
    .core_in_reset   (core_in_reset),
    .core_reg_access (core_reg_access),
    .core_reg_write  (core_reg_write),
    .core_reg_addr   (core_reg_addr),
    .core_reg_wdata  (core_reg_wdata),
    .core_reg_rdata  (core_reg_rdata),
    .core_reg_status (core_reg_status)
  );

  // Ring ports are held off while the ring domain is in reset
  assign ring_in_ready = node_in_ready & ring_run;

  pll_control u_pll_control (
    .clk_ring        (clk_ring),
    .rst_power_n     (rst_power_n),
    .reg_access      (ring_reg_access),
    .reg_write       (ring_reg_write),
    .reg_addr        (ring_reg_addr),
    .reg_wdata       (ring_reg_wdata),
    .reg_rdata       (ring_reg_rdata),
    .reg_status      (ring_reg_status),
    .lock_ring       (lock_ring),
    .core_reset_ring (core_reset_ring),
    .test_mode       (test_mode),
    .pll_hold        (pll_hold),
    .pll_reset       (pll_reset),
    .pll_div_ref     (pll_div_ref),
    .pll_div_fb      (pll_div_fb)
  );

  // Ring hops: node 0 to lane 0, lane k to lane k+1, lane 5 to the port

  for (genvar hop = 0; hop < HOPS; hop++) begin : gen_ring_hop
    logic [7:0] head;
    logic [7:0] tail;
    logic [1:0] count;
    logic       push;
    logic       pop;

    assign hop_in_ready[hop] = (count != 2'd2);
    assign push = hop_in_valid[hop] && hop_in_ready[hop];
    assign pop = hop_out_valid[hop] && hop_out_ready[hop];

    always_ff @(posedge clk_ring) begin
      if (!rst_ring_top_n)
        count <= 2'd0;
      else
        count <= count + {1'b0, push} - {1'b0, pop};
    end

    always_ff @(posedge clk_ring) begin
      if (push && ((count == 2'd0) || ((count == 2'd1) && pop)))
        head <= hop_in_data[hop];
      else if (pop && (count == 2'd2))
        head <= tail;
      if (push && (((count == 2'd1) && !pop) || (count == 2'd2)))
        tail <= hop_in_data[hop];
    end

    assign hop_out_valid[hop] = (count != 2'd0);
    assign hop_out_data[hop] = head;
  end

  assign ring_out_valid = hop_out_valid[HOPS-1] & ring_run;
  assign ring_out_data = hop_out_data[HOPS-1];
  assign hop_out_ready[HOPS-1] = ring_out_ready & ring_run;

  // Engine registers

  logic [12:0] cfg_pic_width;
  logic [12:0] cfg_pic_height;
  logic [15:0] cfg_lambda_merge;
  logic [23:0] cfg_lambda_skip;
  logic [12:0] cfg_scale_l0;
  logic [12:0] cfg_scale_l1;
  logic [4:0]  cfg_ref_config;
  logic [15:0] stat_cu_count;
  logic        stat_order_error;
  logic        stat_busy;
  logic [15:0] fill_count;

  engine_registers u_engine_registers (
    .clk              (clk_core),
    .rst_n            (rst_core_top_n),
    .reg_access       (core_reg_access),
    .reg_write        (core_reg_write),
    .reg_addr         (core_reg_addr),
    .reg_wdata        (core_reg_wdata),
    .reg_rdata        (core_reg_rdata),
    .reg_status       (core_reg_status),
    .cu_count         (stat_cu_count),
    .fill_count       (fill_count),
    .order_error      (stat_order_error),
    .busy             (stat_busy),
    .cfg_pic_width    (cfg_pic_width),
    .cfg_pic_height   (cfg_pic_height),
    .cfg_lambda_merge (cfg_lambda_merge),
    .cfg_lambda_skip  (cfg_lambda_skip),
    .cfg_scale_l0     (cfg_scale_l0),
    .cfg_scale_l1     (cfg_scale_l1),
    .cfg_ref_config   (cfg_ref_config)
  );

  // West port registers

  // Every valid and ready output comes from a port register with nothing
  // after it, which clears at once with the core reset and rises only with
  // port_release. The logic inside reads a copy with the same input.

  // Motion records: one register, half rate
  logic        mv_ready_copy;
  logic        mv_ready_next;
  logic        mv_accept;
  logic        mv_held;
  logic        mv_held_next;
  logic [95:0] mv_word;
  logic        loop_mv_ready;

  assign mv_accept = mc_mv_valid & mv_ready_copy;
  assign mv_held_next = (mv_held & ~loop_mv_ready) | mv_accept;
  assign mv_ready_next = port_release & ~mv_held_next;

  always_ff @(posedge clk_core) begin
    if (!rst_core_top_n)
      mv_held <= 1'b0;
    else
      mv_held <= mv_held_next;
  end

  port_register u_mv_ready_port (
    .clk    (clk_core),
    .arst_n (port_clear_n),
    .d      (mv_ready_next),
    .q      (mc_mv_ready)
  );

  port_register u_mv_ready_copy (
    .clk    (clk_core),
    .arst_n (port_clear_n),
    .d      (mv_ready_next),
    .q      (mv_ready_copy)
  );

  logic mv_clock;

  clock_gate u_mv_gate (
    .clk         (clk_core),
    .enable      (~mv_held),
    .test_enable (test_scan_enable),
    .gated_clk   (mv_clock)
  );

  always_ff @(posedge mv_clock) begin
    mv_word <= mc_mv_data;
  end

  // Source beats: port register and a two-beat buffer at full rate
  logic        src_ready_copy;
  logic        src_ready_next;
  logic        src_accept;
  logic        src_held;
  logic        src_held_next;
  logic [19:0] src_word;
  logic        src_move;
  logic [19:0] src_head;
  logic [19:0] src_tail;
  logic [1:0]  src_count;
  logic [1:0]  src_count_next;
  logic        src_pop;
  logic        broadcast_ready;

  assign src_accept = mc_src_valid & src_ready_copy;
  assign src_move = src_held & (src_count != 2'd2);
  assign src_pop = (src_count != 2'd0) & broadcast_ready;
  assign src_held_next = (src_held & ~src_move) | src_accept;
  assign src_count_next = src_count + {1'b0, src_move} - {1'b0, src_pop};
  assign src_ready_next = port_release & ~(src_held_next & (src_count_next == 2'd2));

  always_ff @(posedge clk_core) begin
    if (!rst_core_top_n) begin
      src_held <= 1'b0;
      src_count <= 2'd0;
    end
    else begin
      src_held <= src_held_next;
      src_count <= src_count_next;
    end
  end

  port_register u_src_ready_port (
    .clk    (clk_core),
    .arst_n (port_clear_n),
    .d      (src_ready_next),
    .q      (mc_src_ready)
  );

  port_register u_src_ready_copy (
    .clk    (clk_core),
    .arst_n (port_clear_n),
    .d      (src_ready_next),
    .q      (src_ready_copy)
  );

  always_ff @(posedge clk_core) begin
    if (!src_held || src_move)
      src_word <= mc_src_data;
    if (src_move && ((src_count == 2'd0) || ((src_count == 2'd1) && src_pop)))
      src_head <= src_word;
    else if (src_pop && (src_count == 2'd2))
      src_head <= src_tail;
    if (src_move && (((src_count == 2'd1) && !src_pop) || (src_count == 2'd2)))
      src_tail <= src_word;
  end

  // North port registers

  // Fill beats: registers at the pins and a two-beat buffer at full rate.
  // The valid and the data go straight into registers, so a transfer is
  // seen one cycle late. The ready therefore leaves room for the beat that
  // may still be on its way, and the data register loads only while the
  // ready is high and keeps a beat that the full buffer cannot take.
  logic         fill_offered;
  logic         fill_ready_shown;
  logic         fill_ready_copy;
  logic         fill_ready_next;
  logic         fill_arrived;
  logic         fill_kept;
  logic         fill_kept_next;
  logic         fill_held;
  logic [135:0] fill_word;
  logic         fill_move;
  logic [135:0] fill_head;
  logic [135:0] fill_tail;
  logic [135:0] fill_next;
  logic [1:0]   fill_count_buffer;
  logic [1:0]   fill_count_next;
  logic         arbiter_fill_ready;

  always_ff @(posedge clk_core) begin
    fill_offered <= ref_fill_valid;
    fill_ready_shown <= fill_ready_copy;
  end

  assign fill_arrived = fill_offered & fill_ready_shown;
  assign fill_held = fill_arrived | fill_kept;
  assign fill_move = fill_held & (fill_count_buffer != 2'd2);
  assign fill_kept_next = fill_held & ~fill_move;

  // Work out the count both ways and select on the arbiter's ready last,
  // because that ready comes late from the head beat's tag lookup. A pop
  // always leaves room, so the ready takes the arbiter's ready as a term.
  logic [1:0] fill_count_kept;
  logic [1:0] fill_count_popped;

  assign fill_count_kept = fill_count_buffer + {1'b0, fill_move};
  assign fill_count_popped = fill_count_kept - {1'b0, fill_count_buffer != 2'd0};
  assign fill_count_next = arbiter_fill_ready ? fill_count_popped : fill_count_kept;
  assign fill_ready_next = port_release
                         & (arbiter_fill_ready | (fill_count_kept != 2'd2) | ~(fill_ready_copy | fill_kept_next));

  always_ff @(posedge clk_core) begin
    if (!rst_core_top_n) begin
      fill_kept <= 1'b0;
      fill_count_buffer <= 2'd0;
    end
    else begin
      fill_kept <= fill_kept_next;
      fill_count_buffer <= fill_count_next;
    end
  end

  port_register u_fill_ready_port (
    .clk    (clk_core),
    .arst_n (port_clear_n),
    .d      (fill_ready_next),
    .q      (ref_fill_ready)
  );

  port_register u_fill_ready_copy (
    .clk    (clk_core),
    .arst_n (port_clear_n),
    .d      (fill_ready_next),
    .q      (fill_ready_copy)
  );

  logic fill_head_load;
  logic fill_tail_load;
  logic fill_word_clock;
  logic fill_head_clock;
  logic fill_tail_clock;

  // Load the tail on every move into a buffer that holds one beat, even
  // when the head is taken in the same cycle. That tail is then empty and
  // never read, and the tail's enable stays off the arbiter's late ready.
  assign fill_head_load = arbiter_fill_ready ? ((fill_count_buffer != 2'd0) | fill_move)
                                             : ((fill_count_buffer == 2'd0) & fill_move);
  assign fill_tail_load = fill_move & (fill_count_buffer == 2'd1);

  clock_gate u_fill_word_gate (
    .clk         (clk_core),
    .enable      (fill_ready_copy),
    .test_enable (test_scan_enable),
    .gated_clk   (fill_word_clock)
  );

  clock_gate u_fill_head_gate (
    .clk         (clk_core),
    .enable      (fill_head_load),
    .test_enable (test_scan_enable),
    .gated_clk   (fill_head_clock)
  );

  clock_gate u_fill_tail_gate (
    .clk         (clk_core),
    .enable      (fill_tail_load),
    .test_enable (test_scan_enable),
    .gated_clk   (fill_tail_clock)
  );

  always_ff @(posedge fill_word_clock) begin
    fill_word <= ref_fill_data;
  end

  assign fill_next = fill_move ? fill_word : fill_tail;

  always_ff @(posedge fill_head_clock) begin
    fill_head <= fill_next;
  end

  always_ff @(posedge fill_tail_clock) begin
    fill_tail <= fill_word;
  end

  // Tile requests: one register, half rate. The cache's ready reaches the
  // valid registers through one gate, since the valid must fall in the
  // cycle after the request is taken.
  logic        arbiter_request_valid;
  logic [47:0] arbiter_request_tile;
  logic        request_held;
  logic        request_valid_next;

  assign request_valid_next = request_held ? ~ref_req_ready : (port_release & arbiter_request_valid);

  port_register u_request_valid_port (
    .clk    (clk_core),
    .arst_n (port_clear_n),
    .d      (request_valid_next),
    .q      (ref_req_valid)
  );

  port_register u_request_valid_copy (
    .clk    (clk_core),
    .arst_n (port_clear_n),
    .d      (request_valid_next),
    .q      (request_held)
  );

  logic request_clock;

  clock_gate u_request_gate (
    .clk         (clk_core),
    .enable      (~request_held),
    .test_enable (test_scan_enable),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    ref_req_tile <= arbiter_request_tile;
  end

  // East port register

  logic         loop_md_valid;
  logic [127:0] loop_md_result;
  logic         result_held;
  logic         result_valid_next;

  assign result_valid_next = result_held ? ~md_ready : (port_release & loop_md_valid);

  port_register u_result_valid_port (
    .clk    (clk_core),
    .arst_n (port_clear_n),
    .d      (result_valid_next),
    .q      (md_valid)
  );

  port_register u_result_valid_copy (
    .clk    (clk_core),
    .arst_n (port_clear_n),
    .d      (result_valid_next),
    .q      (result_held)
  );

  logic result_clock;

  clock_gate u_result_gate (
    .clk         (clk_core),
    .enable      (~result_held),
    .test_enable (test_scan_enable),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    md_result <= loop_md_result;
  end

  // Candidate loop

  logic [5:0]   loop_cand_valid;
  logic [797:0] loop_cand_data;
  logic         fills_idle;
  logic [5:0]   cand_ready_seen;
  logic [5:0]   cost_valid_seen;
  logic [401:0] cost_data_seen;

  candidate_loop u_candidate_loop (
    .test_scan_enable (test_scan_enable),
    .clk              (clk_core),
    .rst_n            (rst_core_top_n),
    .cfg_pic_width    (cfg_pic_width),
    .cfg_pic_height   (cfg_pic_height),
    .cfg_lambda_merge (cfg_lambda_merge),
    .cfg_lambda_skip  (cfg_lambda_skip),
    .cfg_scale_l0     (cfg_scale_l0),
    .cfg_scale_l1     (cfg_scale_l1),
    .cfg_ref_config   (cfg_ref_config),
    .mv_valid         (mv_held),
    .mv_ready         (loop_mv_ready),
    .mv_data          (mv_word),
    .cand_valid       (loop_cand_valid),
    .cand_data        (loop_cand_data),
    .cand_ready       (cand_ready_seen),
    .fills_idle       (fills_idle),
    .cost_valid       (cost_valid_seen),
    .cost_data        (cost_data_seen),
    .md_valid         (loop_md_valid),
    .md_ready         (~result_held),
    .md_result        (loop_md_result),
    .stat_cu_count    (stat_cu_count),
    .stat_order_error (stat_order_error),
    .stat_busy        (stat_busy)
  );

  // Source broadcast and miss arbiter

  logic         broadcast_valid;
  logic [19:0]  broadcast_data;
  logic [5:0]   src_ready_seen;

  source_broadcast u_source_broadcast (
    .in_valid   (src_count != 2'd0),
    .in_ready   (broadcast_ready),
    .in_data    (src_head),
    .out_valid  (broadcast_valid),
    .out_data   (broadcast_data),
    .lane_ready (src_ready_seen)
  );

  logic [5:0]   miss_valid_seen;
  logic [155:0] miss_tile_seen;
  logic [5:0]   arbiter_miss_ready;
  logic         arbiter_fill_valid;
  logic [5:0]   arbiter_fill_keep;
  logic [24:0]  arbiter_fill_tile;
  logic [4:0]   arbiter_fill_beat;
  logic [119:0] arbiter_fill_data;
  logic [5:0]   fill_ready_seen;

  miss_arbiter u_miss_arbiter (
    .clk              (clk_core),
    .rst_n            (rst_core_top_n),
    .test_scan_enable (test_scan_enable),
    .reset_epoch      (reset_epoch),
    .miss_valid       (miss_valid_seen),
    .miss_tile        (miss_tile_seen),
    .miss_ready       (arbiter_miss_ready),
    .request_valid    (arbiter_request_valid),
    .request_ready    (~request_held),
    .request_tile     (arbiter_request_tile),
    .fill_in_valid    (fill_count_buffer != 2'd0),
    .fill_in_ready    (arbiter_fill_ready),
    .fill_in_data     (fill_head),
    .fill_load        (fill_head_load),
    .fill_load_fields (fill_next[132:120]),
    .fill_valid       (arbiter_fill_valid),
    .fill_keep        (arbiter_fill_keep),
    .fill_tile        (arbiter_fill_tile),
    .fill_beat        (arbiter_fill_beat),
    .fill_data        (arbiter_fill_data),
    .fill_ready       (fill_ready_seen),
    .fill_count       (fill_count),
    .idle             (fills_idle)
  );

  // Spine registers, one set per lane

  logic         lane_cand_valid [LANES];
  logic [132:0] lane_cand_data [LANES];
  logic         lane_cand_ready [LANES];
  logic         lane_src_ready [LANES];
  logic         lane_miss_valid [LANES];
  logic         lane_miss_ready [LANES];
  logic [25:0]  lane_miss_tile [LANES];
  logic         lane_fill_ready [LANES];
  logic         lane_cost_valid [LANES];
  logic [66:0]  lane_cost_data [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_spine
    logic         cand_clock;
    logic         cost_clock;
    logic [132:0] cand_word;
    logic [66:0]  cost_word;

    // Gate the wide issue and capture registers, loaded once a CU
    clock_gate u_cand_gate (
      .clk         (clk_core),
      .enable      (loop_cand_valid[lane]),
      .test_enable (test_scan_enable),
      .gated_clk   (cand_clock)
    );

    clock_gate u_cost_gate (
      .clk         (clk_core),
      .enable      (lane_cost_valid[lane]),
      .test_enable (test_scan_enable),
      .gated_clk   (cost_clock)
    );

    always_ff @(posedge cand_clock) begin
      cand_word <= loop_cand_data[133*lane +: 133];
    end

    always_ff @(posedge cost_clock) begin
      cost_word <= lane_cost_data[lane];
    end

    assign lane_cand_data[lane] = cand_word;
    assign cost_data_seen[67*lane +: 67] = cost_word;

    always_ff @(posedge clk_core) begin
      if (!rst_core_top_n) begin
        lane_cand_valid[lane] <= 1'b0;
        cand_ready_seen[lane] <= 1'b0;
        cost_valid_seen[lane] <= 1'b0;
        src_ready_seen[lane] <= 1'b0;
        miss_valid_seen[lane] <= 1'b0;
        lane_miss_ready[lane] <= 1'b0;
        fill_ready_seen[lane] <= 1'b0;
      end
      else begin
        lane_cand_valid[lane] <= loop_cand_valid[lane];
        cand_ready_seen[lane] <= lane_cand_ready[lane];
        cost_valid_seen[lane] <= lane_cost_valid[lane];
        src_ready_seen[lane] <= lane_src_ready[lane];
        miss_valid_seen[lane] <= lane_miss_valid[lane];
        lane_miss_ready[lane] <= arbiter_miss_ready[lane];
        fill_ready_seen[lane] <= lane_fill_ready[lane];
      end
    end

    // The lane holds its miss tile between misses, so it is taken every cycle
    always_ff @(posedge clk_core) begin
      miss_tile_seen[26*lane +: 26] <= lane_miss_tile[lane];
    end
  end

  // Spine registers for the broadcasts, one set per facing pair k, k+3

  logic         pair_src_valid [PAIRS];
  logic [19:0]  pair_src_data [PAIRS];
  logic         pair_fill_valid [PAIRS];
  logic [1:0]   pair_fill_keep [PAIRS];
  logic [24:0]  pair_fill_tile [PAIRS];
  logic [4:0]   pair_fill_beat [PAIRS];
  logic [119:0] pair_fill_data [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair_spine
    logic         fill_clock;
    logic [1:0]   keep_word;
    logic [24:0]  tile_word;
    logic [4:0]   beat_word;
    logic [119:0] data_word;

    // Load the beat fields whenever the head holds a beat. The lanes read
    // them only with pair_fill_valid, and the gate stays off the late
    // broadcast valid.
    clock_gate u_fill_gate (
      .clk         (clk_core),
      .enable      (fill_count_buffer != 2'd0),
      .test_enable (test_scan_enable),
      .gated_clk   (fill_clock)
    );

    always_ff @(posedge clk_core) begin
      if (!rst_core_top_n) begin
        pair_src_valid[pair] <= 1'b0;
        pair_fill_valid[pair] <= 1'b0;
      end
      else begin
        pair_src_valid[pair] <= broadcast_valid;
        pair_fill_valid[pair] <= arbiter_fill_valid;
      end
    end

    always_ff @(posedge clk_core) begin
      pair_src_data[pair] <= broadcast_data;
    end

    always_ff @(posedge fill_clock) begin
      keep_word <= {arbiter_fill_keep[pair + PAIRS], arbiter_fill_keep[pair]};
      tile_word <= arbiter_fill_tile;
      beat_word <= arbiter_fill_beat;
      data_word <= arbiter_fill_data;
    end

    assign pair_fill_keep[pair] = keep_word;
    assign pair_fill_tile[pair] = tile_word;
    assign pair_fill_beat[pair] = beat_word;
    assign pair_fill_data[pair] = data_word;
  end

  // Lanes: south row 0 to 2, north row 3 to 5

  logic [LANES:0] scan_ring_chain;

  assign scan_ring_chain[0] = scan_ring_in;
  assign scan_ring_out = scan_ring_chain[LANES];

  // Own chains are stitched by the flow
  assign scan_out[3:0] = 4'd0;

  merge_lane u_lane_0 (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_lane_n[0]),
    .rst_ring_n       (rst_ring_lane_n[0]),
    .test_mode        (test_mode),
    .test_scan_enable (test_scan_enable),
    .node_id          (3'd1),
    .cand_valid       (lane_cand_valid[0]),
    .cand_ready       (lane_cand_ready[0]),
    .cand_data        (lane_cand_data[0]),
    .src_valid        (pair_src_valid[0]),
    .src_ready        (lane_src_ready[0]),
    .src_data         (pair_src_data[0]),
    .miss_valid       (lane_miss_valid[0]),
    .miss_ready       (lane_miss_ready[0]),
    .miss_tile        (lane_miss_tile[0]),
    .fill_valid       (pair_fill_valid[0]),
    .fill_ready       (lane_fill_ready[0]),
    .fill_keep        (pair_fill_keep[0][0]),
    .fill_tile        (pair_fill_tile[0]),
    .fill_beat        (pair_fill_beat[0]),
    .fill_data        (pair_fill_data[0]),
    .cost_valid       (lane_cost_valid[0]),
    .cost_data        (lane_cost_data[0]),
    .ring_in_valid    (hop_out_valid[0]),
    .ring_in_ready    (hop_out_ready[0]),
    .ring_in_data     (hop_out_data[0]),
    .ring_out_valid   (hop_in_valid[1]),
    .ring_out_ready   (hop_in_ready[1]),
    .ring_out_data    (hop_in_data[1]),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .scan_ring_in     (scan_ring_chain[0]),
    .scan_ring_out    (scan_ring_chain[1])
  );

  merge_lane u_lane_1 (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_lane_n[1]),
    .rst_ring_n       (rst_ring_lane_n[1]),
    .test_mode        (test_mode),
    .test_scan_enable (test_scan_enable),
    .node_id          (3'd2),
    .cand_valid       (lane_cand_valid[1]),
    .cand_ready       (lane_cand_ready[1]),
    .cand_data        (lane_cand_data[1]),
    .src_valid        (pair_src_valid[1]),
    .src_ready        (lane_src_ready[1]),
    .src_data         (pair_src_data[1]),
    .miss_valid       (lane_miss_valid[1]),
    .miss_ready       (lane_miss_ready[1]),
    .miss_tile        (lane_miss_tile[1]),
    .fill_valid       (pair_fill_valid[1]),
    .fill_ready       (lane_fill_ready[1]),
    .fill_keep        (pair_fill_keep[1][0]),
    .fill_tile        (pair_fill_tile[1]),
    .fill_beat        (pair_fill_beat[1]),
    .fill_data        (pair_fill_data[1]),
    .cost_valid       (lane_cost_valid[1]),
    .cost_data        (lane_cost_data[1]),
    .ring_in_valid    (hop_out_valid[1]),
    .ring_in_ready    (hop_out_ready[1]),
    .ring_in_data     (hop_out_data[1]),
    .ring_out_valid   (hop_in_valid[2]),
    .ring_out_ready   (hop_in_ready[2]),
    .ring_out_data    (hop_in_data[2]),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .scan_ring_in     (scan_ring_chain[1]),
    .scan_ring_out    (scan_ring_chain[2])
  );

  merge_lane u_lane_2 (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_lane_n[2]),
    .rst_ring_n       (rst_ring_lane_n[2]),
    .test_mode        (test_mode),
    .test_scan_enable (test_scan_enable),
    .node_id          (3'd3),
    .cand_valid       (lane_cand_valid[2]),
    .cand_ready       (lane_cand_ready[2]),
    .cand_data        (lane_cand_data[2]),
    .src_valid        (pair_src_valid[2]),
    .src_ready        (lane_src_ready[2]),
    .src_data         (pair_src_data[2]),
    .miss_valid       (lane_miss_valid[2]),
    .miss_ready       (lane_miss_ready[2]),
    .miss_tile        (lane_miss_tile[2]),
    .fill_valid       (pair_fill_valid[2]),
    .fill_ready       (lane_fill_ready[2]),
    .fill_keep        (pair_fill_keep[2][0]),
    .fill_tile        (pair_fill_tile[2]),
    .fill_beat        (pair_fill_beat[2]),
    .fill_data        (pair_fill_data[2]),
    .cost_valid       (lane_cost_valid[2]),
    .cost_data        (lane_cost_data[2]),
    .ring_in_valid    (hop_out_valid[2]),
    .ring_in_ready    (hop_out_ready[2]),
    .ring_in_data     (hop_out_data[2]),
    .ring_out_valid   (hop_in_valid[3]),
    .ring_out_ready   (hop_in_ready[3]),
    .ring_out_data    (hop_in_data[3]),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .scan_ring_in     (scan_ring_chain[2]),
    .scan_ring_out    (scan_ring_chain[3])
  );

  merge_lane u_lane_3 (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_lane_n[3]),
    .rst_ring_n       (rst_ring_lane_n[3]),
    .test_mode        (test_mode),
    .test_scan_enable (test_scan_enable),
    .node_id          (3'd4),
    .cand_valid       (lane_cand_valid[3]),
    .cand_ready       (lane_cand_ready[3]),
    .cand_data        (lane_cand_data[3]),
    .src_valid        (pair_src_valid[0]),
    .src_ready        (lane_src_ready[3]),
    .src_data         (pair_src_data[0]),
    .miss_valid       (lane_miss_valid[3]),
    .miss_ready       (lane_miss_ready[3]),
    .miss_tile        (lane_miss_tile[3]),
    .fill_valid       (pair_fill_valid[0]),
    .fill_ready       (lane_fill_ready[3]),
    .fill_keep        (pair_fill_keep[0][1]),
    .fill_tile        (pair_fill_tile[0]),
    .fill_beat        (pair_fill_beat[0]),
    .fill_data        (pair_fill_data[0]),
    .cost_valid       (lane_cost_valid[3]),
    .cost_data        (lane_cost_data[3]),
    .ring_in_valid    (hop_out_valid[3]),
    .ring_in_ready    (hop_out_ready[3]),
    .ring_in_data     (hop_out_data[3]),
    .ring_out_valid   (hop_in_valid[4]),
    .ring_out_ready   (hop_in_ready[4]),
    .ring_out_data    (hop_in_data[4]),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .scan_ring_in     (scan_ring_chain[3]),
    .scan_ring_out    (scan_ring_chain[4])
  );

  merge_lane u_lane_4 (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_lane_n[4]),
    .rst_ring_n       (rst_ring_lane_n[4]),
    .test_mode        (test_mode),
    .test_scan_enable (test_scan_enable),
    .node_id          (3'd5),
    .cand_valid       (lane_cand_valid[4]),
    .cand_ready       (lane_cand_ready[4]),
    .cand_data        (lane_cand_data[4]),
    .src_valid        (pair_src_valid[1]),
    .src_ready        (lane_src_ready[4]),
    .src_data         (pair_src_data[1]),
    .miss_valid       (lane_miss_valid[4]),
    .miss_ready       (lane_miss_ready[4]),
    .miss_tile        (lane_miss_tile[4]),
    .fill_valid       (pair_fill_valid[1]),
    .fill_ready       (lane_fill_ready[4]),
    .fill_keep        (pair_fill_keep[1][1]),
    .fill_tile        (pair_fill_tile[1]),
    .fill_beat        (pair_fill_beat[1]),
    .fill_data        (pair_fill_data[1]),
    .cost_valid       (lane_cost_valid[4]),
    .cost_data        (lane_cost_data[4]),
    .ring_in_valid    (hop_out_valid[4]),
    .ring_in_ready    (hop_out_ready[4]),
    .ring_in_data     (hop_out_data[4]),
    .ring_out_valid   (hop_in_valid[5]),
    .ring_out_ready   (hop_in_ready[5]),
    .ring_out_data    (hop_in_data[5]),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20]),
    .scan_ring_in     (scan_ring_chain[4]),
    .scan_ring_out    (scan_ring_chain[5])
  );

  merge_lane u_lane_5 (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_lane_n[5]),
    .rst_ring_n       (rst_ring_lane_n[5]),
    .test_mode        (test_mode),
    .test_scan_enable (test_scan_enable),
    .node_id          (3'd6),
    .cand_valid       (lane_cand_valid[5]),
    .cand_ready       (lane_cand_ready[5]),
    .cand_data        (lane_cand_data[5]),
    .src_valid        (pair_src_valid[2]),
    .src_ready        (lane_src_ready[5]),
    .src_data         (pair_src_data[2]),
    .miss_valid       (lane_miss_valid[5]),
    .miss_ready       (lane_miss_ready[5]),
    .miss_tile        (lane_miss_tile[5]),
    .fill_valid       (pair_fill_valid[2]),
    .fill_ready       (lane_fill_ready[5]),
    .fill_keep        (pair_fill_keep[2][1]),
    .fill_tile        (pair_fill_tile[2]),
    .fill_beat        (pair_fill_beat[2]),
    .fill_data        (pair_fill_data[2]),
    .cost_valid       (lane_cost_valid[5]),
    .cost_data        (lane_cost_data[5]),
    .ring_in_valid    (hop_out_valid[5]),
    .ring_in_ready    (hop_out_ready[5]),
    .ring_in_data     (hop_out_data[5]),
    .ring_out_valid   (hop_in_valid[6]),
    .ring_out_ready   (hop_in_ready[6]),
    .ring_out_data    (hop_in_data[6]),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24]),
    .scan_ring_in     (scan_ring_chain[5]),
    .scan_ring_out    (scan_ring_chain[6])
  );

endmodule
