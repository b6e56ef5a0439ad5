// Multicycle path probe bench
//
// The functional SDC gives two groups of register-to-register paths two
// core cycles for setup (constraints/merge_engine_func.sdc). Each holds
// only if the launching registers never change at the clock edge just
// before a capture whose value depends on them:
//   1. third_select to match_q_n: match_q_n captures at the end of each
//      list_valid cycle, so third_select must hold its value from the
//      cycle before.
//   2. chosen_q and entry_q_n to the list's history-follow and prune
//      flags, the neighbour store and the history tables: these see the
//      lanes' motion only through winner_motion, which counts only in a
//      winner_valid cycle and, for the history entries, the cycle after
//      it, so chosen_q and entry_q_n must hold their values from the
//      cycle before in both.
// The probe compares each group's value in every such cycle with its
// value one cycle earlier and counts the captures it checked.
// +multicycle_selftest adds a third comparison that is known to change
// (match_q_n in the cycle after list_valid), to show that a change is
// caught.

module multicycle_tb;

  merge_engine_tb u_bench ();

  logic [15:0]  third_select_before;
  logic [35:0]  chosen_before;
  logic [419:0] entry_before;
  logic [35:0]  match_before;
  logic         list_before;
  logic         winner_before;
  logic [15:0]  third_select_now;
  logic [35:0]  chosen_now;
  logic [419:0] entry_now;
  logic [35:0]  match_now;
  int           list_captures;
  int           winner_captures;
  int           selftest_captures;
  int           violations;
  bit           selftest;

  initial begin
    list_captures = 0;
    winner_captures = 0;
    selftest_captures = 0;
    violations = 0;
    list_before = 1'b0;
    winner_before = 1'b0;
    selftest = $test$plusargs("multicycle_selftest");
  end

  // Flatten the unpacked register arrays into vectors
  always_comb begin
    third_select_now = u_bench.dut.u_candidate_loop.u_merge_list.third_select;
    for (int i = 0; i < 6; i++) begin
      chosen_now[6*i +: 6] = u_bench.dut.u_candidate_loop.u_lane_assign.chosen_q[i];
      entry_now[70*i +: 70] = u_bench.dut.u_candidate_loop.u_lane_assign.entry_q_n[i];
      match_now[6*i +: 6] = u_bench.dut.u_candidate_loop.u_lane_assign.match_q_n[i];
    end
  end

  always @(posedge u_bench.dut.u_candidate_loop.clk) begin
    if (!u_bench.dut.u_candidate_loop.rst_n) begin
      list_before <= 1'b0;
      winner_before <= 1'b0;
    end else begin
      if (u_bench.dut.u_candidate_loop.list_valid) begin
        list_captures++;
        if (third_select_now !== third_select_before) begin
          violations++;
          $display("MULTICYCLE VIOLATION at %0t: third_select changed at the edge before a match_q_n capture", $time);
        end
      end
      if (u_bench.dut.u_candidate_loop.winner_valid || winner_before) begin
        winner_captures++;
        if (chosen_now !== chosen_before || entry_now !== entry_before) begin
          violations++;
          $display("MULTICYCLE VIOLATION at %0t: chosen_q or entry_q_n changed at the edge before a winner cycle or the cycle after it",
                   $time);
        end
      end
      if (selftest && list_before) begin
        selftest_captures++;
        if (match_now !== match_before) begin
          violations++;
          $display("MULTICYCLE VIOLATION at %0t: selftest, match_q_n changed at the edge before", $time);
        end
      end
      list_before <= u_bench.dut.u_candidate_loop.list_valid;
      winner_before <= u_bench.dut.u_candidate_loop.winner_valid;
    end
    third_select_before <= third_select_now;
    chosen_before <= chosen_now;
    entry_before <= entry_now;
    match_before <= match_now;
  end

  // End with one verdict for the bench and the counts
  final begin
    $display("MULTICYCLE list_captures %0d winner_captures %0d selftest_captures %0d violations %0d",
             list_captures, winner_captures, selftest_captures, violations);
    if (bench_pkg::error_count != 0)
      $display("BENCH FAIL: the bench reported %0d errors", bench_pkg::error_count);
    else if (violations != 0)
      $display("BENCH FAIL: %0d multicycle captures saw a register that changed at the edge before", violations);
    else
      $display("BENCH PASS: %0d list and %0d winner captures saw stable launch registers", list_captures, winner_captures);
  end

endmodule
