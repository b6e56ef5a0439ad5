// Tile miss arbiter and fill broadcast

module miss_arbiter (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_scan_enable,
  input  logic [3:0]     reset_epoch,

  input  logic [5:0]     miss_valid,
  input  logic [155:0]   miss_tile,
  output logic [5:0]     miss_ready,

  output logic           request_valid,
  input  logic           request_ready,
  output logic [47:0]    request_tile,

  input  logic           fill_in_valid,
  output logic           fill_in_ready,
  input  logic [135:0]   fill_in_data,
  input  logic           fill_load,
  input  logic [12:0]    fill_load_fields,

  output logic           fill_valid,
  output logic [5:0]     fill_keep,
  output logic [24:0]    fill_tile,
  output logic [4:0]     fill_beat,
  output logic [119:0]   fill_data,
  input  logic [5:0]     fill_ready,

  output logic [15:0]    fill_count,
  output logic           idle
);

  localparam int LANES = 6;
  localparam int MISS_DEPTH = 6;
  localparam int ENTRIES = 32;
  localparam int TAGS = 16;
  localparam int WAITING_MAX = 3;

  // Per-lane miss buffers
  logic [25:0] miss_slot [LANES][MISS_DEPTH];
  logic [25:0] miss_head [LANES];
  logic [2:0]  miss_write_ptr [LANES];
  logic [MISS_DEPTH-1:0] miss_read_slot [LANES];
  logic [3:0]  miss_count [LANES];
  logic [3:0]  miss_count_next [LANES];
  logic [5:0]  miss_head_valid;
  logic [5:0]  miss_pop;

  // Lane selection
  logic [2:0]  last_lane;
  logic        grant_valid;
  logic [2:0]  grant_lane;
  logic        take;

  // Selected miss
  logic        selected_valid;
  logic [2:0]  selected_lane;
  logic [24:0] selected_tile;
  logic        selected_late;

  // Matched miss: the selected miss one cycle later, with its table compare
  logic               match_valid;
  logic [2:0]         match_lane;
  logic [24:0]        match_tile;
  logic               match_late;
  logic [ENTRIES-1:0] match_equal;
  logic               match_previous;
  logic               previous_allocate;
  logic [4:0]         previous_entry;

  // Miss table: one entry per distinct tile, which misses join until its
  // fill begins. An entry takes one of the 16 request tags only when its
  // request is sent, so entries that wait for the north port need no tag.
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_late;
  logic [ENTRIES-1:0] entry_queued;
  logic [24:0]        entry_tile [ENTRIES];
  logic [5:0]         entry_mask [ENTRIES];
  logic [5:0]         entry_mask_n [ENTRIES];
  logic [5:0]         free_count;

  logic [ENTRIES-1:0] tile_equal;
  logic [ENTRIES-1:0] entry_busy;
  logic [ENTRIES-1:0] previous_hit;
  logic [ENTRIES-1:0] join_hit;
  logic               join_found;
  logic               busy_match;
  logic               allocate;
  logic               allocate_blocked;
  logic [ENTRIES-1:0] free_open;
  logic [ENTRIES-1:0] free_pick;
  logic [4:0]         free_entry;

  // Request tags
  logic [TAGS-1:0]    tag_busy;
  logic [4:0]         tag_entry [TAGS];
  logic [4:0]         tag_entry_n [TAGS];
  logic               tag_free_any;
  logic [TAGS-1:0]    tag_open;
  logic [TAGS-1:0]    tag_pick;
  logic [3:0]         free_tag;

  // Deferred entry, waiting for the running fill of its tile to end
  logic               deferred_valid;
  logic [4:0]         deferred_entry;
  logic               deferred_push;
  logic               fill_end;

  // Request choice
  logic               request_new;
  logic [ENTRIES-1:0] queued_base;
  logic [ENTRIES-1:0] late_base;
  logic [ENTRIES-1:0] early_base;
  logic [ENTRIES-1:0] early_lowest;
  logic [ENTRIES-1:0] queued_lowest;
  logic [ENTRIES-1:0] free_upto;
  logic               new_early;
  logic               new_before_early;
  logic               new_before_queued;
  logic [ENTRIES-1:0] pick_next;
  logic [ENTRIES-1:0] request_pick;
  logic [4:0]         request_entry;
  logic [24:0]        request_word;
  logic               request_go;
  logic [2:0]         waiting_count;

  // Fill beat fields, and the entry of the buffered beat
  logic [4:0]         load_beat;
  logic [3:0]         load_tag;
  logic [3:0]         load_epoch;
  logic [ENTRIES-1:0] head_select;
  logic               head_first;
  logic [4:0]         in_beat;
  logic [3:0]         in_tag;
  logic [3:0]         in_epoch;
  logic               in_current;
  logic [ENTRIES-1:0] in_select;
  logic [4:0]         in_entry;
  logic [TAGS-1:0]    in_tag_select;
  logic [5:0]         in_mask;
  logic               head_join;
  logic               lanes_ready;
  logic               beat_go;
  logic               beat_first_go;
  logic               beat_last_go;
  logic               fill_active;
  logic [4:0]         fill_entry;

  // Store lane misses. Ready is given only to an empty buffer, so the six
  // entries cover every miss still in flight through the spine and the lane.
  // The slots, table words, masks and tag entries are held inverted. The
  // plain flop has only a QN output, so this saves an inverter on most bits.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      miss_head_valid[lane] = (miss_count[lane] != 4'd0);
      miss_count_next[lane] = miss_count[lane] + {3'd0, miss_valid[lane]} - {3'd0, miss_pop[lane]};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_miss_buffer
    for (genvar slot = 0; slot < MISS_DEPTH; slot++) begin : gen_slot
      logic        slot_clock;
      logic [25:0] slot_tile;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (miss_valid[lane] && (miss_write_ptr[lane] == 3'(slot))),
        .test_enable (test_scan_enable),
        .gated_clk   (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        slot_tile <= ~miss_tile[26*lane +: 26];
      end

      assign miss_slot[lane][slot] = ~slot_tile;
    end

    always_comb begin
      miss_head[lane] = '0;
      for (int slot = 0; slot < MISS_DEPTH; slot++)
        miss_head[lane] = miss_head[lane] | ({26{miss_read_slot[lane][slot]}} & miss_slot[lane][slot]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        miss_write_ptr[lane] <= 3'd0;
        miss_read_slot[lane] <= MISS_DEPTH'(1);
        miss_count[lane] <= 4'd0;
        miss_ready[lane] <= 1'b0;
      end
      else begin
        if (miss_valid[lane])
          miss_write_ptr[lane] <= (miss_write_ptr[lane] == 3'(MISS_DEPTH - 1)) ? 3'd0 : miss_write_ptr[lane] + 3'd1;
        if (miss_pop[lane])
          miss_read_slot[lane] <= {miss_read_slot[lane][MISS_DEPTH-2:0], miss_read_slot[lane][MISS_DEPTH-1]};
        miss_count[lane] <= miss_count_next[lane];
        miss_ready[lane] <= !miss_valid[lane] && (miss_count[lane] == 4'(miss_pop[lane]));
      end
    end
  end

  // Pick the next lane after the last one served
  always_comb begin
    grant_lane = 3'd0;
    for (int last = 0; last < LANES; last++) begin
      if (last_lane == 3'(last)) begin
        for (int step = LANES; step >= 1; step--) begin
          if (miss_head_valid[(last + step) % LANES])
            grant_lane = 3'((last + step) % LANES);
        end
      end
    end
  end

  assign grant_valid = (miss_head_valid != '0);

  // Take a miss only with a table entry reserved for it and for each miss
  // still on its way to the table
  assign take = grant_valid && (free_count > 6'(32'(selected_valid) + 32'(match_valid)));

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      miss_pop[lane] = take && (grant_lane == 3'(lane));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= 3'(LANES - 1);
      selected_valid <= 1'b0;
    end
    else begin
      selected_valid <= take;
      if (take)
        last_lane <= grant_lane;
    end
  end

  logic selected_clock;

  clock_gate u_selected_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_scan_enable),
    .gated_clk   (selected_clock)
  );

  always_ff @(posedge selected_clock) begin
    selected_lane <= grant_lane;
    selected_tile <= miss_head[grant_lane][24:0];
    selected_late <= miss_head[grant_lane][25];
  end

  // Compare the selected miss with the table and with the miss ahead of it
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++)
      tile_equal[entry] = entry_valid[entry] && (entry_tile[entry] == selected_tile);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      previous_allocate <= 1'b0;
    end
    else begin
      match_valid <= selected_valid;
      previous_allocate <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate)
      previous_entry <= free_entry;
  end

  logic        match_clock;
  logic [24:0] match_tile_n;

  clock_gate u_match_gate (
    .clk         (clk),
    .enable      (selected_valid),
    .test_enable (test_scan_enable),
    .gated_clk   (match_clock)
  );

  always_ff @(posedge match_clock) begin
    match_lane <= selected_lane;
    match_tile_n <= ~selected_tile;
    match_late <= selected_late;
    match_equal <= tile_equal;
    match_previous <= match_valid && (selected_tile == match_tile);
  end

  assign match_tile = ~match_tile_n;

  // Join an entry whose fill has not begun. The entry allocated in the
  // previous cycle was not yet in the table when this miss was compared,
  // so it is matched through match_previous.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      previous_hit[entry] = match_previous && previous_allocate && (previous_entry == 5'(entry));
      join_hit[entry] = match_valid && entry_valid[entry] && !entry_busy[entry]
                        && (match_equal[entry] || previous_hit[entry]);
    end
  end

  assign join_found = |join_hit;
  assign busy_match = |(match_equal & entry_valid & entry_busy);
  assign allocate = match_valid && !join_found;
  assign allocate_blocked = busy_match;

  // Pick the lowest free entry and the lowest free tag
  assign free_open = ~entry_valid;
  assign free_pick = free_open & (~free_open + ENTRIES'(1));
  assign tag_open = ~tag_busy;
  assign tag_pick = tag_open & (~tag_open + TAGS'(1));
  assign tag_free_any = ~&tag_busy;

  always_comb begin
    free_entry = 5'd0;
    for (int entry = 0; entry < ENTRIES; entry++)
      free_entry = free_entry | ({5{free_pick[entry]}} & 5'(entry));
    free_tag = 4'd0;
    for (int tag = 0; tag < TAGS; tag++)
      free_tag = free_tag | ({4{tag_pick[tag]}} & 4'(tag));
  end

  // Table update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      free_count <= 6'(ENTRIES);
    end
    else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate && free_pick[entry])
          entry_valid[entry] <= 1'b1;
        else if (beat_last_go && in_select[entry])
          entry_valid[entry] <= 1'b0;
      end
      free_count <= free_count - {5'd0, allocate} + {5'd0, beat_last_go};
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry_tile
    logic        tile_clock;
    logic [24:0] tile_word_n;

    // The tile word follows the match while its entry is the lowest free
    // one, and so holds the allocated tile from the allocation on: every
    // read of entry_tile is of a valid entry (the compare, the request and
    // the fill). The allocation's enable, behind the join compares' OR,
    // missed by 189.1 ps at these gates after the top's clock tree (run
    // T12), where the lowest free entry comes from registers alone.
    clock_gate u_tile_gate (
      .clk         (clk),
      .enable      (free_pick[entry]),
      .test_enable (test_scan_enable),
      .gated_clk   (tile_clock)
    );

    always_ff @(posedge tile_clock) begin
      tile_word_n <= match_tile_n;
    end

    assign entry_tile[entry] = ~tile_word_n;
  end

  // A tile is late only while every lane that missed it needs it for a
  // later tile column than its first
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate && free_pick[entry]) begin
        entry_mask_n[entry] <= ~(6'd1 << match_lane);
        entry_late[entry] <= match_late;
      end
      else if (join_hit[entry]) begin
        entry_mask_n[entry] <= entry_mask_n[entry] & ~(6'd1 << match_lane);
        entry_late[entry] <= entry_late[entry] & match_late;
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++)
      entry_mask[entry] = ~entry_mask_n[entry];
  end

  // Match no more lanes to an entry whose fill runs
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++)
      entry_busy[entry] = fill_active && (fill_entry == 5'(entry));
  end

  // Tag state: taken by a request, given back with the last beat
  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_busy <= '0;
    else begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (request_go && tag_pick[tag])
          tag_busy[tag] <= 1'b1;
        else if (beat_last_go && in_tag_select[tag])
          tag_busy[tag] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < TAGS; tag++) begin
      if (request_go && tag_pick[tag])
        tag_entry_n[tag] <= ~request_entry;
    end
  end

  always_comb begin
    for (int tag = 0; tag < TAGS; tag++)
      tag_entry[tag] = ~tag_entry_n[tag];
  end

  // Hold back a request for a tile that is filling until that fill ends.
  // The end is taken from a register, one cycle after the last beat, so a
  // miss blocked in the cycle of the last beat is still released.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred_valid <= 1'b0;
      fill_end <= 1'b0;
    end
    else begin
      fill_end <= beat_last_go;
      if (allocate && allocate_blocked)
        deferred_valid <= 1'b1;
      else if (deferred_push)
        deferred_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate && allocate_blocked)
      deferred_entry <= free_entry;
  end

  assign deferred_push = deferred_valid && fill_end;

  // Mark entries whose request may go. A deferred entry is marked when the
  // fill that blocked it ends.
  assign request_new = allocate && !allocate_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_queued <= '0;
    else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if ((request_new && free_pick[entry]) || (deferred_push && (deferred_entry == 5'(entry))))
          entry_queued[entry] <= 1'b1;
        else if (request_go && request_pick[entry])
          entry_queued[entry] <= 1'b0;
      end
    end
  end

  // Request the first tile columns of every lane before any later column.
  // Within a class the lowest entry goes first; every entry of a CU is
  // served before the next CU's candidates arrive, so none waits for ever.
  // The pick is registered a cycle ahead from the next queue and late bits.
  // An entry allocated in this cycle is the lowest free one, so it only
  // steers the last multiplexer.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      queued_base[entry] = (deferred_push && (deferred_entry == 5'(entry)))
                           || (entry_queued[entry] && !(request_go && request_pick[entry]));
      late_base[entry] = join_hit[entry] ? (entry_late[entry] && match_late) : entry_late[entry];
    end
  end

  assign early_base = queued_base & ~late_base;
  assign early_lowest = early_base & (~early_base + ENTRIES'(1));
  assign queued_lowest = queued_base & (~queued_base + ENTRIES'(1));
  assign free_upto = free_open ^ (free_open - ENTRIES'(1));
  assign new_early = request_new && !match_late;
  assign new_before_early = ((early_base & free_upto) == '0);
  assign new_before_queued = ((queued_base & free_upto) == '0);

  always_comb begin
    if ((early_base != '0) || new_early)
      pick_next = (new_early && new_before_early) ? free_pick : early_lowest;
    else
      pick_next = (request_new && new_before_queued) ? free_pick : queued_lowest;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_pick <= '0;
    else
      request_pick <= pick_next;
  end

  always_comb begin
    request_entry = 5'd0;
    request_word = 25'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      request_entry = request_entry | ({5{request_pick[entry]}} & 5'(entry));
      request_word = request_word | ({25{request_pick[entry]}} & entry_tile[entry]);
    end
  end

  // Send a request only while fewer than three wait for their first beat.
  // The cache may answer waiting requests in any order, so a short wait list
  // keeps the fills close to the order in which the lanes need them.
  assign request_valid = (entry_queued != '0) && tag_free_any && (waiting_count < 3'(WAITING_MAX));
  assign request_go = request_valid && request_ready;
  assign request_tile = {15'd0, reset_epoch, free_tag, request_word};

  always_ff @(posedge clk) begin
    if (!rst_n)
      waiting_count <= 3'd0;
    else
      waiting_count <= waiting_count + 3'(request_go) - 3'(beat_first_go);
  end

  // Look up the entry of each beat as it is loaded into the head of the fill
  // buffer, and note a current first beat. The tag of a current beat and
  // the tag's entry stay unchanged until the fill's last beat has left.
  assign load_beat = fill_load_fields[4:0];
  assign load_tag = fill_load_fields[8:5];
  assign load_epoch = fill_load_fields[12:9];

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_first <= 1'b0;
    else if (fill_load)
      head_first <= (load_epoch == reset_epoch) && tag_busy[load_tag] && (load_beat == 5'd0);
    else if (fill_in_valid && fill_in_ready)
      head_first <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (fill_load) begin
      for (int entry = 0; entry < ENTRIES; entry++)
        head_select[entry] <= (tag_entry[load_tag] == 5'(entry));
    end
  end

  // Fill beat fields
  assign in_beat = fill_in_data[124:120];
  assign in_tag = fill_in_data[128:125];
  assign in_epoch = fill_in_data[132:129];
  assign in_current = (in_epoch == reset_epoch) && tag_busy[in_tag];

  always_comb begin
    in_select = head_select;
    for (int tag = 0; tag < TAGS; tag++)
      in_tag_select[tag] = (in_tag == 4'(tag));
  end

  always_comb begin
    in_entry = 5'd0;
    for (int entry = 0; entry < ENTRIES; entry++)
      in_entry = in_entry | ({5{in_select[entry]}} & 5'(entry));
  end

  always_comb begin
    in_mask = 6'd0;
    fill_tile = 25'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      in_mask = in_mask | ({6{in_select[entry]}} & entry_mask[entry]);
      fill_tile = fill_tile | ({25{in_select[entry]}} & entry_tile[entry]);
    end
  end

  // Broadcast a beat once every masked lane is ready. Beats of fills
  // requested before the last core reset are taken and dropped. A first
  // beat waits a cycle while a miss joins its entry, so that the joining
  // lane is in the mask that the beat freezes.
  assign head_join = head_first && ((join_hit & in_select) != '0);
  assign lanes_ready = &(fill_ready | ~in_mask) && !head_join;
  assign beat_go = fill_in_valid && in_current && lanes_ready;
  assign beat_first_go = beat_go && (in_beat == 5'd0);
  assign beat_last_go = beat_go && (in_beat == 5'd31);
  assign fill_in_ready = !in_current || lanes_ready;

  assign fill_valid = beat_go;
  assign fill_keep = in_mask;
  assign fill_beat = in_beat;
  assign fill_data = fill_in_data[119:0];

  // Running fill
  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_active <= 1'b0;
    else if (beat_first_go)
      fill_active <= 1'b1;
    else if (beat_last_go)
      fill_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (beat_first_go)
      fill_entry <= in_entry;
  end

  // Count beats accepted from the cache
  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_count <= 16'd0;
    else if (fill_in_valid && fill_in_ready)
      fill_count <= fill_count + 16'd1;
  end

  // Flag an empty table with no miss on its way to it
  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b1;
    else
      idle <= (entry_valid == '0) && (miss_head_valid == '0) && (miss_valid == '0)
              && !selected_valid && !match_valid;
  end

endmodule
