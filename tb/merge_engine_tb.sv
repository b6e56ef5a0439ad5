// Merge engine testbench

module merge_engine_tb;
  import bench_pkg::*;

  localparam int CONFIG_LIMIT = 64;
  localparam int RECORD_LIMIT = 4096;
  localparam int SOURCE_LIMIT = 65536;
  localparam int RESULT_LIMIT = 4096;
  localparam int TILE_LIMIT = 8192;
  localparam int LANES = 6;
  localparam int LANE_MISS_MOST = 24;

  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_RESPONSE = 3;

  localparam int PLL_CTRL = 8'h00;
  localparam int PLL_DIV = 8'h01;
  localparam int RING_STATUS = 8'h02;
  localparam int PIC_WIDTH = 8'h10;
  localparam int LAMBDA_MERGE = 8'h12;
  localparam int CU_COUNT = 8'h18;
  localparam int FILL_COUNT = 8'h19;
  localparam int ENGINE_STATUS = 8'h1a;
  localparam int LANE_STATUS = 8'h00;
  localparam int LANE_CANDIDATES = 8'h01;
  localparam int LANE_MISSES = 8'h02;
  localparam int LANE_FILLS = 8'h03;
  localparam int SLOW_DIV = 16'h0403;
  localparam int SCAN_DIV = 16'h7f01;
  localparam int RUN_DIV = 16'h0a01;
  localparam real CORE_RESET_MIN_NS = 10.0;

  // Engine ports
  logic         clk_ref;
  logic         clk_ring;
  logic         clk_scan;
  logic         clk_core_out;
  logic         rst_core_n;
  logic         rst_ring_n;
  logic         rst_core_out_n;
  logic         test_mode;
  logic         test_scan_enable;
  logic         ref_req_valid;
  logic         ref_req_ready;
  logic [47:0]  ref_req_tile;
  logic         ref_fill_valid;
  logic         ref_fill_ready;
  logic [135:0] ref_fill_data;
  logic         mc_mv_valid;
  logic         mc_mv_ready;
  logic [95:0]  mc_mv_data;
  logic         mc_src_valid;
  logic         mc_src_ready;
  logic [19:0]  mc_src_data;
  logic         md_valid;
  logic         md_ready;
  logic [127:0] md_result;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic [7:0]   ring_out_data;
  logic [27:0]  scan_in;
  logic [27:0]  scan_out;
  logic         scan_ring_in;
  logic         scan_ring_out;

  // Run settings
  string  test_name;
  string  case_name;
  string  case_path;
  int     seed;
  real    ref_period;
  real    ring_period;
  bit     ring_running;
  real    scan_period;
  bit     scan_running;
  real    watchdog_ns;
  longint stall_cycles;

  // Case data
  logic [31:0]  meta [0:9];
  logic [23:0]  config_word [0:CONFIG_LIMIT-1];
  int           config_count;
  int           record_count;
  int           source_count;
  int           tile_count;
  int           result_count;
  int           picture_results;
  logic [47:0]  lane_misses [0:2*RESULT_LIMIT-1];
  int           records_sent_per_pass;
  int           source_sent_per_pass;
  int           results_per_pass;
  int           passes;
  bit           truncated;

  // Bench state
  longint cycle;
  longint traffic_start;
  bit     core_reset_allowed;
  bit     core_reset_held = 1'b0;
  bit     core_reset_acted = 1'b0;
  int     core_reset_rises;
  bit     ring_ready_seen;
  int     ring_release_edges;
  int     width_value;
  bit     pll_pins_armed = 1'b0;
  logic   second_picture;
  string  series_cases [$];

  merge_engine dut (
    .clk_ref          (clk_ref),
    .clk_ring         (clk_ring),
    .clk_scan         (clk_scan),
    .clk_core_out     (clk_core_out),
    .rst_core_n       (rst_core_n),
    .rst_ring_n       (rst_ring_n),
    .rst_core_out_n   (rst_core_out_n),
    .test_mode        (test_mode),
    .test_scan_enable (test_scan_enable),
    .ref_req_valid    (ref_req_valid),
    .ref_req_ready    (ref_req_ready),
    .ref_req_tile     (ref_req_tile),
    .ref_fill_valid   (ref_fill_valid),
    .ref_fill_ready   (ref_fill_ready),
    .ref_fill_data    (ref_fill_data),
    .mc_mv_valid      (mc_mv_valid),
    .mc_mv_ready      (mc_mv_ready),
    .mc_mv_data       (mc_mv_data),
    .mc_src_valid     (mc_src_valid),
    .mc_src_ready     (mc_src_ready),
    .mc_src_data      (mc_src_data),
    .md_valid         (md_valid),
    .md_ready         (md_ready),
    .md_result        (md_result),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (ring_out_ready),
    .ring_out_data    (ring_out_data),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_ring_in     (scan_ring_in),
    .scan_ring_out    (scan_ring_out)
  );

  // Neighbours of the engine
  reference_cache #(
    .TILE_LIMIT (TILE_LIMIT)
  ) u_cache (
    .clk            (clk_core_out),
    .rst_n          (rst_core_out_n),
    .cycle          (cycle),
    .picture        (second_picture),
    .ref_req_valid  (ref_req_valid),
    .ref_req_ready  (ref_req_ready),
    .ref_req_tile   (ref_req_tile),
    .ref_fill_valid (ref_fill_valid),
    .ref_fill_ready (ref_fill_ready),
    .ref_fill_data  (ref_fill_data)
  );

  west_driver #(
    .WIDTH (96),
    .DEPTH (RECORD_LIMIT),
    .NAME  ("motion records")
  ) u_records (
    .clk   (clk_core_out),
    .rst_n (rst_core_out_n),
    .valid (mc_mv_valid),
    .ready (mc_mv_ready),
    .data  (mc_mv_data)
  );

  west_driver #(
    .WIDTH (20),
    .DEPTH (SOURCE_LIMIT),
    .NAME  ("source")
  ) u_source (
    .clk   (clk_core_out),
    .rst_n (rst_core_out_n),
    .valid (mc_src_valid),
    .ready (mc_src_ready),
    .data  (mc_src_data)
  );

  result_checker #(
    .DEPTH (RESULT_LIMIT)
  ) u_check (
    .clk       (clk_core_out),
    .rst_n     (rst_core_out_n),
    .cycle     (cycle),
    .activity  (u_cache.last_activity),
    .fills     (u_cache.beats),
    .md_valid  (md_valid),
    .md_ready  (md_ready),
    .md_result (md_result)
  );

  ring_driver u_ring (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .in_valid  (ring_in_valid),
    .in_ready  (ring_in_ready),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_ready (ring_out_ready),
    .out_data  (ring_out_data)
  );

  // Port protocol monitors
  handshake_monitor #(.WIDTH(48), .NAME("ref_req")) u_watch_request (
    .clk(clk_core_out), .rst_n(rst_core_out_n), .valid(ref_req_valid), .ready(ref_req_ready), .data(ref_req_tile));
  handshake_monitor #(.WIDTH(136), .NAME("ref_fill")) u_watch_fill (
    .clk(clk_core_out), .rst_n(rst_core_out_n), .valid(ref_fill_valid), .ready(ref_fill_ready), .data(ref_fill_data));
  handshake_monitor #(.WIDTH(96), .NAME("mc_mv")) u_watch_records (
    .clk(clk_core_out), .rst_n(rst_core_out_n), .valid(mc_mv_valid), .ready(mc_mv_ready), .data(mc_mv_data));
  handshake_monitor #(.WIDTH(20), .NAME("mc_src")) u_watch_source (
    .clk(clk_core_out), .rst_n(rst_core_out_n), .valid(mc_src_valid), .ready(mc_src_ready), .data(mc_src_data));
  handshake_monitor #(.WIDTH(128), .NAME("md")) u_watch_results (
    .clk(clk_core_out), .rst_n(rst_core_out_n), .valid(md_valid), .ready(md_ready), .data(md_result));
  handshake_monitor #(.WIDTH(8), .NAME("ring_in")) u_watch_ring_in (
    .clk(clk_ring), .rst_n(rst_ring_n), .valid(ring_in_valid), .ready(ring_in_ready), .data(ring_in_data));
  handshake_monitor #(.WIDTH(8), .NAME("ring_out")) u_watch_ring_out (
    .clk(clk_ring), .rst_n(rst_ring_n), .valid(ring_out_valid), .ready(ring_out_ready), .data(ring_out_data));

  // Clocks
  initial begin
    clk_ref = 1'b0;
    ref_period = 10.0;
    if ($value$plusargs("period_ns=%f", ref_period))
      ;
    forever begin
      #(ref_period / 2.0);
      clk_ref = ~clk_ref;
    end
  end

  initial begin
    clk_ring = 1'b0;
    ring_period = 10.0;
    ring_running = 1'b1;
    #1.3;
    forever begin
      #(ring_period / 2.0);
      clk_ring = ring_running ? ~clk_ring : 1'b0;
    end
  end

  initial begin
    clk_scan = 1'b0;
    scan_period = 10.0;
    scan_running = 1'b0;
    forever begin
      #(scan_period / 2.0);
      if (scan_running)
        clk_scan = ~clk_scan;
      else
        clk_scan = 1'b0;
    end
  end

  initial
    cycle = 0;

  always @(posedge clk_core_out)
    cycle <= cycle + 1;

  // CTU headers taken on the west port since the core domain last left reset
  int headers_taken;

  initial
    headers_taken = 0;

  always @(posedge clk_core_out or negedge rst_core_out_n)
    if (!rst_core_out_n)
      headers_taken <= 0;
    else if (mc_mv_valid && mc_mv_ready && mc_mv_data[95:93] == 3'd0)
      headers_taken <= headers_taken + 1;

  // Serve the second picture's tiles once every result of the first has been taken
  assign second_picture = picture_results > 0 && u_check.received % result_count >= picture_results;

  // Judge the PLL pins from the first ring clock edge under both resets, where the registers behind them have
  // been reset whatever their start state
  always @(posedge clk_ring)
    if (!rst_core_n && !rst_ring_n && !pll_pins_armed) begin
      #1;
      pll_pins_armed = 1'b1;
    end

  function automatic string pll_pins();
    return $sformatf("reset %b, div_ref %0d, div_fb %0d", pll_stimulus_pkg::pin_reset, pll_stimulus_pkg::pin_div_ref,
                     pll_stimulus_pkg::pin_div_fb);
  endfunction

  function automatic void check_pll_held(string when);
    if (pll_stimulus_pkg::pin_reset !== 1'b1 || pll_stimulus_pkg::pin_div_ref !== 4'd2 || pll_stimulus_pkg::pin_div_fb !== 7'd21)
      fail($sformatf("PLL pins %s %s, expected reset 1, div_ref 2, div_fb 21", pll_pins(), when));
  endfunction

  // Both resets low hold the PLL in reset at once, and the dividers change only while it is already held: a
  // divider change fails unless reset was 1 before that instant and is 1 after it. From the first ring clock
  // edge under both resets the dividers are at 2 and 21. Each change is judged 1 ps later, so that a
  // zero-delay glitch of a netlist does not count.
  logic       pll_reset_before;
  logic [3:0] pll_ref_before;
  logic [6:0] pll_fb_before;

  always @(pll_stimulus_pkg::pin_reset or pll_stimulus_pkg::pin_div_ref or pll_stimulus_pkg::pin_div_fb
           or rst_core_n or rst_ring_n) begin
    #0.001;
    if (pll_pins_armed) begin
      if ((pll_stimulus_pkg::pin_div_ref !== pll_ref_before || pll_stimulus_pkg::pin_div_fb !== pll_fb_before)
          && (pll_reset_before !== 1'b1 || pll_stimulus_pkg::pin_reset !== 1'b1))
        fail($sformatf("PLL dividers changed from %0d and %0d to %0d and %0d, with reset %b before and %b after",
                       pll_ref_before, pll_fb_before, pll_stimulus_pkg::pin_div_ref, pll_stimulus_pkg::pin_div_fb,
                       pll_reset_before, pll_stimulus_pkg::pin_reset));
      if (!rst_core_n && !rst_ring_n && pll_stimulus_pkg::pin_reset !== 1'b1)
        fail($sformatf("PLL pins %s with both resets low, expected reset 1", pll_pins()));
    end
    pll_reset_before = pll_stimulus_pkg::pin_reset;
    pll_ref_before = pll_stimulus_pkg::pin_div_ref;
    pll_fb_before = pll_stimulus_pkg::pin_div_fb;
  end

  always @(posedge clk_ring)
    if (pll_pins_armed && !rst_core_n && !rst_ring_n) begin
      #1;
      if (!rst_core_n && !rst_ring_n)
        check_pll_held("after a ring clock edge with both resets low");
    end

  // Arm the core checks at the first core clock edge after rst_core_n has
  // been held low for its minimum length. Until then the engine's release
  // flops may still hold their random start value.
  always @(posedge rst_core_n)
    core_reset_rises++;

  initial begin
    int rises;
    forever begin
      @(negedge rst_core_n);
      rises = core_reset_rises;
      #(CORE_RESET_MIN_NS);
      if (!rst_core_n && core_reset_rises == rises)
        break;
    end
    core_reset_held = 1'b1;
  end

  // Core ports stay quiet whenever the core domain is in reset
  function automatic void check_core_quiet(string when);
    if (!core_reset_acted)
      return;
    if (!rst_core_out_n && (ref_req_valid || ref_fill_ready || mc_mv_ready || mc_src_ready || md_valid))
      fail($sformatf("core port active while rst_core_out_n is low (%s): ref_req_valid %b ref_fill_ready %b mc_mv_ready %b mc_src_ready %b md_valid %b",
                     when, ref_req_valid, ref_fill_ready, mc_mv_ready, mc_src_ready, md_valid));
  endfunction

  always @(posedge clk_core_out) begin
    check_core_quiet("at a clock edge");
    if (core_reset_held && !core_reset_acted) begin
      core_reset_acted = 1'b1;
      note("core reset has acted, core port checks armed");
    end
  end

  always @(negedge rst_core_out_n) begin
    if (core_reset_acted && !core_reset_allowed)
      fail("core domain went into reset with no reset, PLL reset or loss of lock applied");
    while (!rst_core_out_n) begin
      #0.37;
      check_core_quiet("between edges");
    end
  end

  always @(negedge rst_core_n) begin
    #0.01;
    if (core_reset_acted && rst_core_out_n)
      fail("rst_core_out_n did not fall at once with rst_core_n");
    check_core_quiet("just after rst_core_n fell");
  end

  // Ring ports stay quiet in ring reset and for three ring cycles after it
  always @(negedge rst_ring_n) begin
    #0.01;
    if (ring_in_ready || ring_out_valid)
      fail("ring_in_ready or ring_out_valid still high just after rst_ring_n fell");
  end

  // Judge an edge by the reset as it was before the edge, since a reset
  // applied at the edge itself has not yet acted on the ports
  always @(posedge clk_ring) begin
    if (!$sampled(rst_ring_n) || ring_release_edges <= 3) begin
      if (!test_mode && (ring_in_ready || ring_out_valid))
        fail($sformatf("ring port active %0d ring cycles after rst_ring_n rose (ring_in_ready %b, ring_out_valid %b)",
                       ring_release_edges, ring_in_ready, ring_out_valid));
    end
    if (rst_ring_n && ring_in_ready)
      ring_ready_seen <= 1'b1;
    if (rst_ring_n && ring_release_edges == 8 && !ring_ready_seen && !ring_in_ready && !test_mode)
      fail("ring_in_ready still low eight ring cycles after rst_ring_n rose");
    if (!rst_ring_n) begin
      ring_release_edges <= 0;
      ring_ready_seen <= 1'b0;
    end else if (ring_release_edges < 1000) begin
      ring_release_edges <= ring_release_edges + 1;
    end
  end

  // Watchdog
  initial begin
    watchdog_ns = 1.0e6;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run still going at %0.0f ns (test %s)", $realtime, test_name));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  // Ring access helpers

  function automatic logic [31:0] frame_of(int op, int node, int status, int address, int data);
    return {2'(op), 3'(node), 3'(status), 8'(address), 16'(data)};
  endfunction

  function automatic string frame_text(logic [31:0] frame);
    return $sformatf("op %0d node %0d status %0d address %02h data %04h",
                     frame[31:30], frame[29:27], frame[26:24], frame[23:16], frame[15:0]);
  endfunction

  function automatic void check_response(logic [31:0] request, logic [31:0] response);
    int status;
    status = response[26:24];
    if (response[31:30] != OP_RESPONSE || response[29:27] != request[29:27] || response[23:16] != request[23:16]) begin
      fail($sformatf("ring response [%s] does not answer request [%s]", frame_text(response), frame_text(request)));
      return;
    end
    if (status > 2)
      fail($sformatf("ring response with unknown status: %s", frame_text(response)));
    if (status != 0 && response[15:0] != 0)
      fail($sformatf("ring response with status %0d carries data: %s", status, frame_text(response)));
    if (status == 0 && request[31:30] == OP_WRITE && response[15:0] != request[15:0])
      fail($sformatf("write response does not carry the written data: request [%s], response [%s]",
                     frame_text(request), frame_text(response)));
  endfunction

  // Carry out one access; lost is set when a ring reset took the frame
  task automatic ring_access(input int op, input int node, input int address, input int data,
                             output int status, output int value, output bit lost);
    logic [31:0] request;
    logic [31:0] response;
    request = frame_of(op, node, 0, address, data);
    u_ring.transact(request, response, lost);
    status = 0;
    value = 0;
    if (lost)
      return;
    check_response(request, response);
    status = response[26:24];
    value = response[15:0];
  endtask

  task automatic ring_expect(input int op, input int node, input int address, input int data,
                             input int expected_status, input int expected_value, input int mask);
    int status;
    int value;
    bit lost;
    ring_access(op, node, address, data, status, value, lost);
    if (lost) begin
      fail($sformatf("ring access to node %0d address %02h lost", node, address));
      return;
    end
    if (status != expected_status)
      fail($sformatf("%s of node %0d address %02h: status %0d, expected %0d",
                     op == OP_WRITE ? "write" : "read", node, address, status, expected_status));
    else if (op == OP_READ && status == 0 && (value & mask) != (expected_value & mask))
      fail($sformatf("read of node %0d address %02h: %04h, expected %04h (mask %04h)",
                     node, address, value, expected_value, mask));
  endtask

  task automatic ring_check(input int node, input int address, input int expected_value);
    ring_expect(OP_READ, node, address, 0, 0, expected_value, 16'hffff);
  endtask

  task automatic ring_write(input int node, input int address, input int data, input int expected_status);
    ring_expect(OP_WRITE, node, address, data, expected_status, 0, 0);
  endtask

  task automatic ring_read(input int node, input int address, output int value);
    int status;
    bit lost;
    ring_access(OP_READ, node, address, 0, status, value, lost);
    if (lost || status != 0)
      fail($sformatf("read of node %0d address %02h: status %0d%s", node, address, status, lost ? ", lost" : ""));
  endtask

  // A frame that is not a request for its node must come back unchanged
  task automatic ring_pass_through(input logic [31:0] frame);
    logic [31:0] response;
    bit lost;
    u_ring.transact(frame, response, lost);
    if (lost)
      fail("pass-through frame lost");
    else if (response != frame)
      fail($sformatf("frame [%s] came back as [%s]", frame_text(frame), frame_text(response)));
  endtask

  // Batches of frames with their expected answers
  logic [31:0] expected_request [$];
  int          expected_status [$];
  int          expected_value [$];
  int          expected_mask [$];

  function automatic void expect_frame(int op, int node, int address, int data, int status, int value, int mask);
    expected_request.push_back(frame_of(op, node, 0, address, data));
    expected_status.push_back(status);
    expected_value.push_back(value);
    expected_mask.push_back(mask);
  endfunction

  task automatic run_expected();
    logic [31:0] responses [$];
    ring_batch(expected_request, responses);
    foreach (responses[i]) begin
      logic [31:0] request;
      request = expected_request[i];
      if (responses[i][26:24] != expected_status[i])
        fail($sformatf("[%s] answered [%s], expected status %0d", frame_text(request), frame_text(responses[i]), expected_status[i]));
      else if (request[31:30] == OP_READ && (responses[i][15:0] & expected_mask[i]) != (expected_value[i] & expected_mask[i]))
        fail($sformatf("[%s] answered [%s], expected data %04h", frame_text(request), frame_text(responses[i]), expected_value[i]));
    end
    expected_request.delete();
    expected_status.delete();
    expected_value.delete();
    expected_mask.delete();
  endtask

  function automatic int register_mask(int address);
    case (address)
      PLL_CTRL: return 16'h0001;
      PLL_DIV: return 16'h7f0f;
      8'h10, 8'h11, 8'h15, 8'h16: return 16'h1fff;
      8'h14: return 16'h00ff;
      8'h17: return 16'h001f;
      default: return 16'hffff;
    endcase
  endfunction

  function automatic int register_reset(int address);
    case (address)
      8'h10: return 3840;
      8'h11: return 2160;
      8'h12: return 16'h0100;
      8'h13: return 16'h1000;
      8'h15: return 16'h0100;
      8'h16: return 16'h0100;
      8'h17: return 16'h0010;
      default: return 0;
    endcase
  endfunction

  // Write a core register, retrying while the ring side still sees the core in reset
  task automatic core_write(input int address, input int data);
    int status;
    int value;
    bit lost;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_access(OP_WRITE, 0, address, data, status, value, lost);
      if (!lost && status == 0)
        return;
      if (lost || status != 1) begin
        fail($sformatf("write of core register %02h: status %0d%s", address, status, lost ? ", lost" : ""));
        return;
      end
      #100;
    end
    fail($sformatf("write of core register %02h still answered 'core in reset'", address));
  endtask

  // Bring-up and configuration

  // Wait for rst_core_out_n and give the ring side three cycles to see it, since a poll costs a ring round trip
  task automatic wait_core_release(input real limit_ns);
    real start;
    start = $realtime;
    while (!rst_core_out_n && $realtime - start < limit_ns)
      #10;
    repeat (3)
      @(posedge clk_ring);
  endtask

  task automatic wait_core_ready(input real limit_ns);
    real start;
    int  status;
    int  value;
    bit  lost;
    start = $realtime;
    wait_core_release(limit_ns);
    forever begin
      ring_access(OP_READ, 0, RING_STATUS, 0, status, value, lost);
      if (!lost && status == 0 && value[0] && !value[1] && rst_core_out_n) begin
        if (value[2] != test_mode)
          fail($sformatf("RING_STATUS test_mode bit is %0d", value[2]));
        return;
      end
      if ($realtime - start > limit_ns) begin
        fail($sformatf("core not ready %0.0f ns after bring-up: RING_STATUS %04h, rst_core_out_n %b", limit_ns, value, rst_core_out_n));
        return;
      end
      #100;
    end
  endtask

  // Both resets together, as at power-up, then start the PLL
  task automatic power_up(input real hold_ns, input bit check_lock);
    int value;
    logic [31:0] requests [$];
    logic [31:0] responses [$];
    core_reset_allowed = 1'b1;
    u_cache.epoch_restart = 1'b1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(hold_ns);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    // Read the reset values and start the PLL in one batch
    requests.push_back(frame_of(OP_READ, 0, 0, PLL_CTRL, 0));
    requests.push_back(frame_of(OP_READ, 0, 0, PLL_DIV, 0));
    requests.push_back(frame_of(OP_READ, 0, 0, RING_STATUS, 0));
    requests.push_back(frame_of(OP_WRITE, 0, 0, PLL_CTRL, 0));
    ring_batch(requests, responses);
    foreach (responses[i])
      if (responses[i][26:24] != 0)
        fail($sformatf("power-up access [%s] answered [%s]", frame_text(requests[i]), frame_text(responses[i])));
    if (responses[0][15:0] != 16'h0001)
      fail($sformatf("read of node 0 address %02h: %04h, expected %04h", PLL_CTRL, responses[0][15:0], 16'h0001));
    if (responses[1][15:0] != 16'h1502)
      fail($sformatf("read of node 0 address %02h: %04h, expected %04h", PLL_DIV, responses[1][15:0], 16'h1502));
    value = responses[2][15:0];
    if (value[1] != 1'b1 || value[2] != test_mode || (check_lock && value[0]))
      fail($sformatf("RING_STATUS %04h after power-up, expected PLL unlocked and core in reset", value));
    wait_core_release(200000.0);
    core_reset_allowed = 1'b0;
  endtask

  // Write the case's registers and read them back
  // Send a batch of frames back to back and collect their responses in order
  task automatic ring_batch(input logic [31:0] requests [$], output logic [31:0] responses [$]);
    int posted [$];
    responses.delete();
    foreach (requests[i])
      posted.push_back(u_ring.post(requests[i]));
    foreach (requests[i]) begin
      logic [31:0] response;
      bit lost;
      u_ring.collect(posted[i], response, lost);
      if (lost) begin
        fail($sformatf("ring frame [%s] lost", frame_text(requests[i])));
        response = '0;
      end else begin
        check_response(requests[i], response);
      end
      responses.push_back(response);
    end
  endtask

  // Write the case's registers and read them back
  task automatic configure(input bit read_back = 1'b1);
    logic [31:0] requests [$];
    logic [31:0] responses [$];
    logic [31:0] ready;
    bit retried;

    // Check that the core is ready, then send the writes and their read-backs, all in one batch
    requests.push_back(frame_of(OP_READ, 0, 0, RING_STATUS, 0));
    for (int i = 0; i < config_count; i++)
      requests.push_back(frame_of(OP_WRITE, 0, 0, config_word[i][23:16], config_word[i][15:0]));
    if (read_back)
      for (int i = 0; i < config_count; i++)
        requests.push_back(frame_of(OP_READ, 0, 0, config_word[i][23:16], 0));
    ring_batch(requests, responses);
    ready = responses.pop_front();
    if (ready[26:24] != 0 || !ready[0] || ready[1] || !rst_core_out_n)
      wait_core_ready(200000.0);
    else if (ready[2] != test_mode)
      fail($sformatf("RING_STATUS test_mode bit is %0d", ready[2]));

    // Repeat a write that the core refused while in reset, then read all of them again
    retried = 1'b0;
    for (int i = 0; i < config_count; i++)
      if (responses[i][26:24] != 0) begin
        core_write(config_word[i][23:16], config_word[i][15:0]);
        retried = 1'b1;
      end
    if (!read_back)
      return;
    if (retried) begin
      requests.delete();
      for (int i = 0; i < config_count; i++)
        requests.push_back(frame_of(OP_READ, 0, 0, config_word[i][23:16], 0));
      ring_batch(requests, responses);
    end else begin
      for (int i = 0; i < config_count; i++)
        responses.pop_front();
    end
    for (int i = 0; i < config_count; i++) begin
      int mask;
      mask = register_mask(config_word[i][23:16]);
      if (responses[i][26:24] != 0 || (responses[i][15:0] & mask) != (config_word[i][15:0] & mask))
        fail($sformatf("config register %02h reads [%s], written %04h",
                       config_word[i][23:16], frame_text(responses[i]), config_word[i][15:0]));
    end
  endtask

  // Case loading

  function automatic int size_of(logic [127:0] result);
    return result[23] ? 32 : 16;
  endfunction

  // Read each lane's misses for every CU, over the case from reset and then over the case repeated
  function automatic void load_lane_misses();
    int    file;
    string path;
    path = {case_path, "lane_misses.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("%s is missing, so the lane assignment cannot be checked", path));
      return;
    end
    $fclose(file);
    for (int i = 0; i < 2 * RESULT_LIMIT; i++)
      lane_misses[i] = '1;
    $readmemh(path, lane_misses);
    for (int i = 0; i < 2 * result_count; i++)
      for (int lane = 0; lane < LANES; lane++)
        if (lane_misses[i][8*lane +: 8] > LANE_MISS_MOST) begin
          fail($sformatf("%s: line %0d holds %h, expected %0d lines of six counts up to %0d",
                         path, i + 1, lane_misses[i], 2 * result_count, LANE_MISS_MOST));
          return;
        end
  endfunction

  // Sum the model's misses of one lane over the first CUs since a core reset
  function automatic int expected_misses(int lane, int cus);
    int total;
    total = 0;
    for (int i = 0; i < cus; i++)
      total += int'(lane_misses[i][8*lane +: 8]);
    return total;
  endfunction

  // Compare each lane's MISS_COUNT with the lane assignment rule. With spare_cu set the next CU may
  // also be counted, because its records were sent without its source and its candidates may be out.
  function automatic void check_lane_misses(int misses [LANES], int cus, bit spare_cu);
    string seen;
    string wanted;
    string more;
    bit    exact;
    bit    ahead;
    if (passes > 1 && results_per_pass != result_count) begin
      fail("the lane misses of a shortened case that repeats are not known");
      return;
    end
    if (cus > 2 * result_count) begin
      fail($sformatf("no lane misses known beyond %0d CUs", 2 * result_count));
      return;
    end
    spare_cu = spare_cu && cus < 2 * result_count;
    exact = 1'b1;
    ahead = spare_cu;
    seen = "";
    wanted = "";
    more = "";
    for (int lane = 0; lane < LANES; lane++) begin
      seen = {seen, $sformatf(" %0d", misses[lane])};
      wanted = {wanted, $sformatf(" %0d", expected_misses(lane, cus) % 65536)};
      if (misses[lane] != expected_misses(lane, cus) % 65536)
        exact = 1'b0;
      if (spare_cu) begin
        more = {more, $sformatf(" %0d", expected_misses(lane, cus + 1) % 65536)};
        if (misses[lane] != expected_misses(lane, cus + 1) % 65536)
          ahead = 1'b0;
      end
    end
    if (exact)
      note($sformatf("lane misses%s after %0d CUs, as the lane assignment rule gives", seen, cus));
    else if (ahead)
      note($sformatf("lane misses%s after %0d CUs and the next CU's issue, as the lane assignment rule gives", seen, cus));
    else if (spare_cu)
      fail($sformatf("lane misses%s after %0d CUs, the lane assignment rule gives%s, or%s with the next CU issued",
                     seen, cus, wanted, more));
    else
      fail($sformatf("lane misses%s after %0d CUs, the lane assignment rule gives%s", seen, cus, wanted));
  endfunction

  task automatic load_case();
    int ctus;
    int cus;
    if (!$value$plusargs("case_dir=%s", case_path))
      case_path = "tests/cases";
    case_path = {case_path, "/", case_name, "/"};
    for (int i = 0; i < 10; i++)
      meta[i] = 0;
    $readmemh({case_path, "meta.hex"}, meta);
    config_count = meta[0];
    record_count = meta[1];
    source_count = meta[2];
    tile_count = meta[3];
    result_count = meta[4];
    picture_results = meta[8];
    note($sformatf("case %s: %0d config writes, %0d records, %0d source beats, %0d tiles, %0d results, %0d CTUs",
                   case_name, config_count, record_count, source_count, tile_count, result_count, meta[5]));
    if (picture_results > 0)
      note($sformatf("case %s: the second picture's %0d tiles are served once %0d results have been taken",
                     case_name, tile_count - meta[9], picture_results));
    if (result_count == 0 || record_count == 0) begin
      fail($sformatf("case %s is empty or missing", case_name));
      return;
    end
    if (config_count > CONFIG_LIMIT) begin
      fail("too many config writes");
      return;
    end
    $readmemh({case_path, "config.hex"}, config_word);
    void'(u_records.load({case_path, "records.hex"}, record_count));
    void'(u_source.load({case_path, "source.hex"}, source_count));
    void'(u_check.load({case_path, "results.hex"}, result_count));
    load_lane_misses();
    void'(u_cache.load({case_path, "tile_ids.hex"}, {case_path, "tile_beats.hex"}, tile_count,
                       picture_results > 0 ? int'(meta[9]) : 0));

    // Shorten the case to its first CTUs or CUs when asked
    records_sent_per_pass = record_count;
    source_sent_per_pass = source_count;
    results_per_pass = result_count;
    truncated = 1'b0;
    if ($value$plusargs("ctus=%d", ctus)) begin
      int seen;
      int records;
      int beats;
      int results;
      logic [15:0] position;
      seen = 0;
      records = 0;
      beats = 0;
      results = 0;
      for (int i = 0; i < result_count; i++) begin
        if (i == 0 || u_check.expected[i][15:0] != position) begin
          seen++;
          position = u_check.expected[i][15:0];
          if (seen > ctus)
            break;
          records += 19;
        end
        records++;
        results++;
        beats += size_of(u_check.expected[i]) * size_of(u_check.expected[i]) / 2;
      end
      if (results < result_count) begin
        records_sent_per_pass = records;
        source_sent_per_pass = beats;
        results_per_pass = results;
        note($sformatf("shortened to %0d CTUs: %0d records, %0d source beats, %0d results", ctus, records, beats, results));
      end
    end
    if ($value$plusargs("cus=%d", cus) && cus < results_per_pass) begin
      int beats;
      beats = 0;
      for (int i = 0; i < cus; i++)
        beats += size_of(u_check.expected[i]) * size_of(u_check.expected[i]) / 2;
      source_sent_per_pass = beats;
      results_per_pass = cus;
      truncated = 1'b1;
      note($sformatf("shortened to %0d CUs: %0d source beats", cus, beats));
    end
  endtask

  // Traffic

  task automatic set_traffic(input string mode);
    u_cache.latency_min = 20;
    u_cache.latency_max = 60;
    u_cache.in_order = 1'b0;
    case (mode)
      "stalls": begin
        u_cache.ready_percent = 70;
        u_cache.gap_percent = 15;
        u_check.ready_percent = 70;
        u_records.stall_percent = 20;
        u_records.burst_length = 4;
        u_source.stall_percent = 20;
        u_source.burst_length = 4;
        u_ring.ready_percent = 70;
      end
      "backpressure": begin
        u_cache.ready_percent = 35;
        u_cache.gap_percent = 40;
        u_check.ready_percent = 25;
        u_records.stall_percent = 60;
        u_records.burst_length = 24;
        u_source.stall_percent = 60;
        u_source.burst_length = 24;
        u_ring.ready_percent = 50;
      end
      default: begin
        u_cache.ready_percent = 100;
        u_cache.gap_percent = 0;
        u_check.ready_percent = 100;
        u_records.stall_percent = 0;
        u_source.stall_percent = 0;
        u_ring.ready_percent = 100;
      end
    endcase
  endtask

  task automatic start_traffic();
    u_records.total = records_sent_per_pass * passes;
    u_source.total = source_sent_per_pass * passes;
    u_check.total = results_per_pass * passes;
    u_records.enable = 1'b1;
    u_source.enable = 1'b1;
    traffic_start = cycle;
  endtask

  task automatic stop_traffic();
    u_records.enable = 1'b0;
    u_source.enable = 1'b0;
  endtask

  function automatic string traffic_state();
    return $sformatf("records %0d/%0d, source %0d/%0d, results %0d/%0d, requests %0d, fills pending %0d, fill active %0d beat %0d, rst_core_out_n %b",
                     u_records.sent, u_records.total, u_source.sent, u_source.total, u_check.received, u_check.total,
                     u_cache.requests_since_reset, u_cache.pending.size(), u_cache.active, u_cache.beat, rst_core_out_n);
  endfunction

  // Wait for results, failing when the traffic stops moving
  task automatic wait_results(input int count);
    longint last_move;
    longint signature;
    longint previous;
    last_move = cycle;
    previous = -1;
    while (u_check.received < count) begin
      @(posedge clk_core_out);
      signature = longint'(u_check.received) + u_records.sent + u_source.sent + u_cache.beats + u_cache.requests;
      if (signature != previous) begin
        previous = signature;
        last_move = cycle;
      end else if (cycle - last_move > stall_cycles) begin
        fail($sformatf("no progress for %0d cycles: %s", stall_cycles, traffic_state()));
        return;
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk_core_out);
  endtask

  // Checks once the case has ended
  task automatic end_checks();
    logic [31:0] requests [$];
    logic [31:0] responses [$];
    int miss_total;
    int lane_miss [LANES];
    longint start;
    start = cycle;
    if (truncated) begin
      wait_cycles(500);
      note($sformatf("end of case: %s", traffic_state()));
      if (u_check.received != u_check.total)
        fail($sformatf("received %0d results, expected %0d", u_check.received, u_check.total));
      if (u_check.mismatches != 0)
        fail($sformatf("%0d results mismatched", u_check.mismatches));

      // Read the result count and the lane misses
      requests.push_back(frame_of(OP_READ, 0, 0, CU_COUNT, 0));
      for (int node = 1; node <= LANES; node++)
        requests.push_back(frame_of(OP_READ, node, 0, LANE_MISSES, 0));
      ring_batch(requests, responses);
      foreach (responses[i])
        if (responses[i][26:24] != 0)
          fail($sformatf("end-of-case read answered [%s]", frame_text(responses[i])));
      if (responses[0][15:0] != u_check.received % 65536)
        fail($sformatf("read of node 0 address %02h: %04h, expected %04h", CU_COUNT, responses[0][15:0], u_check.received % 65536));
      for (int lane = 0; lane < LANES; lane++)
        lane_miss[lane] = responses[1 + lane][15:0];
      check_lane_misses(lane_miss, u_check.received, 1'b1);
      return;
    end

    // Read every node while the last 500 cycles are watched for stray traffic. The counters that a late
    // fill could move are read last, after the 500 cycles.
    for (int node = 1; node <= 6; node++)
      requests.push_back(frame_of(OP_READ, node, 0, LANE_STATUS, 0));
    for (int node = 1; node <= 6; node++)
      requests.push_back(frame_of(OP_READ, node, 0, LANE_CANDIDATES, 0));
    requests.push_back(frame_of(OP_READ, 0, 0, CU_COUNT, 0));
    requests.push_back(frame_of(OP_READ, 0, 0, FILL_COUNT, 0));
    requests.push_back(frame_of(OP_READ, 0, 0, ENGINE_STATUS, 0));
    for (int node = 1; node <= 6; node++)
      requests.push_back(frame_of(OP_READ, node, 0, LANE_MISSES, 0));
    for (int node = 1; node <= 6; node++)
      requests.push_back(frame_of(OP_READ, node, 0, LANE_FILLS, 0));
    ring_batch(requests, responses);
    if (cycle - start < 500)
      wait_cycles(int'(500 - (cycle - start)));
    note($sformatf("end of case: %s", traffic_state()));
    if (u_check.received != u_check.total)
      fail($sformatf("received %0d results, expected %0d", u_check.received, u_check.total));
    if (u_check.mismatches != 0)
      fail($sformatf("%0d results mismatched", u_check.mismatches));
    if (u_records.sent != u_records.total || u_source.sent != u_source.total)
      fail($sformatf("the engine did not take the whole west stream: %s", traffic_state()));
    foreach (u_cache.pending[i])
      if (!u_cache.pending[i].stale)
        fail("tile requests still unanswered at the end of the case");
    foreach (responses[i])
      if (responses[i][26:24] != 0)
        fail($sformatf("end-of-case read answered [%s]", frame_text(responses[i])));
    if (responses[12][15:0] != u_check.received % 65536)
      fail($sformatf("read of node 0 address %02h: %04h, expected %04h", CU_COUNT, responses[12][15:0], u_check.received % 65536));
    if (responses[13][15:0] != u_cache.beats_since_reset % 65536)
      fail($sformatf("FILL_COUNT %0d, the north port carried %0d fill beats", responses[13][15:0], u_cache.beats_since_reset));
    if (responses[14][15:0] != 0)
      fail($sformatf("ENGINE_STATUS %04h at the end of the case", responses[14][15:0]));
    miss_total = 0;
    for (int lane = 0; lane < 6; lane++) begin
      int status;
      int candidates;
      int misses;
      int fills;
      status = responses[lane][15:0];
      candidates = responses[6 + lane][15:0];
      misses = responses[15 + lane][15:0];
      fills = responses[21 + lane][15:0];
      if (status != 0)
        fail($sformatf("lane %0d LANE_STATUS %04h at the end of the case", lane, status));
      if (candidates != u_check.received % 65536)
        fail($sformatf("lane %0d scored %0d candidates for %0d CUs", lane, candidates, u_check.received));
      if (fills != (32 * misses) % 65536)
        fail($sformatf("lane %0d stored %0d fill beats for %0d misses", lane, fills, misses));
      lane_miss[lane] = misses;
      miss_total += misses;
    end
    check_lane_misses(lane_miss, u_check.received, 1'b0);
    if (miss_total < u_cache.requests_since_reset)
      fail($sformatf("%0d tile requests on the north port from %0d lane misses", u_cache.requests_since_reset, miss_total));
    note($sformatf("lanes sent %0d misses, north port carried %0d requests and %0d fill beats since the last core reset",
                   miss_total, u_cache.requests_since_reset, u_cache.beats_since_reset));
    note($sformatf("%0d stale fill beats were answered after core resets", u_cache.stale_beats));
  endtask

  // Cycles and fill beats of every CTU
  task automatic report_ctus(input bit figures);
    int     first;
    int     full_worst;
    longint start;
    longint start_fills;
    full_worst = 0;
    first = 0;
    start = traffic_start;
    start_fills = 0;
    for (int i = 0; i < u_check.received; i++) begin
      if (i == u_check.received - 1 || u_check.expected[i + 1][15:0] != u_check.expected[first][15:0]) begin
        longint cycles;
        longint beats;
        int     cus;
        cus = i - first + 1;
        cycles = u_check.stamp[i] - start;
        beats = u_check.fill_mark[i] - start_fills;
        note($sformatf("CTU (%0d,%0d): %0d CUs in %0d cycles, %0d fill beats",
                       u_check.expected[first][7:0], u_check.expected[first][15:8], cus, cycles, beats));
        if (figures)
          $display("FIGURE fill_beats %0d", beats);
        if (cus == 80 && cycles > full_worst)
          full_worst = int'(cycles);
        if (!figures)
          $display("FIGURE bottom_ctu_cycles %0d", cycles);
        start = u_check.stamp[i];
        start_fills = u_check.fill_mark[i];
        first = i + 1;
      end
    end
    note($sformatf("model estimate for the whole case: %0d fill beats", meta[6]));
    if (figures && full_worst > 0)
      $display("FIGURE ctu_cycles %0d", full_worst);
  endtask

  // Core reset alone, with the release counted in core cycles
  task automatic core_reset_pulse(input real length_ns, input bit measure);
    int edges;
    bit locked_before;
    core_reset_allowed = 1'b1;
    locked_before = rst_core_out_n;
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    edges = 0;
    while (!rst_core_out_n) begin
      @(posedge clk_core_out or posedge rst_core_out_n);
      if (clk_core_out)
        edges++;
      if (edges > 100000)
        break;
    end
    if (measure && locked_before) begin
      note($sformatf("core reset released %0d core cycles after rst_core_n rose", edges));
      if (edges < 128 || edges > 136)
        fail($sformatf("core reset released %0d core cycles after rst_core_n rose, expected 128", edges));
    end
  endtask

  task automatic ring_reset_pulse(input real length_ns);
    rst_ring_n = 1'b0;
    #(length_ns);
    rst_ring_n = 1'b1;
  endtask

  // Restart the case after a core reset: the neighbours were reset with the engine.
  // A repeated restart can leave out the register read-back, which its first one made.
  task automatic restart_case(input bit read_back = 1'b1);
    stop_traffic();
    wait (rst_core_out_n);
    wait_core_release(200000.0);
    configure(read_back);
    core_reset_allowed = 1'b0;
    start_traffic();
  endtask

  // Plain runs of one case

  task automatic test_plain(input string mode);
    set_traffic(mode);
    power_up(50.0, 1'b1);
    configure();
    start_traffic();
    wait_results(u_check.total);
    if (test_name == "workload")
      report_ctus(1'b1);
    else if (test_name == "bottom")
      report_ctus(1'b0);
    end_checks();
  endtask

  // Storm: repeat the case with the first fill beat at a swept latency
  task automatic test_storm();
    int latencies [$] = '{0, 1, 2};
    int pass_count;
    set_traffic("quiet");
    if (!$value$plusargs("storm_passes=%d", pass_count))
      pass_count = latencies.size();
    power_up(50.0, 1'b1);
    configure();
    for (int pass = 0; pass < pass_count; pass++) begin
      int requests;
      int repeats;
      u_cache.in_order = 1'b1;
      u_cache.latency_min = latencies[pass];
      u_cache.latency_max = latencies[pass];
      if (pass > 0) begin
        stop_traffic();
        core_reset_pulse(10.0, 1'b0);
        restart_case(1'b0);
      end else begin
        start_traffic();
      end
      requests = u_cache.requests;
      repeats = u_cache.repeats;
      wait_results(u_check.total);
      note($sformatf("storm pass %0d, fill latency %0d: %0d requests, %0d of them repeated a tile",
                     pass, latencies[pass], u_cache.requests_since_reset, u_cache.repeats - repeats));
    end
    end_checks();
  endtask

  // Pending history write. With three results queued behind the east port register, the sink takes
  // the held result in the cycle before each winner, so the queue hands one over in the winner cycle
  // and the next CU can start only in the cycle after the winner. Each CU's last source beat is held
  // until every lane waits for it, which puts the winner a fixed number of cycles after that beat. The
  // first CU, whose result finds the queue empty, gives that number. The cycles are noted in clocked
  // blocks, as the sink sees them.
  localparam int LAST_BEAT_HOLD = 48;
  localparam int PACED_FROM = 4;

  int     watched_beat = -1;
  longint watched_taken = -1;

  always @(posedge clk_core_out)
    if (mc_src_valid && mc_src_ready && u_source.sent == watched_beat)
      watched_taken <= cycle;

  task automatic wait_source(input int count);
    longint waited;
    waited = 0;
    while (u_source.sent < count && error_count == 0) begin
      @(posedge clk_core_out);
      waited++;
      if (waited > stall_cycles)
        fail($sformatf("source beat %0d not reached after %0d cycles: %s", count, stall_cycles, traffic_state()));
    end
  endtask

  task automatic test_history();
    longint winner_delay;
    int last_beat;
    int paced;
    set_traffic("quiet");
    u_check.paced = 1'b1;
    u_check.draining = 1'b0;
    power_up(50.0, 1'b1);
    configure();
    last_beat = size_of(u_check.expected[0]) * size_of(u_check.expected[0]) / 2 - 1;
    u_source.hold_at = last_beat;
    start_traffic();
    winner_delay = -1;
    paced = 0;
    for (int i = 0; i < results_per_pass && error_count == 0; i++) begin
      int next_beat;

      // Release the last beat once the lanes have had time to use up the others
      wait_source(last_beat);
      wait_cycles(LAST_BEAT_HOLD);
      next_beat = -1;
      if (i + 1 < results_per_pass)
        next_beat = last_beat + size_of(u_check.expected[i + 1]) * size_of(u_check.expected[i + 1]) / 2;
      watched_beat = last_beat;
      watched_taken = -1;
      u_source.hold_at = next_beat;
      wait_source(last_beat + 1);
      wait_cycles(1);

      // Measure the winner delay on the empty queue, where the result reaches the port two cycles after
      // the winner, then take the held result in the cycle before each later winner
      if (i == 0) begin
        while (u_check.first_valid < 0 && cycle - watched_taken < stall_cycles)
          wait_cycles(1);
        winner_delay = u_check.first_valid - 2 - watched_taken;
        note($sformatf("history: winner %0d cycles after the last source beat", winner_delay));
        if (winner_delay < 2 || u_check.first_valid < 0)
          fail($sformatf("history: no usable winner delay (%0d cycles)", winner_delay));
      end else if (i >= PACED_FROM) begin
        u_check.pulse_cycle = watched_taken + winner_delay - 1;
        if (u_check.pulse_cycle <= cycle + 1)
          fail($sformatf("history: result %0d is due in cycle %0d, too late to take", i, u_check.pulse_cycle));
        paced++;
      end
      last_beat = next_beat;
    end
    note($sformatf("history: the sink took %0d results, each in the cycle before a predicted winner", paced));
    if (paced == 0)
      fail("history: the case is too short to queue three results");
    u_check.draining = 1'b1;
    wait_results(u_check.total);
    end_checks();
  endtask

  // Result spacing with the tiles already held
  task automatic test_cycles();
    set_traffic("quiet");
    passes = 2;
    power_up(50.0, 1'b1);
    configure();
    start_traffic();
    wait_results(u_check.total);
    check_turnaround();
    end_checks();
  endtask

  // Spacing of the second pass's results, which find their tiles held
  task automatic check_turnaround();
    int worst [2];
    int best [2];
    int counted [2];
    worst = '{0, 0};
    best = '{1 << 30, 1 << 30};
    counted = '{0, 0};
    for (int i = results_per_pass + 1; i < 2 * results_per_pass; i++) begin
      longint spacing;
      int     wide;
      int     turnaround;
      bit     quiet;
      wide = u_check.expected[i % results_per_pass][23];
      spacing = u_check.stamp[i] - u_check.stamp[i - 1];
      turnaround = int'(spacing) - (wide ? 1024 : 256);
      quiet = u_check.quiet[i] <= u_check.stamp[i - 1] - 16;
      note($sformatf("second pass result %0d: %0dx%0d CU, %0d cycles after the previous result, turnaround %0d%s",
                     i - results_per_pass, wide ? 32 : 16, wide ? 32 : 16, spacing, turnaround,
                     quiet ? "" : " (tile traffic in the window)"));
      if (quiet) begin
        counted[wide]++;
        if (turnaround > worst[wide])
          worst[wide] = turnaround;
        if (turnaround < best[wide])
          best[wide] = turnaround;
      end
    end
    for (int wide = 0; wide < 2; wide++) begin
      if (counted[wide] == 0) begin
        note($sformatf("no %0dx%0d CU of the second pass ran free of tile traffic", wide ? 32 : 16, wide ? 32 : 16));
      end else begin
        note($sformatf("turnaround of %0dx%0d CUs free of tile traffic: %0d to %0d cycles over %0d CUs",
                       wide ? 32 : 16, wide ? 32 : 16, best[wide], worst[wide], counted[wide]));
        if (worst[wide] > 64)
          fail($sformatf("turnaround of %0d cycles for a %0dx%0d CU, limit 64", worst[wide], wide ? 32 : 16, wide ? 32 : 16));
      end
    end
    if (counted[0] + counted[1] == 0)
      fail("no CU of the second pass ran free of tile traffic, so the spacing was not measured");
  endtask

  // Every register of every node, and the status codes
  task automatic test_ring();
    int value;
    int status;
    bit lost;
    int generations [$];
    logic [31:0] requests [$];
    set_traffic("quiet");
    core_reset_allowed = 1'b1;
    u_cache.epoch_restart = 1'b1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #50;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    // Check the reset values while the PLL is held in reset
    note("ring: reset values with the PLL held in reset");
    expect_frame(OP_READ, 0, PLL_CTRL, 0, 0, 1, 16'hffff);
    expect_frame(OP_READ, 0, PLL_DIV, 0, 0, 16'h1502, 16'hffff);
    expect_frame(OP_READ, 0, RING_STATUS, 0, 0, 16'h0002, 16'hffff);
    run_expected();

    // Check that the core domain answers 'core in reset'
    note("ring: core registers while the core has no clock");
    expect_frame(OP_READ, 0, PIC_WIDTH, 0, 1, 0, 0);
    expect_frame(OP_WRITE, 0, LAMBDA_MERGE, 16'h0abc, 1, 0, 0);
    expect_frame(OP_READ, 0, CU_COUNT, 0, 1, 0, 0);
    for (int node = 1; node <= 6; node++)
      expect_frame(OP_READ, node, LANE_CANDIDATES, 0, 1, 0, 0);
    run_expected();

    // Change the dividers while the PLL is held in reset. The register checks below run with a
    // 7.5 ns core clock to save simulation time, and the dividers are restored before the case.
    note("ring: divider writes with the PLL in reset");
    expect_frame(OP_WRITE, 0, PLL_DIV, 16'h0a03, 0, 0, 0);
    expect_frame(OP_READ, 0, PLL_DIV, 0, 0, 16'h0a03, 16'hffff);
    expect_frame(OP_WRITE, 0, PLL_DIV, SLOW_DIV, 0, 0, 0);
    expect_frame(OP_READ, 0, PLL_DIV, 0, 0, SLOW_DIV, 16'hffff);

    // Start the PLL
    expect_frame(OP_WRITE, 0, PLL_CTRL, 0, 0, 0, 0);
    run_expected();
    wait_core_ready(200000.0);
    core_reset_allowed = 1'b0;

    // Check that divider writes are ignored while the PLL runs
    note("ring: divider write while pll_reset is 0");
    expect_frame(OP_READ, 0, PLL_CTRL, 0, 0, 0, 16'hffff);
    expect_frame(OP_READ, 0, RING_STATUS, 0, 0, 16'h0001, 16'hffff);
    expect_frame(OP_WRITE, 0, PLL_DIV, 16'h0a03, 0, 0, 0);
    expect_frame(OP_READ, 0, PLL_DIV, 0, 0, SLOW_DIV, 16'hffff);
    run_expected();
    if (!rst_core_out_n)
      fail("core domain reset by an ignored divider write");

    // Check read-only and missing registers of node 0
    note("ring: read-only and missing registers of node 0");
    expect_frame(OP_WRITE, 0, RING_STATUS, 16'h0007, 2, 0, 0);
    expect_frame(OP_READ, 0, RING_STATUS, 0, 0, 16'h0001, 16'hffff);
    for (int address = CU_COUNT; address <= ENGINE_STATUS; address++) begin
      expect_frame(OP_READ, 0, address, 0, 0, 0, 16'hffff);
      expect_frame(OP_WRITE, 0, address, 16'h1234, 2, 0, 0);
      expect_frame(OP_READ, 0, address, 0, 0, 0, 16'hffff);
    end
    for (int k = 0; k < 6; k++) begin
      int address;
      address = k == 0 ? 8'h03 : k == 1 ? 8'h0f : k == 2 ? 8'h1b : k == 3 ? 8'h20 : k == 4 ? 8'h80 : 8'hff;
      expect_frame(OP_READ, 0, address, 0, 2, 0, 0);
      expect_frame(OP_WRITE, 0, address, 16'h5a5a, 2, 0, 0);
    end
    run_expected();

    // Read, write and read back every writable core register; the last write sets reserved bits
    note("ring: writable core registers of node 0");
    for (int address = 8'h10; address <= 8'h17; address++) begin
      int mask;
      mask = register_mask(address);
      expect_frame(OP_READ, 0, address, 0, 0, register_reset(address), 16'hffff);
      expect_frame(OP_WRITE, 0, address, 16'ha5c3 & mask, 0, 0, 0);
      expect_frame(OP_READ, 0, address, 0, 0, 16'ha5c3 & mask, 16'hffff);
      expect_frame(OP_WRITE, 0, address, 16'h5a3c & mask, 0, 0, 0);
      expect_frame(OP_READ, 0, address, 0, 0, 16'h5a3c & mask, 16'hffff);
      expect_frame(OP_WRITE, 0, address, 16'hffff, 0, 0, 0);
      expect_frame(OP_READ, 0, address, 0, 0, mask, 16'hffff);
    end
    run_expected();

    // Lane registers
    // Take the lanes in turn, so that one lane's core access overlaps the next lane's
    note("ring: lane registers");
    for (int address = 0; address < 4; address++) begin
      for (int node = 1; node <= 6; node++)
        expect_frame(OP_READ, node, address, 0, 0, 0, 16'hffff);
      for (int node = 1; node <= 6; node++)
        expect_frame(OP_WRITE, node, address, 16'h00ff, 2, 0, 0);
    end
    for (int node = 1; node <= 6; node++) begin
      expect_frame(OP_READ, node, 8'h04, 0, 2, 0, 0);
      expect_frame(OP_READ, node, 8'h10, 0, 2, 0, 0);
      expect_frame(OP_WRITE, node, 8'hff, 16'h1111, 2, 0, 0);
    end
    run_expected();

    // Frames that no node answers
    note("ring: frames passing through");
    ring_pass_through(frame_of(OP_WRITE, 7, 5, 8'h10, 16'hbeef));
    ring_pass_through(frame_of(OP_READ, 7, 0, 8'h02, 16'h1234));
    ring_pass_through(frame_of(OP_RESPONSE, 0, 2, 8'h10, 16'h4321));
    ring_pass_through(frame_of(0, 3, 1, 8'h01, 16'h0f0f));

    // Many frames in flight, with the next node slow to take bytes
    note("ring: frames back to back with random ring_out_ready");
    u_ring.ready_percent = 40;
    for (int i = 0; i < 16; i++) begin
      logic [31:0] frame;
      case (i % 4)
        0: frame = frame_of(OP_WRITE, 0, 0, 8'h12, 16'h0100 + i);
        1: frame = frame_of(OP_READ, 0, 0, 8'h12, 0);
        2: frame = frame_of(OP_READ, 1 + i % 6, 0, LANE_STATUS, 0);
        default: frame = frame_of(OP_READ, 7, 0, 8'h33, i);
      endcase
      requests.push_back(frame);
      generations.push_back(u_ring.post(frame));
    end
    foreach (requests[i]) begin
      logic [31:0] response;
      u_ring.collect(generations[i], response, lost);
      if (lost) begin
        fail("back-to-back frame lost");
      end else if (requests[i][29:27] == 7) begin
        if (response != requests[i])
          fail($sformatf("frame [%s] came back as [%s]", frame_text(requests[i]), frame_text(response)));
      end else begin
        check_response(requests[i], response);
        if (response[26:24] != 0)
          fail($sformatf("back-to-back frame answered with status %0d", response[26:24]));
        if (i % 4 == 1 && response[15:0] != 16'h0100 + i - 1)
          fail($sformatf("back-to-back read gave %04h, expected %04h", response[15:0], 16'h0100 + i - 1));
      end
    end

    // Fill every node's output buffer with passing frames, so that node 0 answers a ring register into a full buffer
    note("ring: ring register reads behind passing frames, ring_out_ready at 20%");
    u_ring.ready_percent = 20;
    requests.delete();
    generations.delete();
    for (int i = 0; i < 8; i++) begin
      logic [31:0] frame;
      frame = (i < 6) ? frame_of(OP_READ, 7, 0, 8'h44, i) : frame_of(OP_READ, 0, 0, i == 6 ? PLL_DIV : RING_STATUS, 0);
      requests.push_back(frame);
      generations.push_back(u_ring.post(frame));
    end
    foreach (requests[i]) begin
      logic [31:0] response;
      u_ring.collect(generations[i], response, lost);
      if (lost)
        fail("frame behind passing frames lost");
      else if (i < 6 && response != requests[i])
        fail($sformatf("frame [%s] came back as [%s]", frame_text(requests[i]), frame_text(response)));
      else if (i == 6 && response != frame_of(OP_RESPONSE, 0, 0, PLL_DIV, SLOW_DIV))
        fail($sformatf("PLL_DIV read behind passing frames answered [%s]", frame_text(response)));
      else if (i == 7 && response != frame_of(OP_RESPONSE, 0, 0, RING_STATUS, 16'h0001))
        fail($sformatf("RING_STATUS read behind passing frames answered [%s]", frame_text(response)));
    end
    u_ring.ready_percent = 100;

    // Hold the core in reset and check status 1 and the ring registers
    note("ring: accesses during a core reset");
    core_reset_allowed = 1'b1;
    rst_core_n = 1'b0;
    #100;
    expect_frame(OP_READ, 0, RING_STATUS, 0, 0, 16'h0003, 16'hffff);
    expect_frame(OP_READ, 0, PLL_CTRL, 0, 0, 0, 16'hffff);
    expect_frame(OP_READ, 0, PIC_WIDTH, 0, 1, 0, 0);
    expect_frame(OP_WRITE, 0, LAMBDA_MERGE, 16'h0777, 1, 0, 0);
    for (int node = 1; node <= 6; node++)
      expect_frame(OP_READ, node, LANE_STATUS, 0, 1, 0, 0);
    run_expected();
    rst_core_n = 1'b1;
    wait_core_ready(20000.0);
    core_reset_allowed = 1'b0;
    expect_frame(OP_READ, 0, LAMBDA_MERGE, 0, 0, register_reset(LAMBDA_MERGE), 16'hffff);
    expect_frame(OP_READ, 0, PIC_WIDTH, 0, 0, register_reset(PIC_WIDTH), 16'hffff);
    run_expected();

    // Hold the PLL in reset through PLL_CTRL and start it again
    note("ring: PLL reset through PLL_CTRL");
    core_reset_allowed = 1'b1;
    ring_write(0, PLL_CTRL, 1, 0);
    #300;
    if (rst_core_out_n)
      fail("core domain not in reset with pll_reset set");
    ring_expect(OP_READ, 0, PIC_WIDTH, 0, 1, 0, 0);
    ring_read(0, RING_STATUS, value);
    if (value[1:0] != 2'b10)
      fail($sformatf("RING_STATUS %04h with pll_reset set", value));

    // Restore the working dividers and restart the PLL
    expect_frame(OP_WRITE, 0, PLL_DIV, 16'h1502, 0, 0, 0);
    expect_frame(OP_READ, 0, PLL_DIV, 0, 0, 16'h1502, 16'hffff);
    expect_frame(OP_WRITE, 0, PLL_CTRL, 0, 0, 0, 0);
    run_expected();
    wait_core_ready(200000.0);
    core_reset_allowed = 1'b0;

    // Time one core register read, which sets the span of the reset sweeps
    begin
      real start;
      start = $realtime;
      ring_check(0, PIC_WIDTH, register_reset(PIC_WIDTH));
      note($sformatf("ring: a core register read took %0.1f ns from the first byte offered to the response", $realtime - start));
    end

    // Run the case with stalls on every port and read the counters while it runs
    note("ring: counters during traffic");
    set_traffic("stalls");
    configure();
    start_traffic();
    begin
      int busy_seen;
      int lane_seen;
      busy_seen = 0;
      lane_seen = 0;
      while (u_check.received < u_check.total - 1) begin
        ring_read(0, ENGINE_STATUS, value);
        if (value[1])
          busy_seen++;
        if (value[0])
          fail("order_error set during a well-formed case");
        ring_read(1 + busy_seen % 6, LANE_STATUS, value);
        if (value[0])
          lane_seen++;
        #500;
      end
      if (busy_seen == 0)
        fail("ENGINE_STATUS never showed a CU in progress during the case");
      if (lane_seen == 0)
        fail("LANE_STATUS never showed a candidate in hand during the case");
    end
    wait_results(u_check.total);
    end_checks();
    order_check();
  endtask

  // A record of the wrong kind sets order_error and is used as if it matched
  task automatic order_check();
    logic [95:0] kept;
    int value;
    int beats;
    note("ring: the collocated record of CU 1 sent with the left kind");
    stop_traffic();
    core_reset_pulse(10.0, 1'b0);
    wait (rst_core_out_n);
    wait_core_release(200000.0);
    configure();
    core_reset_allowed = 1'b0;

    // Send the first two CUs, with the collocated record of CU 1 in the left kind
    kept = u_records.memory[20];
    u_records.memory[20][95:93] = 3'd1;
    beats = 0;
    for (int i = 0; i < 2; i++)
      beats += size_of(u_check.expected[i]) * size_of(u_check.expected[i]) / 2;
    u_records.total = 21;
    u_source.total = beats;
    u_check.total = 2;
    u_records.enable = 1'b1;
    u_source.enable = 1'b1;
    wait_results(2);
    wait_cycles(100);

    // Check the sticky bit, and that both results matched
    ring_read(0, ENGINE_STATUS, value);
    if (!value[0])
      fail($sformatf("ENGINE_STATUS %04h after a record of the wrong kind, expected order_error set", value));
    if (u_check.mismatches != 0)
      fail("the record of the wrong kind was not used as if its kind matched");

    // Check that a core reset clears the sticky bit
    u_records.memory[20] = kept;
    stop_traffic();
    core_reset_pulse(10.0, 1'b0);
    wait (rst_core_out_n);
    wait_core_ready(200000.0);
    core_reset_allowed = 1'b0;
    ring_check(0, ENGINE_STATUS, 0);
  endtask

  // Write the dividers while PLL_CTRL holds the PLL in reset, then clear PLL_CTRL
  task automatic pll_start(input int dividers);
    expect_frame(OP_READ, 0, PLL_CTRL, 0, 0, 1, 16'hffff);
    expect_frame(OP_WRITE, 0, PLL_DIV, dividers, 0, 0, 0);
    expect_frame(OP_READ, 0, PLL_DIV, 0, 0, dividers, 16'hffff);
    expect_frame(OP_WRITE, 0, PLL_CTRL, 0, 0, 0, 0);
    expect_frame(OP_READ, 0, PLL_CTRL, 0, 0, 0, 16'hffff);
    run_expected();
    if (test_mode)
      check_pll_held("in test mode with PLL_CTRL 0");
    else if (pll_stimulus_pkg::pin_reset !== 1'b0 || pll_stimulus_pkg::pin_div_ref !== 4'(dividers)
             || pll_stimulus_pkg::pin_div_fb !== 7'(dividers >> 8))
      fail($sformatf("PLL pins %s after PLL_DIV %04h and PLL_CTRL 0", pll_pins(), dividers));
  endtask

  // Release both resets, start the PLL and stop just after a ring clock edge
  task automatic restart_pll(int dividers);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    pll_start(dividers);
    @(posedge clk_ring);
    #2;
  endtask

  // PLL pins once both resets are low, with the ring clock running, stopped, and at the end of test mode.
  // Dividers 1 and 127 would make a 12.7 GHz core clock, so they are written in test mode alone, where the
  // PLL stays in reset; the functional steps use the ring test's slow ratio.
  task automatic test_pll_pins();
    core_reset_allowed = 1'b1;
    u_cache.epoch_restart = 1'b1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #50;

    // Take both resets between ring clock edges
    note("pll: both resets between ring clock edges, PLL running at dividers 3 and 4");
    restart_pll(SLOW_DIV);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #50;
    check_pll_held("50 ns after both resets fell");

    // Take both resets with the PLL running at 1.0 GHz (dividers 1 and 10) and the ring clock running
    note("pll: both resets with clk_ring running, PLL running at dividers 1 and 10");
    restart_pll(RUN_DIV);
    #3;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #0.5;
    if (pll_stimulus_pkg::pin_reset !== 1'b1)
      fail($sformatf("PLL pins %s 0.5 ns after both resets fell, expected reset 1", pll_pins()));
    #50;
    check_pll_held("50 ns after both resets fell from dividers 1 and 10");

    // Take them with the ring clock stopped, as at power-on
    note("pll: both resets with clk_ring stopped");
    restart_pll(SLOW_DIV);
    ring_running = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #200;
    if (pll_stimulus_pkg::pin_reset !== 1'b1)
      fail($sformatf("PLL pins %s 200 ns after both resets fell, with clk_ring stopped, expected reset 1", pll_pins()));
    ring_running = 1'b1;
    #50;
    check_pll_held("50 ns after clk_ring started again under both resets");

    // Leave test mode 0.5 ns after both resets fall, before the next ring clock edge
    note("pll: test_mode falls 0.5 ns after both resets, with PLL_CTRL 0 and dividers 1 and 127");
    test_mode = 1'b1;
    #50;
    restart_pll(SCAN_DIV);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #0.5;
    test_mode = 1'b0;
    #50;
    check_pll_held("50 ns after test_mode fell");
  endtask

  // Test mode under both resets, then a normal run
  task automatic test_testmode();
    int value;
    int edges;
    set_traffic("quiet");
    test_pll_pins();
    core_reset_allowed = 1'b1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #50;
    test_mode = 1'b1;
    test_scan_enable = 1'b1;
    scan_running = 1'b1;

    // Shift random data with both resets held
    note("testmode: shifting under both resets");
    edges = 0;
    for (int i = 0; i < 400; i++) begin
      @(negedge clk_scan);
      scan_in = 28'(random_below(65536));
      scan_ring_in = random_below(2);
      #1;
      if (clk_core_out !== clk_scan)
        fail("clk_core_out does not follow clk_scan in test mode");
      if (rst_core_out_n)
        fail("rst_core_out_n high while both resets are held");
      check_core_quiet("during scan shift");
      if (ring_in_ready || ring_out_valid)
        fail("ring port active during scan shift under reset");
    end
    begin
      real first;
      real last;
      @(posedge clk_core_out);
      first = $realtime;
      repeat (10)
        @(posedge clk_core_out);
      last = $realtime;
      if ((last - first) / 10.0 < scan_period * 0.99 || (last - first) / 10.0 > scan_period * 1.01)
        fail($sformatf("clk_core_out period %0.3f ns in test mode, expected %0.3f", (last - first) / 10.0, scan_period));
    end

    // Leave shift, clear the ring by its reset, then read the status in test mode
    test_scan_enable = 1'b0;
    #100;
    rst_ring_n = 1'b1;
    note("testmode: ring status with test_mode set");
    ring_read(0, RING_STATUS, value);
    if (value[2:0] != 3'b110)
      fail($sformatf("RING_STATUS %04h in test mode, expected test_mode set, core in reset, PLL unlocked", value));
    ring_write(0, PLL_CTRL, 0, 0);
    #2000;
    ring_read(0, RING_STATUS, value);
    if (value[0] || !value[1])
      fail($sformatf("RING_STATUS %04h: the PLL must stay in reset while test_mode is set", value));
    if (rst_core_out_n)
      fail("core domain left reset while test_mode is set");

    // Leave test mode under both resets and run the case
    rst_ring_n = 1'b0;
    #50;
    test_mode = 1'b0;
    scan_running = 1'b0;
    scan_in = '0;
    scan_ring_in = 1'b0;
    #50;
    note("testmode: functional run after test mode");
    power_up(50.0, 1'b0);
    configure();
    start_traffic();
    wait_results(u_check.total);
    end_checks();
  endtask

  // Access offered in the first cycle after a core reset ends
  task automatic first_cycle_after_core_reset();
    int stale;
    int status;
    int value;
    bit lost;
    int posted;
    logic [31:0] response;
    u_records.offer_at_release = 1'b1;
    u_source.offer_at_release = 1'b1;
    u_check.offer_at_release = 1'b1;
    u_records.enable = 1'b1;
    u_source.enable = 1'b1;

    // Offer one record and one source beat only, so that no CU starts with the reset register values
    u_records.total = 1;
    u_source.total = 1;
    stale = u_cache.stale_beats;
    core_reset_pulse(10.0, 1'b1);

    // Ask for a core register while the ring side may still see the reset
    posted = u_ring.post(frame_of(OP_READ, 0, 0, PIC_WIDTH, 0));
    wait_cycles(200);
    u_records.offer_at_release = 1'b0;
    u_source.offer_at_release = 1'b0;
    u_check.offer_at_release = 1'b0;
    if (u_records.sent != 1 || u_source.sent != 1)
      fail($sformatf("record or source beat offered in the first cycle after the core reset not taken: %s", traffic_state()));
    if (u_cache.stale_beats == stale)
      note("no stale fill beat was pending at the core reset");
    u_ring.collect(posted, response, lost);
    if (lost) begin
      fail("ring read after the core reset lost");
    end else begin
      check_response(frame_of(OP_READ, 0, 0, PIC_WIDTH, 0), response);
      if (response[26:24] == 0 && response[15:0] != register_reset(PIC_WIDTH))
        fail($sformatf("PIC_WIDTH %04h right after a core reset", response[15:0]));
      note($sformatf("ring read at the end of the core reset answered with status %0d", response[26:24]));
    end

    // End the partial run with a second reset at its minimum length
    stop_traffic();
    core_reset_pulse(10.0, 1'b1);
    restart_case();
  endtask

  // Resets in each cycle of a ring access to a core register
  task automatic transfer_sweep(input int kind, input real step, input int count);
    string names [3] = '{"ring", "core", "both"};
    for (int k = 0; k < count; k++) begin
      int written;
      int posted;
      int sent;
      int status;
      int value;
      bit lost;
      logic [31:0] response;
      logic [31:0] requests [$];
      logic [31:0] responses [$];
      bit written_early;
      written = 16'h0200 + 16 * kind + k;
      written_early = 1'b0;
      sent = u_ring.frames_sent;
      posted = u_ring.post(frame_of(OP_WRITE, 0, 0, PIC_WIDTH, written));
      wait (u_ring.frames_sent != sent);
      #(0.3 + step * k);
      if (kind != 0)
        core_reset_allowed = 1'b1;
      if (kind == 0) begin
        ring_reset_pulse(30.0);
      end else if (kind == 1) begin
        rst_core_n = 1'b0;
        #10;
        rst_core_n = 1'b1;
      end else begin
        u_cache.epoch_restart = 1'b1;
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
        #30;
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
      end
      u_ring.collect(posted, response, lost);
      if (!lost) begin
        check_response(frame_of(OP_WRITE, 0, 0, PIC_WIDTH, written), response);
        if (kind == 1 && response[26:24] > 1)
          fail($sformatf("write cut by a core reset answered with status %0d", response[26:24]));
      end else if (kind == 1) begin
        fail("write cut by a core reset lost its response");
      end
      if (kind == 2) begin
        expect_frame(OP_READ, 0, PLL_CTRL, 0, 0, 1, 16'hffff);
        expect_frame(OP_WRITE, 0, PLL_CTRL, 0, 0, 0, 0);
        run_expected();
      end

      // Wait for the core to leave reset, so that RING_STATUS can lead the batch below
      if (kind != 0)
        wait_core_release(200000.0);

      // Read back, rewrite and read again in one batch
      requests.delete();
      if (kind != 0)
        requests.push_back(frame_of(OP_READ, 0, 0, RING_STATUS, 0));
      requests.push_back(frame_of(OP_READ, 0, 0, PIC_WIDTH, 0));
      requests.push_back(frame_of(OP_WRITE, 0, 0, PIC_WIDTH, 16'h0300 + 16 * kind + k));
      requests.push_back(frame_of(OP_READ, 0, 0, PIC_WIDTH, 0));
      ring_batch(requests, responses);
      if (kind != 0) begin
        logic [31:0] ready;
        ready = responses.pop_front();
        if (ready[26:24] != 0 || !ready[0] || ready[1] || ready[2] != test_mode) begin
          // Fall back to polling when the ring side still saw the core in reset
          note($sformatf("resets: RING_STATUS %04h at the first read after the core left reset", ready[15:0]));
          wait_core_ready(200000.0);
          if (responses[0][26:24] == 1) begin
            // A write carried out after a refused read leaves nothing of the reset value to check
            written_early = responses[1][26:24] == 0;
            requests.delete();
            requests.push_back(frame_of(OP_READ, 0, 0, PIC_WIDTH, 0));
            requests.push_back(frame_of(OP_WRITE, 0, 0, PIC_WIDTH, 16'h0300 + 16 * kind + k));
            requests.push_back(frame_of(OP_READ, 0, 0, PIC_WIDTH, 0));
            ring_batch(requests, responses);
          end
        end
        core_reset_allowed = 1'b0;
      end
      if (responses[0][26:24] != 0)
        fail($sformatf("read of node 0 address %02h: status %0d", PIC_WIDTH, responses[0][26:24]));
      value = responses[0][15:0];
      if (written_early) begin
        if (value != 16'h0300 + 16 * kind + k)
          fail($sformatf("PIC_WIDTH %04h after a write of %04h", value, 16'h0300 + 16 * kind + k));
      end else if (kind == 0) begin
        // The core kept running; the cut write may or may not have been carried out
        if (value != width_value && value != written)
          fail($sformatf("PIC_WIDTH %04h after a ring reset cut a write of %04h over %04h", value, written, width_value));
      end else if (value != register_reset(PIC_WIDTH)) begin
        fail($sformatf("PIC_WIDTH %04h after a %s reset cut its write (%s); a write answered 'core in reset' or undone by the reset must not appear",
                       value, names[kind], lost ? "lost" : $sformatf("status %0d", response[26:24])));
      end
      width_value = 16'h0300 + 16 * kind + k;
      if (responses[1][26:24] == 1) begin
        core_write(PIC_WIDTH, width_value);
        ring_check(0, PIC_WIDTH, width_value);
      end else if (responses[1][26:24] != 0) begin
        fail($sformatf("write of core register %02h: status %0d", PIC_WIDTH, responses[1][26:24]));
      end else if (responses[2][26:24] != 0 || responses[2][15:0] != width_value) begin
        fail($sformatf("read of node 0 address %02h: [%s], expected %04h", PIC_WIDTH, frame_text(responses[2]), width_value));
      end
    end
    note($sformatf("resets: %s reset swept over %0d points of a ring-to-core write", names[kind], count));
  endtask

  // Each reset alone and together, in mid-traffic
  task automatic test_resets();
    int value;
    set_traffic("quiet");
    u_ring.ready_percent = 100;

    // Both resets together at their minimum, at a random phase of the ring clock
    #(0.1 + 0.01 * random_below(1000));
    note("resets: power-up at the minimum reset length");
    power_up(30.0, 1'b1);
    configure();
    start_traffic();

    // Core reset alone in mid-CU, with fills outstanding answered afterwards with their old tag
    wait_results(2);
    wait (u_cache.active || u_cache.pending.size() > 0);
    wait_cycles(random_range(0, 40));
    note($sformatf("resets: core reset in mid-CU, %s", traffic_state()));
    u_cache.keep_on_reset = 1'b1;
    first_cycle_after_core_reset();

    // Ring reset alone in mid-frame and mid-CU; the core keeps running
    wait_results(3);
    note("resets: ring reset in mid-frame");
    begin
      int posted;
      int first;
      logic [31:0] response;
      bit lost;
      posted = u_ring.post(frame_of(OP_READ, 0, 0, CU_COUNT, 0));
      wait (u_ring.busy && u_ring.byte_index == 2);
      #3.1;
      rst_ring_n = 1'b0;
      #30;
      first = u_ring.post(frame_of(OP_READ, 0, 0, RING_STATUS, 0));
      rst_ring_n = 1'b1;
      u_ring.collect(posted, response, lost);
      if (!lost)
        fail("frame cut by a ring reset still answered");
      u_ring.collect(first, response, lost);
      if (lost)
        fail("frame offered through the ring reset lost");
      else if (response != frame_of(OP_RESPONSE, 0, 0, RING_STATUS, 16'h0001))
        fail($sformatf("first frame after the ring reset answered [%s]", frame_text(response)));
    end

    // Loss of lock in mid-fill
    wait_results(5);
    wait (u_cache.active && !u_cache.current.stale && u_cache.beat >= 4 && u_cache.beat < 24);
    note($sformatf("resets: loss of lock in mid-fill, beat %0d", u_cache.beat));
    core_reset_allowed = 1'b1;
    stop_traffic();
    pll_stimulus_pkg::drop_lock = 1'b1;
    #100;
    if (rst_core_out_n)
      fail("core domain not in reset 100 ns after the PLL lost lock");
    #400;
    pll_stimulus_pkg::drop_lock = 1'b0;
    restart_case(1'b0);

    // Minimum-length resets from a running state
    wait_results(2);
    wait_cycles(random_range(0, 600));
    note("resets: ring reset alone at its minimum length");
    ring_reset_pulse(30.0);
    begin
      int earlier;
      earlier = u_check.received;
      ring_read(0, CU_COUNT, value);
      if (value < earlier || value > u_check.received)
        fail($sformatf("CU_COUNT %0d after a ring reset, expected %0d to %0d", value, earlier, u_check.received));
    end
    wait_cycles(random_range(0, 600));
    note("resets: core reset alone at its minimum length");
    stop_traffic();
    core_reset_pulse(10.0, 1'b1);
    restart_case(1'b0);
    wait_results(1);
    wait_cycles(random_range(0, 600));
    note("resets: both resets at their minimum length");
    stop_traffic();
    power_up(30.0, 1'b0);
    configure();
    start_traffic();
    wait_results(2);

    // Resets in each cycle of a ring-to-core transfer, with the core otherwise idle
    stop_traffic();
    core_reset_pulse(10.0, 1'b0);
    wait_core_ready(200000.0);
    core_reset_allowed = 1'b0;
    u_cache.keep_on_reset = 1'b0;
    width_value = register_reset(PIC_WIDTH);
    transfer_sweep(0, 6.0, 12);
    transfer_sweep(1, 3.0, 24);
    transfer_sweep(2, 10.0, 6);

    // Whole case twice after all of it, the second time with its tiles held
    note("resets: whole case, twice");
    core_reset_pulse(10.0, 1'b0);
    passes = 2;
    restart_case();
    wait_results(u_check.total);
    if (u_cache.stale_beats == 0)
      fail("no fill beat with an old epoch was sent after a core reset");
    check_turnaround();
    end_checks();

    // A core reset empties every store, the header register among them, so the first CTU after it is the
    // first header offered after it. Reset while the engine holds the second CTU's header behind the first
    // CTU's CUs, in a case whose two CTUs lie at different positions, and run the case again from the start.
    stop_traffic();
    case_name = "history";
    load_case();
    passes = 1;
    core_reset_pulse(10.0, 1'b0);
    restart_case(1'b0);
    header_held_reset();
    restart_case(1'b0);
    wait_results(u_check.total);
    end_checks();
  endtask

  // Core reset once the west port has taken the second CTU's header and the first CTU still has CUs to score
  task automatic header_held_reset();
    int first_results;
    longint taken;
    first_results = 0;
    while (first_results < results_per_pass && u_check.expected[first_results][15:0] == u_check.expected[0][15:0])
      first_results++;
    if (first_results == results_per_pass) begin
      fail($sformatf("case %s has one CTU, and a second header is needed", case_name));
      return;
    end
    taken = cycle;
    while (headers_taken < 2) begin
      @(posedge clk_core_out);
      if (cycle - taken > stall_cycles) begin
        fail($sformatf("second CTU header not taken in %0d cycles: %s", stall_cycles, traffic_state()));
        return;
      end
    end
    wait_cycles(8);
    note($sformatf("resets: core reset with the second CTU's header taken, case %s, %s", case_name, traffic_state()));
    if (u_check.received >= first_results) begin
      fail($sformatf("all %0d results of the first CTU were out before the reset: %s",
                     first_results, traffic_state()));
      return;
    end
    stop_traffic();
    core_reset_pulse(10.0, 1'b1);
  endtask

  // Short cases one after another, each from a power-up
  task automatic test_series();
    foreach (series_cases[i]) begin
      if (i > 0) begin
        stop_traffic();
        case_name = series_cases[i];
        load_case();
      end
      note($sformatf("series: case %s, %0d of %0d", case_name, i + 1, series_cases.size()));
      test_plain("quiet");
    end
  endtask

  function automatic void split_cases(string names);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        series_cases.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // Run

  initial begin
    $timeformat(-9, 3, " ns", 12);
    error_count = 0;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    test_mode = 1'b1;
    test_scan_enable = 1'b0;
    scan_in = '0;
    scan_ring_in = 1'b0;
    pll_stimulus_pkg::drop_lock = 1'b0;
    core_reset_allowed = 1'b1;
    core_reset_rises = 0;
    ring_ready_seen = 1'b0;
    ring_release_edges = 0;
    traffic_start = 0;
    passes = 1;
    truncated = 1'b0;
    width_value = 0;
    stall_cycles = 20000;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    case (test_name)
      "workload": case_name = "workload";
      "bottom": case_name = "bottom";
      "storm": case_name = "storm";
      "zero": case_name = "zero";
      "select": case_name = "select";
      "history": case_name = "history";
      "ring": case_name = "zero";
      default: case_name = "small";
    endcase
    if ($value$plusargs("case=%s", case_name))
      ;
    if (test_name == "series") begin
      split_cases(case_name);
      case_name = series_cases[0];
    end
    watchdog_ns = test_name == "resets" || test_name == "storm" ? 3.0e6 : 1.5e6;
    note($sformatf("test %s, case %s, seed %0d", test_name, case_name, seed));
    load_case();

    // Assert both resets after time zero, so that asynchronous resets see an edge from any start state.
    // Start in test mode, where the core reset follows rst_core_n alone, and leave it under both resets,
    // because otherwise a PLL held or unlocked from time zero keeps the core reset low with no edge.
    #1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    test_mode = 1'b0;

    if (error_count == 0) begin
      case (test_name)
        "workload", "bottom", "zero", "small", "select": test_plain("quiet");
        "stalls": test_plain("stalls");
        "backpressure": test_plain("backpressure");
        "storm": test_storm();
        "cycles": test_cycles();
        "history": test_history();
        "ring": test_ring();
        "testmode": test_testmode();
        "series": test_series();
        "resets": test_resets();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
