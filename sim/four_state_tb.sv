// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  // Minimum reset lengths and release bounds, in ns
  localparam realtime BOTH_LOW = 30.0;
  localparam realtime CORE_LOW = 10.0;
  localparam realtime RING_LOW = 30.0;
  localparam realtime BRING_UP_LIMIT = 5000.0;
  localparam int CHECK_CYCLES = 256;

  logic         clk_ref = 1'b0;
  logic         clk_ring = 1'b0;
  logic         clk_scan = 1'b0;
  logic         clk_core_out;
  logic         rst_core_n = 1'bx;
  logic         rst_ring_n = 1'bx;
  logic         rst_core_out_n;
  logic         test_mode = 1'b0;
  logic         test_scan_enable = 1'b0;
  logic         ref_req_valid;
  logic         ref_req_ready = 1'b1;
  logic [47:0]  ref_req_tile;
  logic         ref_fill_valid = 1'b0;
  logic         ref_fill_ready;
  logic [135:0] ref_fill_data = '0;
  logic         mc_mv_valid = 1'b0;
  logic         mc_mv_ready;
  logic [95:0]  mc_mv_data = '0;
  logic         mc_src_valid = 1'b0;
  logic         mc_src_ready;
  logic [19:0]  mc_src_data = '0;
  logic         md_valid;
  logic         md_ready = 1'b1;
  logic [127:0] md_result;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b1;
  logic [7:0]   ring_out_data;
  logic [27:0]  scan_in = '0;
  logic [27:0]  scan_out;
  logic         scan_ring_in = 1'b0;
  logic         scan_ring_out;

  merge_engine dut (.*);

  // Clocks. The ring clock runs at a phase of its own, as it is
  // asynchronous to the reference.
  always #5.0 clk_ref = ~clk_ref;
  always #5.0 clk_scan = ~clk_scan;
  initial begin
    #2.7;
    forever #5.0 clk_ring = ~clk_ring;
  end

  // Lane ports, seen through the hierarchy
  wire [5:0] lane_cand_ready = {dut.u_lane_5.cand_ready, dut.u_lane_4.cand_ready, dut.u_lane_3.cand_ready,
                                dut.u_lane_2.cand_ready, dut.u_lane_1.cand_ready, dut.u_lane_0.cand_ready};
  wire [5:0] lane_src_ready = {dut.u_lane_5.src_ready, dut.u_lane_4.src_ready, dut.u_lane_3.src_ready,
                               dut.u_lane_2.src_ready, dut.u_lane_1.src_ready, dut.u_lane_0.src_ready};
  wire [5:0] lane_miss_valid = {dut.u_lane_5.miss_valid, dut.u_lane_4.miss_valid, dut.u_lane_3.miss_valid,
                                dut.u_lane_2.miss_valid, dut.u_lane_1.miss_valid, dut.u_lane_0.miss_valid};
  wire [5:0] lane_fill_ready = {dut.u_lane_5.fill_ready, dut.u_lane_4.fill_ready, dut.u_lane_3.fill_ready,
                                dut.u_lane_2.fill_ready, dut.u_lane_1.fill_ready, dut.u_lane_0.fill_ready};
  wire [5:0] lane_cost_valid = {dut.u_lane_5.cost_valid, dut.u_lane_4.cost_valid, dut.u_lane_3.cost_valid,
                                dut.u_lane_2.cost_valid, dut.u_lane_1.cost_valid, dut.u_lane_0.cost_valid};
  wire [5:0] lane_ring_in_ready = {dut.u_lane_5.ring_in_ready, dut.u_lane_4.ring_in_ready,
                                   dut.u_lane_3.ring_in_ready, dut.u_lane_2.ring_in_ready,
                                   dut.u_lane_1.ring_in_ready, dut.u_lane_0.ring_in_ready};
  wire [5:0] lane_ring_out_valid = {dut.u_lane_5.ring_out_valid, dut.u_lane_4.ring_out_valid,
                                    dut.u_lane_3.ring_out_valid, dut.u_lane_2.ring_out_valid,
                                    dut.u_lane_1.ring_out_valid, dut.u_lane_0.ring_out_valid};

  integer failures = 0;
  integer checks = 0;
  string  phase = "power-up";

  // Report one unknown output, at most ten lines of them
  task automatic unknown(input string name, input string value);
    failures++;
    if (failures <= 10)
      $display("four state: FAIL %0.1f ns, %s: %s is %s", $realtime, phase, name, value);
  endtask

  // Check the core-domain control outputs and the data they qualify
  task automatic check_core_defined();
    checks++;
    if (^ref_req_valid === 1'bx) unknown("ref_req_valid", $sformatf("%b", ref_req_valid));
    if (^ref_fill_ready === 1'bx) unknown("ref_fill_ready", $sformatf("%b", ref_fill_ready));
    if (^mc_mv_ready === 1'bx) unknown("mc_mv_ready", $sformatf("%b", mc_mv_ready));
    if (^mc_src_ready === 1'bx) unknown("mc_src_ready", $sformatf("%b", mc_src_ready));
    if (^md_valid === 1'bx) unknown("md_valid", $sformatf("%b", md_valid));
    if (^rst_core_out_n === 1'bx) unknown("rst_core_out_n", $sformatf("%b", rst_core_out_n));
    if (^scan_out === 1'bx) unknown("scan_out", $sformatf("%b", scan_out));
    if (ref_req_valid === 1'b1 && ^ref_req_tile === 1'bx) unknown("ref_req_tile with valid", $sformatf("%h", ref_req_tile));
    if (md_valid === 1'b1 && ^md_result === 1'bx) unknown("md_result with valid", $sformatf("%h", md_result));
    if (^lane_cand_ready === 1'bx) unknown("lane cand_ready", $sformatf("%b", lane_cand_ready));
    if (^lane_src_ready === 1'bx) unknown("lane src_ready", $sformatf("%b", lane_src_ready));
    if (^lane_miss_valid === 1'bx) unknown("lane miss_valid", $sformatf("%b", lane_miss_valid));
    if (^lane_fill_ready === 1'bx) unknown("lane fill_ready", $sformatf("%b", lane_fill_ready));
    if (^lane_cost_valid === 1'bx) unknown("lane cost_valid", $sformatf("%b", lane_cost_valid));
  endtask

  // Check the ring-domain control outputs
  task automatic check_ring_defined();
    checks++;
    if (^ring_in_ready === 1'bx) unknown("ring_in_ready", $sformatf("%b", ring_in_ready));
    if (^ring_out_valid === 1'bx) unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
    if (ring_out_valid === 1'b1 && ^ring_out_data === 1'bx) unknown("ring_out_data with valid", $sformatf("%b", ring_out_data));
    if (^scan_ring_out === 1'bx) unknown("scan_ring_out", $sformatf("%b", scan_ring_out));
    if (^lane_ring_in_ready === 1'bx) unknown("lane ring_in_ready", $sformatf("%b", lane_ring_in_ready));
    if (^lane_ring_out_valid === 1'bx) unknown("lane ring_out_valid", $sformatf("%b", lane_ring_out_valid));
  endtask

  // Check that the core ports are held off while the core is in reset
  task automatic check_core_quiet();
    checks++;
    if (rst_core_out_n !== 1'b0) unknown("rst_core_out_n in reset", $sformatf("%b", rst_core_out_n));
    if (ref_req_valid !== 1'b0) unknown("ref_req_valid in reset", $sformatf("%b", ref_req_valid));
    if (ref_fill_ready !== 1'b0) unknown("ref_fill_ready in reset", $sformatf("%b", ref_fill_ready));
    if (mc_mv_ready !== 1'b0) unknown("mc_mv_ready in reset", $sformatf("%b", mc_mv_ready));
    if (mc_src_ready !== 1'b0) unknown("mc_src_ready in reset", $sformatf("%b", mc_src_ready));
    if (md_valid !== 1'b0) unknown("md_valid in reset", $sformatf("%b", md_valid));
  endtask

  // Check that the ring ports are held off while the ring is in reset
  task automatic check_ring_quiet();
    checks++;
    if (ring_in_ready !== 1'b0) unknown("ring_in_ready in reset", $sformatf("%b", ring_in_ready));
    if (ring_out_valid !== 1'b0) unknown("ring_out_valid in reset", $sformatf("%b", ring_out_valid));
  endtask

  // Sample the core outputs mid-cycle for a number of core cycles
  task automatic watch_core(input integer cycles);
    repeat (cycles) begin
      @(negedge clk_core_out);
      check_core_defined();
    end
  endtask

  // Sample the ring outputs mid-cycle for a number of ring cycles
  task automatic watch_ring(input integer cycles);
    repeat (cycles) begin
      @(negedge clk_ring);
      check_ring_defined();
    end
  endtask

  // Check the quiet ports every nanosecond while a reset holds them
  task automatic watch_quiet(input realtime length, input bit core, input bit ring);
    realtime stop;
    stop = $realtime + length;
    while ($realtime < stop) begin
      #1.0;
      if (core)
        check_core_quiet();
      if (ring)
        check_ring_quiet();
    end
  endtask

  // Collect the ring's response bytes
  logic [31:0] response;
  integer      response_bytes = 0;

  always @(posedge clk_ring) begin
    if (ring_out_valid === 1'b1 && ring_out_ready) begin
      response = {response[23:0], ring_out_data};
      response_bytes++;
    end
  end

  // Send one frame and wait for the frame that leaves the ring
  task automatic transact(input logic [31:0] frame, output logic [31:0] answer);
    integer start;
    integer waited;
    start = response_bytes;
    for (integer index = 0; index < 4; index++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = frame[31 - 8 * index -: 8];
      @(posedge clk_ring);
      while (ring_in_ready !== 1'b1)
        @(posedge clk_ring);
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    waited = 0;
    while (response_bytes < start + 4 && waited < 200) begin
      @(negedge clk_ring);
      waited++;
    end
    answer = response;
    if (response_bytes < start + 4) begin
      failures++;
      $display("four state: FAIL %s: no ring response to frame %h", phase, frame);
    end
  endtask

  // Read one register and require a defined, successful answer
  task automatic read_register(input integer node, input integer address, input string name,
                               output logic [15:0] value);
    logic [31:0] answer;
    transact({2'd2, 3'(node), 3'd0, 8'(address), 16'h0000}, answer);
    value = answer[15:0];
    checks++;
    if (^answer === 1'bx) begin
      unknown($sformatf("%s response", name), $sformatf("%h", answer));
    end
    else if (answer[31:30] != 2'd3 || answer[26:24] != 3'd0) begin
      failures++;
      $display("four state: FAIL %s: %s read answered %h", phase, name, answer);
    end
    else begin
      $display("four state: %s: %s = %04h", phase, name, value);
    end
  endtask

  // Wait for the core reset to end
  realtime reset_rise;

  task automatic wait_core_release();
    wait (rst_core_out_n === 1'b1);
    $display("four state: %s: rst_core_out_n rose %0.1f ns after the reset input", phase,
             $realtime - reset_rise);
    if ($realtime - reset_rise > BRING_UP_LIMIT) begin
      failures++;
      $display("four state: FAIL %s: the core reset lasted over %0.0f ns", phase, BRING_UP_LIMIT);
    end
  endtask

  // Offer one CTU header on the west port after the power-up reset. The
  // registers that take it started unknown, so one that the reset left
  // unknown can show on the ready that follows.
  task automatic offer_header();
    integer waited;
    @(negedge clk_core_out);
    mc_mv_data = 96'h0;
    mc_mv_valid = 1'b1;
    waited = 0;
    while (mc_mv_ready !== 1'b1 && waited < 64) begin
      @(negedge clk_core_out);
      waited++;
    end
    @(negedge clk_core_out);
    mc_mv_valid = 1'b0;
    checks++;
    if (waited >= 64) begin
      failures++;
      $display("four state: FAIL %s: the CTU header was not taken in 64 core cycles", phase);
    end
    else begin
      $display("four state: %s: CTU header (0, 0) taken on the west port", phase);
    end
  endtask

  logic [15:0] value;

  initial begin
    // Power-up: both resets together, at their minimum, with every flop
    // unknown. The reset pins are unknown until they are driven.
    #1.0;
    checks++;
    if (^dut.u_clock_reset.release_count !== 1'bx || ^dut.mv_held !== 1'bx) begin
      failures++;
      $display("four state: FAIL the registers did not start unknown");
    end
    $display("four state: %s: both resets low for %0.0f ns", phase, BOTH_LOW);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #1.0;
    check_core_quiet();
    check_ring_quiet();
    watch_quiet(BOTH_LOW - 1.0, 1'b1, 1'b1);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    reset_rise = $realtime;

    // Release the PLL from the ring and wait for lock and the core release
    watch_ring(6);
    $display("four state: %s: writing PLL_CTRL = 0 to release the PLL", phase);
    transact({2'd1, 3'd0, 3'd0, 8'h00, 16'h0000}, response);
    wait_core_release();
    watch_core(CHECK_CYCLES);
    watch_ring(8);
    read_register(0, 'h02, "RING_STATUS", value);
    if (value[1:0] !== 2'b01) begin
      failures++;
      $display("four state: FAIL %s: RING_STATUS %04h, expected locked and out of reset", phase, value);
    end
    read_register(0, 'h1A, "ENGINE_STATUS", value);
    for (integer node = 1; node <= 6; node++)
      read_register(node, 'h00, $sformatf("LANE_STATUS of node %0d", node), value);
    watch_core(16);
    phase = "first record";
    offer_header();
    watch_core(64);

    // Core reset alone, at its minimum, off the clock edges
    phase = "core reset";
    $display("four state: %s: rst_core_n low for %0.0f ns", phase, CORE_LOW);
    @(negedge clk_ref);
    #1.3;
    rst_core_n = 1'b0;
    #1.0;
    check_core_quiet();
    watch_quiet(CORE_LOW - 1.0, 1'b1, 1'b0);
    rst_core_n = 1'b1;
    reset_rise = $realtime;
    fork
      watch_quiet(100.0, 1'b1, 1'b0);
      watch_ring(10);
    join
    wait_core_release();
    watch_core(CHECK_CYCLES);
    read_register(0, 'h1A, "ENGINE_STATUS", value);

    // Ring reset alone, at its minimum
    phase = "ring reset";
    $display("four state: %s: rst_ring_n low for %0.0f ns", phase, RING_LOW);
    @(negedge clk_ref);
    #3.1;
    rst_ring_n = 1'b0;
    #1.0;
    check_ring_quiet();
    watch_quiet(RING_LOW - 1.0, 1'b0, 1'b1);
    rst_ring_n = 1'b1;
    fork
      watch_ring(16);
      watch_core(64);
    join
    read_register(0, 'h02, "RING_STATUS", value);

    $display("four state: %0d checks, %0d failed", checks, failures);
    if (failures == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000.0;
    $display("four state: FAIL watchdog at %0.1f ns in %s", $realtime, phase);
    $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
