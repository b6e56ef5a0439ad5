// Tile cache

module tile_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_enable,

  // Tile set of a new candidate
  input  logic         set_start,
  input  logic         set_drop,
  input  logic [1:0]   set_used,
  input  logic [3:0]   set_ref,
  input  logic [19:0]  set_column,
  input  logic [1:0]   set_two_columns,
  input  logic [1:0]   set_straddle,
  input  logic [23:0]  set_row,
  input  logic [5:0]   set_row_count,
  input  logic [5:0]   set_rows_read,
  output logic         walk_busy,
  output logic         fills_open,
  output logic [3:0]   column_complete,

  // Misses
  input  logic         miss_ready,
  output logic         miss_send,
  output logic [25:0]  miss_tile,

  // Fill buffer head
  input  logic         fill_first,
  input  logic         fill_valid,
  input  logic [4:0]   fill_beat,
  input  logic [119:0] fill_data,
  input  logic [24:0]  fill_tile,
  output logic         fill_pop,
  output logic         fill_stored,

  // Interpolator reads
  input  logic         rd_valid,
  input  logic         rd_list,
  input  logic [11:0]  rd_word,
  input  logic [13:0]  rd_row,
  output logic [239:0] rd_data
);

  // Set parameters of the candidate in hand
  logic             second_list_used;
  logic [1:0][1:0]  list_ref;
  logic [1:0][9:0]  list_column;
  logic [1:0]       list_two_columns;
  logic [1:0]       list_straddle;
  logic [1:0][11:0] list_row;
  logic [1:0][2:0]  list_row_count;
  logic [1:0][2:0]  list_rows_read;
  logic             set_clock;

  clock_gate u_set_gate (
    .clk         (clk),
    .enable      (set_start),
    .test_enable (test_scan_enable),
    .gated_clk   (set_clock)
  );

  always_ff @(posedge set_clock) begin
    second_list_used <= set_used[1];
    list_ref <= set_ref;
    list_column <= set_column;
    list_two_columns <= set_two_columns;
    list_straddle <= set_straddle;
    list_row <= set_row;
    list_row_count <= set_row_count;
    list_rows_read <= set_rows_read;
  end

  // Map from (list, tile column, tile row) to slot. Entries are numbered
  // {column, list, row}, so misses go out column by column as the stripes
  // need them.
  logic [31:0][4:0] slot_map;
  logic [31:0]      entry_mapped;
  logic [31:0]      entry_done;
  logic [31:0]      entry_missed;

  // Tags
  logic [24:0] compare_tile;
  logic [31:0] compare_hit;
  logic        mark_valid;
  logic [4:0]  mark_slot;
  logic        victim_found;
  logic [4:0]  victim_slot;
  logic        allocate;
  logic [24:0] allocate_tile;
  logic        complete_valid;
  logic [4:0]  complete_slot;
  logic [31:0] slot_pending;

  tile_tags u_tags (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_scan_enable),
    .compare_tile   (compare_tile),
    .compare_hit    (compare_hit),
    .clear_set      (set_start),
    .drop           (set_start & set_drop),
    .mark_valid     (mark_valid),
    .mark_slot      (mark_slot),
    .victim_found   (victim_found),
    .victim_slot    (victim_slot),
    .allocate       (allocate),
    .allocate_tile  (allocate_tile),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .slot_pending   (slot_pending)
  );

  // Fill and lookup state
  logic        fill_kept;
  logic [4:0]  fill_slot;
  logic        next_ready;
  logic        next_kept;
  logic [4:0]  next_slot;
  logic        head_first;
  logic        write_kept;
  logic [4:0]  write_slot;
  logic        fill_ahead;
  logic [3:0]  read_bank;
  logic        lookup;
  logic [4:0]  walk_entry;
  logic [24:0] walk_tile;
  logic        found_lookup;
  logic        found_fill;
  logic [4:0]  found_entry;
  logic [31:0] found_hit;

  // Share the comparators. A first beat takes them in the cycle after it
  // enters the fill buffer, while older beats still drain, and the walk
  // waits for that cycle.
  logic fill_compare;

  assign compare_tile = fill_compare ? fill_tile : walk_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_compare <= 1'b0;
      found_lookup <= 1'b0;
      found_fill <= 1'b0;
    end
    else begin
      fill_compare <= fill_first;
      found_lookup <= lookup;
      found_fill <= fill_compare;
    end
  end

  always_ff @(posedge clk) begin
    found_entry <= walk_entry;
    found_hit <= compare_hit;
  end

  // Encode the matching slot; tags never hold one tile twice
  logic [4:0]  hit_slot;
  logic        hit_any;
  logic        hit_pending;

  assign hit_any = (found_hit != '0);
  assign hit_pending = ((found_hit & slot_pending) != '0);

  always_comb begin
    hit_slot = '0;
    for (int slot = 0; slot < 32; slot++)
      hit_slot = hit_slot | ({5{found_hit[slot]}} & 5'(slot));
  end

  // Hold the match of the next fill until its first beat reaches the head.
  // Fills are 32 beats apart and the buffer is shorter, so one match waits
  // at most.
  assign head_first = fill_valid & (fill_beat == 5'd0);
  assign write_kept = head_first ? next_kept : fill_kept;
  assign write_slot = head_first ? next_slot : fill_slot;
  assign fill_ahead = fill_valid & (~head_first | next_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_ready <= 1'b0;
      next_kept <= 1'b0;
      next_slot <= '0;
      fill_kept <= 1'b0;
      fill_slot <= '0;
    end
    else begin
      if (found_fill) begin
        next_ready <= 1'b1;
        next_kept <= hit_pending;
        next_slot <= hit_slot;
      end
      else if (fill_pop && head_first) begin
        next_ready <= 1'b0;
      end

      if (fill_pop && head_first) begin
        fill_kept <= next_kept;
        fill_slot <= next_slot;
      end
    end
  end

  // Move each kept beat into the write stage of its bank. A stage writes
  // whenever the interpolator leaves its bank free, so a beat that waits for
  // a read does not hold up the beats for the other banks.
  logic [3:0]        stage_valid;
  logic [3:0][119:0] stage_data;
  logic [3:0][7:0]   stage_address;
  logic [3:0]        stage_parity;
  logic [3:0]        stage_write;
  logic [1:0]        head_bank;
  logic              fill_move;
  logic              fill_parity;
  logic              move_parity;

  assign head_bank = fill_beat[1:0];
  assign fill_move = fill_ahead & write_kept & (~stage_valid[head_bank] | stage_write[head_bank]);
  assign fill_pop = fill_ahead & (fill_move | ~write_kept);
  assign fill_stored = fill_move;
  assign move_parity = head_first ? ~fill_parity : fill_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      fill_parity <= 1'b0;
    end
    else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (fill_move && head_bank == 2'(bank))
          stage_valid[bank] <= 1'b1;
        else if (stage_write[bank])
          stage_valid[bank] <= 1'b0;
      end
      if (fill_move && head_first)
        fill_parity <= ~fill_parity;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_stage
    logic stage_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_move & (head_bank == 2'(bank))),
      .test_enable (test_scan_enable),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      stage_data[bank] <= fill_data;
      stage_address[bank] <= {write_slot, fill_beat[4:2]};
      stage_parity[bank] <= move_parity;
    end
  end

  // A fill is complete once its last beat has moved and no stage still
  // holds one of its beats. Beats of the next fill carry the other parity.
  logic       done_pending;
  logic       done_parity;
  logic [4:0] done_slot;
  logic [3:0] done_waiting;

  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      done_waiting[bank] = stage_valid[bank] & ~stage_write[bank] & (stage_parity[bank] == done_parity);
  end

  assign complete_valid = done_pending & (done_waiting == '0);
  assign complete_slot = done_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      done_pending <= 1'b0;
    else if (fill_move && fill_beat == 5'd31)
      done_pending <= 1'b1;
    else if (complete_valid)
      done_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (fill_move && fill_beat == 5'd31) begin
      done_parity <= move_parity;
      done_slot <= write_slot;
    end
  end

  // Tile set walk: look up every tile, then allocate the misses
  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_LOOKUP,
    WALK_DRAIN,
    WALK_PICK,
    WALK_ALLOCATE
  } walk_state_t;

  walk_state_t walk_state;
  logic        walk_list;
  logic        walk_second_column;
  logic [2:0]  walk_row_index;
  logic [9:0]  walk_column;
  logic [11:0] walk_row;
  logic        last_row;
  logic        next_column;
  logic        next_list;
  logic [4:0]  pick_entry;
  logic [4:0]  chosen_entry;
  logic [31:0] first_missed;

  assign walk_busy = (walk_state != WALK_IDLE);
  assign fills_open = (slot_pending != '0);
  assign walk_entry = {walk_second_column, walk_list, walk_row_index};
  assign walk_tile = {walk_list, list_ref[walk_list], walk_row, walk_column};
  assign lookup = (walk_state == WALK_LOOKUP) & ~fill_compare;
  assign last_row = (walk_row_index + 3'd1 == list_row_count[walk_list]);
  assign next_column = ~walk_second_column & list_two_columns[walk_list];
  assign next_list = ~walk_list & second_list_used;

  assign mark_valid = found_lookup & hit_any;
  assign mark_slot = hit_slot;

  // Lowest missed entry
  assign first_missed = entry_missed & (~entry_missed + 32'd1);

  always_comb begin
    chosen_entry = '0;
    for (int entry = 0; entry < 32; entry++)
      chosen_entry = chosen_entry | ({5{first_missed[entry]}} & 5'(entry));
  end

  assign allocate = (walk_state == WALK_ALLOCATE) & victim_found & miss_ready;
  assign miss_send = allocate;
  // Flag a miss that no first stripe pass reads, so that the engine can
  // serve it after the tiles that hold up the start of the candidate
  assign miss_tile = {pick_entry[4] & ~list_straddle[pick_entry[3]], allocate_tile};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      walk_list <= 1'b0;
      walk_second_column <= 1'b0;
      walk_row_index <= '0;
      walk_column <= '0;
      walk_row <= '0;
      pick_entry <= '0;
    end
    else begin
      case (walk_state)
        WALK_IDLE: begin
          if (set_start) begin
            walk_state <= WALK_LOOKUP;
            walk_list <= ~set_used[0];
            walk_second_column <= 1'b0;
            walk_row_index <= '0;
            walk_column <= set_used[0] ? set_column[9:0] : set_column[19:10];
            walk_row <= set_used[0] ? set_row[11:0] : set_row[23:12];
          end
        end

        WALK_LOOKUP: begin
          if (lookup) begin
            walk_row_index <= walk_row_index + 3'd1;
            walk_row <= walk_row + 12'd1;
            if (last_row) begin
              walk_row_index <= '0;
              walk_row <= list_row[walk_list];
              if (next_column) begin
                walk_second_column <= 1'b1;
                walk_column <= walk_column + 10'd1;
              end
              else if (next_list) begin
                walk_list <= 1'b1;
                walk_second_column <= 1'b0;
                walk_column <= list_column[1];
                walk_row <= list_row[1];
              end
              else begin
                walk_state <= WALK_DRAIN;
              end
            end
          end
        end

        WALK_DRAIN: begin
          walk_state <= WALK_PICK;
        end

        WALK_PICK: begin
          if (entry_missed == '0) begin
            walk_state <= WALK_IDLE;
          end
          else begin
            walk_state <= WALK_ALLOCATE;
            pick_entry <= chosen_entry;
          end
        end

        WALK_ALLOCATE: begin
          if (allocate)
            walk_state <= WALK_PICK;
        end

        default: walk_state <= WALK_IDLE;
      endcase
    end
  end

  // Form the tile of the chosen miss
  logic [11:0] pick_row;
  logic [9:0] pick_column;

  assign pick_row = list_row[pick_entry[3]];
  assign pick_column = list_column[pick_entry[3]];
  assign allocate_tile = {pick_entry[3],
                          list_ref[pick_entry[3]],
                          pick_row + 12'(pick_entry[2:0]),
                          pick_column + 10'(pick_entry[4])};

  // Keep the map and its completion state. A hit on a slot whose last beat
  // is written in the same cycle is complete, since the completion compare
  // below does not see the entry until it is mapped.
  logic hit_complete;
  assign hit_complete = ~hit_pending | (complete_valid & (complete_slot == hit_slot));

  // Write map entries through one clock gate each; reset clears them so
  // that no read address is ever unknown
  logic       map_write;
  logic [4:0] map_entry;
  logic [4:0] map_slot;

  assign map_write = (found_lookup & hit_any) | allocate;
  assign map_entry = allocate ? pick_entry : found_entry;
  assign map_slot = allocate ? victim_slot : hit_slot;

  for (genvar entry = 0; entry < 32; entry++) begin : g_map
    logic map_clock;
    logic [4:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | (map_write & (map_entry == 5'(entry)))),
      .test_enable (test_scan_enable),
      .gated_clk   (map_clock)
    );

    always_ff @(posedge map_clock) begin
      value <= map_slot & {5{rst_n}};
    end

    assign slot_map[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_mapped <= '0;
      entry_done <= '0;
      entry_missed <= '0;
    end
    else if (set_start) begin
      entry_mapped <= '0;
      entry_done <= '0;
      entry_missed <= '0;
    end
    else begin
      for (int entry = 0; entry < 32; entry++) begin
        if (complete_valid && entry_mapped[entry] && slot_map[entry] == complete_slot)
          entry_done[entry] <= 1'b1;
      end

      if (found_lookup) begin
        if (hit_any) begin
          entry_mapped[found_entry] <= 1'b1;
          entry_done[found_entry] <= hit_complete;
        end
        else begin
          entry_missed[found_entry] <= 1'b1;
        end
      end

      if (walk_state == WALK_PICK && entry_missed != '0)
        entry_missed[chosen_entry] <= 1'b0;

      if (allocate)
        entry_mapped[pick_entry] <= 1'b1;
    end
  end

  // Report each column, by {list, column}, whose rows read are complete
  always_comb begin
    for (int list = 0; list < 2; list++) begin
      for (int column = 0; column < 2; column++) begin
        column_complete[2 * list + column] = 1'b1;
        for (int row = 0; row < 8; row++) begin
          if (3'(row) < list_rows_read[list] && !entry_done[16 * column + 8 * list + row])
            column_complete[2 * list + column] = 1'b0;
        end
      end
    end
  end

  // Register the read request
  logic        request_valid;
  logic        request_list;
  logic [11:0] request_word;
  logic [13:0] request_row;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= rd_valid;
  end

  always_ff @(posedge clk) begin
    request_list <= rd_list;
    request_word <= rd_word;
    request_row <= rd_row;
  end

  // Translate to slots; only bank 0 can hold the next tile column
  logic       near_column;
  logic       far_column;
  logic [2:0] map_row;
  logic [4:0] near_slot;
  logic [4:0] far_slot;
  logic [1:0] first_bank;
  logic [9:0] request_column;
  logic [11:0] request_first_row;

  assign request_column = list_column[request_list];
  assign request_first_row = list_row[request_list];
  assign first_bank = request_word[1:0];
  assign near_column = request_word[2] ^ request_column[0];
  assign far_column = near_column ^ (first_bank == 2'd3);
  assign map_row = request_row[5:3] - request_first_row[2:0];
  assign near_slot = slot_map[{near_column, request_list, map_row}];
  assign far_slot = slot_map[{far_column, request_list, map_row}];

  // Arbitrate each bank: the read wins over a fill write
  logic [3:0][7:0]   bank_address;
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][127:0] bank_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_bank[bank] = request_valid & ((first_bank == 2'(bank)) | (first_bank + 2'd1 == 2'(bank)));
      stage_write[bank] = stage_valid[bank] & ~read_bank[bank];
      bank_write[bank] = stage_write[bank];
      bank_enable[bank] = read_bank[bank] | bank_write[bank];
      if (read_bank[bank])
        bank_address[bank] = {(bank == 0) ? far_slot : near_slot, request_row[2:0]};
      else
        bank_address[bank] = stage_address[bank];
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_bank u_bank (
      .clk              (clk),
      .test_scan_enable (test_scan_enable),
      .chip_enable      (bank_enable[bank]),
      .write_enable     (bank_write[bank]),
      .address          (bank_address[bank]),
      .write_data       ({8'd0, stage_data[bank]}),
      .read_data        (bank_data[bank])
    );
  end

  // Order the two words of the read
  logic [1:0]   data_bank;
  logic [127:0] low_word;
  logic [127:0] high_word;

  always_ff @(posedge clk) begin
    data_bank <= first_bank;
  end

  assign low_word = bank_data[data_bank];
  assign high_word = bank_data[data_bank + 2'd1];
  assign rd_data = {high_word[119:0], low_word[119:0]};

endmodule
