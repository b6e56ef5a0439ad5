// Lane candidate and pass sequencer

module lane_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Candidate register
  input  logic         cand_full,
  input  logic [132:0] cand_data,
  output logic         cand_clear,

  // Tile set request
  output logic         set_start,
  output logic         set_drop,
  output logic [1:0]   set_used,
  output logic [3:0]   set_ref,
  output logic [19:0]  set_column,
  output logic [1:0]   set_two_columns,
  output logic [1:0]   set_straddle,
  output logic [23:0]  set_row,
  output logic [5:0]   set_row_count,
  output logic [5:0]   set_rows_read,
  input  logic         walk_busy,
  input  logic         fills_open,
  input  logic [3:0]   column_complete,

  // Pass commands
  output logic         pass_valid,
  input  logic         pass_ready,
  output logic [11:0]  pass_word,
  output logic [3:0]   pass_offset,
  output logic [13:0]  pass_row,
  output logic [3:0]   pass_frac_x,
  output logic [3:0]   pass_frac_y,
  output logic         pass_size32,
  output logic         pass_list,
  output logic [1:0]   pass_kind,
  output logic         pass_first_stripe,
  output logic         pass_last_stripe,

  // Cost unit
  output logic [15:0]  lambda_merge,
  output logic [23:0]  lambda_skip,
  output logic [2:0]   merge_idx,
  input  logic         cost_valid,

  output logic         waiting_fill
);

  // Candidate fields
  logic [8:0]       cu_column;
  logic [8:0]       cu_row;
  logic             size32;
  logic [1:0][15:0] mv_x;
  logic [1:0][15:0] mv_y;
  logic [1:0][1:0]  ref_index;
  logic [1:0]       direction;
  logic             bi;
  logic             first_list;
  logic             second_list;

  assign cu_column = cand_data[8:0];
  assign cu_row = cand_data[17:9];
  assign size32 = cand_data[18];
  assign merge_idx = cand_data[21:19];
  assign mv_x[0] = cand_data[37:22];
  assign mv_y[0] = cand_data[53:38];
  assign mv_x[1] = cand_data[69:54];
  assign mv_y[1] = cand_data[85:70];
  assign ref_index[0] = cand_data[87:86];
  assign ref_index[1] = cand_data[89:88];
  assign direction = cand_data[91:90];
  assign lambda_merge = cand_data[107:92];
  assign lambda_skip = cand_data[131:108];
  assign set_drop = cand_data[132];

  // A candidate with dir 0 never reaches a lane; take it as list 0
  assign bi = (direction == 2'd3);
  assign first_list = (direction == 2'd2);
  assign second_list = bi | first_list;

  typedef enum logic [2:0] {
    CONTROL_IDLE,
    CONTROL_DIVIDE,
    CONTROL_WORD,
    CONTROL_START,
    CONTROL_RUN,
    CONTROL_COST
  } control_state_t;

  control_state_t state;
  logic           capture;
  logic           dividing;
  logic           advance;

  assign capture = (state == CONTROL_IDLE) & cand_full;
  assign dividing = (state == CONTROL_DIVIDE);

  // Capture the vertical origin (y0 + mv >> 4) - 3 and the phases
  logic [1:0][14:0] origin_y;
  logic [1:0][3:0]  frac_x;
  logic [1:0][3:0]  frac_y;
  logic             origin_clock;

  clock_gate u_origin_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (origin_clock)
  );

  // Low bits of the origin, which the passes count rows in
  logic [1:0][13:0] origin_row;

  for (genvar list = 0; list < 2; list++) begin : g_origin
    logic [15:0] vector_x;
    logic [15:0] vector_y;

    assign vector_x = mv_x[list];
    assign vector_y = mv_y[list];
    assign origin_row[list] = origin_y[list][13:0];

    always_ff @(posedge origin_clock) begin
      origin_y[list] <= {2'b00, cu_row, 4'b0000} + {{3{vector_y[15]}}, vector_y[15:4]} - 15'd3;
      frac_x[list] <= vector_x[3:0];
      frac_y[list] <= vector_y[3:0];
    end
  end

  // Divide (x0 + mv >> 4) - 3 by 12 as a product with 2^21 / 12 rounded up,
  // which is exact below 43,690. The origin is biased by 2064 (172 words) so
  // that the dividend is never negative.
  logic [1:0][13:0] dividend;
  logic [1:0][10:0] quotient;
  logic [1:0][3:0]  remainder;
  logic             dividend_clock;
  logic             quotient_clock;

  clock_gate u_dividend_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (dividend_clock)
  );

  clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      (dividing),
    .test_enable (test_enable),
    .gated_clk   (quotient_clock)
  );

  for (genvar list = 0; list < 2; list++) begin : g_divide
    logic [15:0] vector_x;
    logic [31:0] product;

    assign vector_x = mv_x[list];
    assign product = {18'd0, dividend[list]} * 32'd174763;
    assign remainder[list] = dividend[list][3:0] - 4'(quotient[list][1:0] * 4'd12);

    always_ff @(posedge dividend_clock) begin
      dividend[list] <= {1'b0, cu_column, 4'b0000} + {{2{vector_x[15]}}, vector_x[15:4]} + 14'd2061;
    end

    always_ff @(posedge quotient_clock) begin
      quotient[list] <= product[31:21];
    end
  end

  // Word column and offset of each list, stepped four samples a stripe
  logic [1:0][11:0] word;
  logic [1:0][3:0]  offset;
  logic [1:0][9:0]  tile_column;
  logic             word_clock;
  logic             column_clock;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      ((state == CONTROL_WORD) | advance),
    .test_enable (test_enable),
    .gated_clk   (word_clock)
  );

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (state == CONTROL_WORD),
    .test_enable (test_enable),
    .gated_clk   (column_clock)
  );

  for (genvar list = 0; list < 2; list++) begin : g_word
    logic [11:0] first_word;
    logic [11:0] current_word;
    logic [14:0] current_origin_y;

    assign first_word = {1'b0, quotient[list]} - 12'd172;
    assign current_word = word[list];
    assign current_origin_y = origin_y[list];

    always_ff @(posedge word_clock) begin
      if (state == CONTROL_WORD) begin
        word[list] <= first_word;
        offset[list] <= remainder[list];
      end
      else if (offset[list] >= 4'd8) begin
        word[list] <= word[list] + 12'd1;
        offset[list] <= offset[list] - 4'd8;
      end
      else begin
        offset[list] <= offset[list] + 4'd4;
      end
    end

    always_ff @(posedge column_clock) begin
      tile_column[list] <= first_word[11:2];
    end

    // Tile set of the list: columns of x0 - 3 .. x0 + S + 4, rows likewise
    logic [2:0] span;

    assign span = size32 ? ((offset[list] >= 4'd9) ? 3'd4 : 3'd3)
                         : ((offset[list] >= 4'd1) ? 3'd2 : 3'd1);
    assign set_two_columns[list] = ({1'b0, current_word[1:0]} + span >= 3'd4);

    // The first stripe reads into the second tile column
    assign set_straddle[list] = (current_word[1:0] == 2'd3) & (offset[list] >= 4'd2);
    assign set_column[10*list +: 10] = tile_column[list];
    assign set_row[12*list +: 12] = current_origin_y[14:3];
    assign set_row_count[3*list +: 3] = (size32 ? 3'd5 : 3'd3) + 3'(current_origin_y[2:0] != 3'd0);
    assign set_rows_read[3*list +: 3] = (size32 ? 3'd5 : 3'd3) + 3'(current_origin_y[2:0] > 3'd1);
    assign set_ref[2*list +: 2] = ref_index[list];
  end

  assign set_used = bi ? 2'b11 : (first_list ? 2'b10 : 2'b01);
  // A candidate that drops the tiles waits until no fill is open, so that
  // no earlier fill lands in a slot after the drop
  assign set_start = (state == CONTROL_START) & ~walk_busy & (~set_drop | ~fills_open);

  // Tiles read by the loaded command
  logic       near_column;
  logic       far_column;
  logic       tiles_ready;
  logic [9:0] pass_tile_column;

  assign pass_tile_column = tile_column[pass_list];
  assign near_column = pass_word[2] ^ pass_tile_column[0];
  assign far_column = near_column ^ ((pass_offset >= 4'd2) & (pass_word[1:0] == 2'd3));
  assign tiles_ready = (pass_kind == 2'd2)
                     | (column_complete[{pass_list, near_column}] & column_complete[{pass_list, far_column}]);

  // Sequence the stripes and passes
  logic       loaded;
  logic       second;
  logic [2:0] stripe;
  logic       accepted;
  logic       load;
  logic [2:0] last_stripe;

  assign accepted = pass_valid & pass_ready;
  assign load = (state == CONTROL_RUN) & ~loaded;
  assign advance = accepted & second & ~pass_last_stripe;
  assign last_stripe = size32 ? 3'd7 : 3'd3;
  assign cand_clear = (state == CONTROL_COST) & cost_valid;
  assign waiting_fill = (state == CONTROL_RUN) & loaded & ~pass_valid & ~tiles_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CONTROL_IDLE;
      loaded <= 1'b0;
      second <= 1'b0;
      stripe <= '0;
      pass_valid <= 1'b0;
    end
    else begin
      case (state)
        CONTROL_IDLE:
          if (capture)
            state <= CONTROL_DIVIDE;

        CONTROL_DIVIDE:
          state <= CONTROL_WORD;

        CONTROL_WORD:
          state <= CONTROL_START;

        CONTROL_START: begin
          loaded <= 1'b0;
          second <= 1'b0;
          stripe <= '0;
          if (set_start)
            state <= CONTROL_RUN;
        end

        CONTROL_RUN: begin
          if (load) begin
            loaded <= 1'b1;
          end
          else if (accepted) begin
            pass_valid <= 1'b0;
            loaded <= 1'b0;
            second <= ~second;
            if (second && pass_last_stripe)
              state <= CONTROL_COST;
            else if (second)
              stripe <= stripe + 3'd1;
          end
          else if (tiles_ready) begin
            pass_valid <= 1'b1;
          end
        end

        CONTROL_COST:
          if (cost_valid)
            state <= CONTROL_IDLE;

        default:
          state <= CONTROL_IDLE;
      endcase
    end
  end

  // Load the command of the next pass
  logic       command_clock;
  logic       command_list;

  assign command_list = second ? second_list : first_list;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    pass_list <= command_list;
    pass_word <= word[command_list];
    pass_offset <= offset[command_list];
    pass_row <= origin_row[command_list];
    pass_frac_x <= frac_x[command_list];
    pass_frac_y <= frac_y[command_list];
    pass_size32 <= size32;
    pass_kind <= second ? (bi ? 2'd1 : 2'd2) : 2'd0;
    pass_first_stripe <= (stripe == 3'd0);
    pass_last_stripe <= (stripe == last_stripe);
  end

endmodule
