// Merge winner history of one CU size
module history_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         clear,
  input  logic         update,
  input  logic [69:0]  winner,
  output logic [349:0] entries,
  output logic [4:0]   shift,
  output logic [4:0]   used_after
);

  logic [69:0] entry [0:4];
  logic [69:0] entry_next [0:4];
  logic [4:0]  used;
  logic [4:0]  same;
  logic        update_q;
  logic        clear_q;
  logic [4:0]  shift_q;
  logic [4:0]  entry_clock;

  // An empty entry has dir 0, so it never equals a winner
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      used[i] = entry[i][69:68] != 2'd0;
      same[i] = entry[i] == winner;
    end
  end

  // Move entries above the removed one down by one place; entry i takes
  // entry i-1 on an update where shift[i] is set
  always_comb begin
    shift[0] = 1'b1;
    for (int i = 1; i < 5; i++) begin
      shift[i] = used[i-1] && (same & 5'((1 << i) - 1)) == 5'd0;
    end
    entry_next[0] = winner;
    for (int i = 1; i < 5; i++) begin
      entry_next[i] = entry[i-1];
    end
  end

  // Write the entries in the cycle after the update or clear, from the
  // shift registered with it, so that no compare lies ahead of the entry
  // clock gates. The winner and the entries still hold then. Nothing reads
  // the table in that cycle except used_after for a start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      update_q <= update;
      clear_q <= clear;
    end
  end

  always_ff @(posedge clk) begin
    shift_q <= shift;
  end

  // Use bits as they stand once the registered update is written
  always_comb begin
    used_after[0] = used[0] || update_q;
    for (int i = 1; i < 5; i++) begin
      used_after[i] = (update_q && shift_q[i]) ? used[i-1] : used[i];
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((update_q && shift_q[i]) || clear_q || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[i])
    );

    logic [69:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      if (!rst_n || clear_q) begin
        stored[69:68] <= 2'd0;
      end else begin
        stored[69:68] <= entry_next[i][69:68];
      end
      stored[67:0] <= entry_next[i][67:0];
    end

    assign entry[i] = stored;
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      entries[70*i +: 70] = entry[i];
    end
  end

endmodule
