// Reference-frame cache model

module reference_cache #(
  parameter int TILE_LIMIT = 4096
) (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         picture,
  input  logic         ref_req_valid,
  output logic         ref_req_ready,
  input  logic [47:0]  ref_req_tile,
  output logic         ref_fill_valid,
  input  logic         ref_fill_ready,
  output logic [135:0] ref_fill_data
);
  import bench_pkg::*;

  // Tile row width of ref_req_tile. Tiles are named in the 25-bit form of the case files, whatever the request
  // layout, and the request tag follows the identifier.
  localparam int ROW_BITS = 12;
  localparam int TAG_AT = 13 + ROW_BITS;

  typedef struct {
    logic [24:0] tile;
    logic [7:0]  tag;
    longint      due;
    bit          stale;
    int          index;
  } fill_t;

  logic [24:0]  tile_id   [0:TILE_LIMIT-1];
  logic [119:0] tile_beat [0:32*TILE_LIMIT-1];
  int           tile_count;
  int           tile_slot [bit [24:0]];
  int           second_slot [bit [24:0]];
  int           requested [bit [24:0]];

  fill_t pending [$];
  fill_t current;
  bit    active;
  int    beat;
  bit    was_reset;
  logic  offer;
  logic [135:0] word;

  // Settings, changed by the test
  int ready_percent;
  int gap_percent;
  int latency_min;
  int latency_max;
  bit in_order;
  bit keep_on_reset;
  bit epoch_restart;
  int expected_epoch;

  // Statistics
  int     requests;
  int     requests_since_reset;
  int     repeats;
  longint beats;
  int     beats_since_reset;
  int     stale_beats;
  longint last_activity;

  initial begin
    tile_count = 0;
    active = 1'b0;
    beat = 0;
    was_reset = 1'b0;
    offer = 1'b0;
    word = '0;
    ref_req_ready = 1'b0;
    ready_percent = 100;
    gap_percent = 0;
    latency_min = 20;
    latency_max = 60;
    in_order = 1'b0;
    keep_on_reset = 1'b0;
    epoch_restart = 1'b1;
    expected_epoch = 0;
    requests = 0;
    requests_since_reset = 0;
    repeats = 0;
    beats = 0;
    beats_since_reset = 0;
    stale_beats = 0;
    last_activity = 0;
  end

  assign ref_fill_valid = offer & rst_n;
  assign ref_fill_data = word;

  function automatic string tile_name(logic [24:0] tile);
    return $sformatf("tile (%0d,%0d) list %0d ref %0d", $signed(tile[9:0]), $signed(tile[21:10]), tile[24], tile[23:22]);
  endfunction

  // Name the requested tile as the case files do
  function automatic logic [24:0] request_tile(logic [47:0] request);
    logic signed [11:0] row;
    row = $signed(request[10 +: ROW_BITS]);
    return {request[12 + ROW_BITS], request[10 + ROW_BITS +: 2], row, request[9:0]};
  endfunction

  // Read the case's tile table; from first_count on the tiles belong to the second picture
  function automatic int load(string id_path, string beat_path, int count, int first_count);
    if (count > TILE_LIMIT) begin
      fail($sformatf("reference cache: %0d tiles do not fit in %0d", count, TILE_LIMIT));
      return 0;
    end
    $readmemh(id_path, tile_id, 0);
    $readmemh(beat_path, tile_beat, 0);
    tile_slot.delete();
    second_slot.delete();
    for (int i = 0; i < count; i++)
      if (first_count > 0 && i >= first_count)
        second_slot[tile_id[i]] = i;
      else
        tile_slot[tile_id[i]] = i;
    tile_count = count;
    return count;
  endfunction

  function automatic logic [135:0] beat_word(fill_t fill, int index);
    return {3'b000, fill.tag, 5'(index), tile_beat[32 * fill.index + index]};
  endfunction

  function automatic bit outstanding_tile(logic [24:0] tile);
    if (active && !current.stale && current.tile == tile)
      return 1'b1;
    foreach (pending[i])
      if (!pending[i].stale && pending[i].tile == tile)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit outstanding_tag(logic [7:0] tag);
    if (active && !current.stale && current.tag == tag)
      return 1'b1;
    foreach (pending[i])
      if (!pending[i].stale && pending[i].tag == tag)
        return 1'b1;
    return 1'b0;
  endfunction

  // Start the next fill whose latency has passed
  function automatic void start_fill(bit any);
    int due [$];
    foreach (pending[i])
      if (any || pending[i].stale || pending[i].due <= cycle)
        due.push_back(i);
    if (due.size() == 0)
      return;
    begin
      int pick;
      pick = in_order ? due[0] : due[random_below(due.size())];
      current = pending[pick];
      pending.delete(pick);
      active = 1'b1;
      beat = 0;
    end
  endfunction

  function automatic void take_request(logic [47:0] request);
    fill_t fill;
    fill.tile = request_tile(request);
    fill.tag = request[TAG_AT +: 8];
    fill.stale = 1'b0;
    fill.due = cycle + random_range(latency_min, latency_max);
    if (request >> (TAG_AT + 8) != 0)
      fail($sformatf("tile request %h has reserved bits set", request));
    if (int'(fill.tag[7:4]) != expected_epoch)
      fail($sformatf("tile request for %s carries epoch %0d, expected %0d", tile_name(fill.tile), fill.tag[7:4], expected_epoch));

    // Serve the picture of the moment of the request
    if (!picture && !tile_slot.exists(fill.tile)) begin
      fail($sformatf("request for %s, which is not in the case's tile table", tile_name(fill.tile)));
      return;
    end
    if (picture && !second_slot.exists(fill.tile)) begin
      fail($sformatf("request for %s, which is not in the case's tile table of the second picture", tile_name(fill.tile)));
      return;
    end
    if (outstanding_tile(fill.tile))
      fail($sformatf("second request for %s while its first is still outstanding", tile_name(fill.tile)));
    if (outstanding_tag(fill.tag))
      fail($sformatf("request tag %h reused while a fill with that tag is outstanding", fill.tag));
    fill.index = picture ? second_slot[fill.tile] : tile_slot[fill.tile];
    if (requested.exists(fill.tile)) begin
      requested[fill.tile]++;
      repeats++;
    end else begin
      requested[fill.tile] = 1;
    end
    pending.push_back(fill);
    requests++;
    requests_since_reset++;
    last_activity = cycle;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // Keep or drop the requests made before the reset
      was_reset = 1'b1;
      if (keep_on_reset) begin
        foreach (pending[i])
          pending[i].stale = 1'b1;
        if (active)
          current.stale = 1'b1;
        else
          start_fill(1'b1);
      end else begin
        pending.delete();
        active = 1'b0;
      end
      requested.delete();
      requests_since_reset = 0;
      beats_since_reset = 0;
      offer <= active;
      if (active)
        word <= beat_word(current, beat);
      ref_req_ready <= chance(ready_percent);
    end else begin
      // Step the epoch at each release of the core reset
      if (was_reset) begin
        if (epoch_restart)
          expected_epoch = 0;
        else
          expected_epoch = (expected_epoch + 1) % 16;
        epoch_restart = 1'b0;
        was_reset = 1'b0;
      end

      // Count the beat taken at this edge
      if (offer && ref_fill_ready) begin
        beats++;
        beats_since_reset++;
        if (current.stale)
          stale_beats++;
        last_activity = cycle;
        beat++;
        if (beat == 32)
          active = 1'b0;
      end

      if (ref_req_valid && ref_req_ready)
        take_request(ref_req_tile);
      ref_req_ready <= chance(ready_percent);

      // Offer the next beat, with a gap now and then
      if (!active)
        start_fill(1'b0);
      if (offer && !ref_fill_ready) begin
        offer <= 1'b1;
      end else if (active && !chance(gap_percent)) begin
        offer <= 1'b1;
        word <= beat_word(current, beat);
      end else begin
        offer <= 1'b0;
      end
    end
  end

endmodule
