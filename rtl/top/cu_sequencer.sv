// CU walk and start control
module cu_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [12:0] cfg_pic_width,
  input  logic [12:0] cfg_pic_height,
  input  logic        header_valid,
  input  logic [7:0]  header_col,
  input  logic [7:0]  header_row,
  output logic        header_pop,
  input  logic        neighbours_ready,
  output logic        neighbours_release,
  output logic        neighbours_fetch,
  input  logic        neighbours_fetched,
  input  logic        temporal_ready,
  input  logic        result_space,
  input  logic        costs_complete,
  input  logic        fills_idle,
  output logic        start,
  output logic        start_clear_history,
  output logic        start_plane,
  output logic [2:0]  start_cx,
  output logic [2:0]  start_cy,
  output logic        start_right_inside,
  output logic        start_below_inside,
  output logic [7:0]  cu_ctu_col,
  output logic [7:0]  cu_ctu_row,
  output logic [6:0]  cu_number,
  output logic        cu_plane,
  output logic [2:0]  cu_cx,
  output logic [2:0]  cu_cy,
  output logic [8:0]  cu_x16,
  output logic [8:0]  cu_y16,
  output logic        cu_drop,
  output logic        cu_store_owner,
  output logic        stat_busy
);

  logic        walk_active;
  logic        walk_done;
  logic        walk_found;
  logic        history_clear_pending;
  logic [3:0]  walk_group;
  logic [2:0]  walk_member;
  logic [6:0]  walk_number;
  logic [7:0]  walk_col;
  logic [7:0]  walk_row;
  logic [1:0]  member_index;
  logic [2:0]  walk_cx;
  logic [2:0]  walk_cy;
  logic [11:0] walk_x16;
  logic [11:0] walk_y16;
  logic [11:0] walk_right16;
  logic [11:0] walk_bottom16;
  logic        walk_inside;
  logic        walk_last;
  logic        in_flight;

  // Position of the walked CU: a 32x32 CU leads each group of five
  assign start_plane = walk_member == 3'd0;
  assign member_index = 2'(walk_member - 3'd1);
  assign walk_cx = start_plane ? {1'b0, walk_group[2], walk_group[0]} : {walk_group[2], walk_group[0], member_index[0]};
  assign walk_cy = start_plane ? {1'b0, walk_group[3], walk_group[1]} : {walk_group[3], walk_group[1], member_index[1]};
  assign start_cx = walk_cx;
  assign start_cy = walk_cy;

  // Evaluate only CUs wholly inside the picture, in units of 16 samples
  assign walk_x16 = {1'b0, walk_col, 3'd0} + (start_plane ? {8'd0, walk_cx, 1'b0} : {9'd0, walk_cx});
  assign walk_y16 = {1'b0, walk_row, 3'd0} + (start_plane ? {8'd0, walk_cy, 1'b0} : {9'd0, walk_cy});
  assign walk_right16 = walk_x16 + (start_plane ? 12'd2 : 12'd1);
  assign walk_bottom16 = walk_y16 + (start_plane ? 12'd2 : 12'd1);
  assign walk_inside = walk_right16 <= {3'd0, cfg_pic_width[12:4]} && walk_bottom16 <= {3'd0, cfg_pic_height[12:4]};
  assign walk_last = walk_number == 7'd79;

  // Whether the CU to the right and the CU below lie inside the picture
  assign start_right_inside = walk_right16 + (start_plane ? 12'd2 : 12'd1) <= {3'd0, cfg_pic_width[12:4]};
  assign start_below_inside = walk_bottom16 + (start_plane ? 12'd2 : 12'd1) <= {3'd0, cfg_pic_height[12:4]};

  // The neighbours of the walked CU are fetched while the CU in flight is
  // scored, and it starts once they are held. The first CU after a header
  // with CTU column 0 drops every lane tile, so it also waits until no tile
  // request is open, to keep earlier fills out of the new tiles.
  assign neighbours_fetch = walk_active && !walk_done && walk_found && neighbours_ready;
  assign start = neighbours_fetch && neighbours_fetched && temporal_ready && result_space && !in_flight
                 && (fills_idle || !history_clear_pending);
  assign start_clear_history = history_clear_pending;
  assign header_pop = !walk_active && header_valid;
  assign neighbours_release = walk_active && walk_done && neighbours_ready;

  // Adopt a header, find each evaluated CU, release the CTU's stores
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_done <= 1'b0;
      walk_found <= 1'b0;
      history_clear_pending <= 1'b0;
      walk_group <= 4'd0;
      walk_member <= 3'd0;
      walk_number <= 7'd0;
    end else if (!walk_active) begin
      if (header_valid) begin
        walk_active <= 1'b1;
        walk_done <= 1'b0;
        walk_found <= 1'b0;
        walk_group <= 4'd0;
        walk_member <= 3'd0;
        walk_number <= 7'd0;
        if (header_col == 8'd0) begin
          history_clear_pending <= 1'b1;
        end
      end
    end else if (walk_done) begin
      if (neighbours_ready) begin
        walk_active <= 1'b0;
        walk_done <= 1'b0;
      end
    end else if (!walk_found || start) begin
      if (!walk_found && walk_inside) begin
        walk_found <= 1'b1;
      end else begin
        walk_found <= 1'b0;
        if (walk_last) begin
          walk_done <= 1'b1;
        end
        if (walk_member == 3'd4) begin
          walk_member <= 3'd0;
          walk_group <= walk_group + 4'd1;
        end else begin
          walk_member <= walk_member + 3'd1;
        end
        walk_number <= walk_number + 7'd1;
      end
      if (start) begin
        history_clear_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_pop) begin
      walk_col <= header_col;
      walk_row <= header_row;
    end
  end

  // Keep the started CU for its result and its winner
  always_ff @(posedge clk) begin
    if (start) begin
      cu_ctu_col <= walk_col;
      cu_ctu_row <= walk_row;
      cu_number <= walk_number;
      cu_plane <= start_plane;
      cu_cx <= walk_cx;
      cu_cy <= walk_cy;
      cu_x16 <= walk_x16[8:0];
      cu_y16 <= walk_y16[8:0];
      cu_drop <= history_clear_pending;
    end
  end

  // A winner that returns after its CTU's stores were released is not
  // written, because the stores already hold the next CTU's records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cu_store_owner <= 1'b0;
    end else if (start) begin
      cu_store_owner <= 1'b1;
    end else if (neighbours_release) begin
      cu_store_owner <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else if (start) begin
      in_flight <= 1'b1;
    end else if (costs_complete) begin
      in_flight <= 1'b0;
    end
  end

  assign stat_busy = in_flight;

endmodule
