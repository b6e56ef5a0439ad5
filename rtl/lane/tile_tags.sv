// Tile cache tags

module tile_tags (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Lookup
  input  logic [24:0] compare_tile,
  output logic [31:0] compare_hit,

  // Set membership
  input  logic        clear_set,
  input  logic        drop,
  input  logic        mark_valid,
  input  logic [4:0]  mark_slot,

  // Allocation
  output logic        victim_found,
  output logic [4:0]  victim_slot,
  input  logic        allocate,
  input  logic [24:0] allocate_tile,

  // Fill completion
  input  logic        complete_valid,
  input  logic [4:0]  complete_slot,

  output logic [31:0] slot_pending
);

  logic [31:0][24:0] tile;
  logic [31:0]       slot_valid;
  logic [31:0]       in_set;
  logic [4:0]        pointer;

  // Compare every valid tag
  always_comb begin
    for (int slot = 0; slot < 32; slot++)
      compare_hit[slot] = slot_valid[slot] & (tile[slot] == compare_tile);
  end

  // Pick the first free slot at or after the pointer, else the first one
  logic [31:0] eligible;
  logic [31:0] at_or_after;
  logic [31:0] upper;
  logic [31:0] search;
  logic [31:0] first;

  assign eligible = ~in_set & ~slot_pending;

  always_comb begin
    for (int slot = 0; slot < 32; slot++)
      at_or_after[slot] = (5'(slot) >= pointer);
  end

  assign upper = eligible & at_or_after;
  assign search = (upper != '0) ? upper : eligible;
  assign first = search & (~search + 32'd1);

  // Register the choice. It stays eligible until the next allocation, and
  // an allocation is never followed at once by another.
  logic [31:0] victim;
  logic [4:0]  first_slot;

  always_comb begin
    first_slot = '0;
    for (int slot = 0; slot < 32; slot++)
      first_slot = first_slot | ({5{first[slot]}} & 5'(slot));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim <= '0;
      victim_slot <= '0;
      victim_found <= 1'b0;
    end
    else begin
      victim <= first;
      victim_slot <= first_slot;
      victim_found <= (eligible != '0);
    end
  end

  // Write the allocated tag, one clock gate per slot
  logic take;
  assign take = allocate & victim_found;

  for (genvar slot = 0; slot < 32; slot++) begin : g_slot
    logic slot_clock;
    logic [24:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (take & victim[slot]),
      .test_enable (test_enable),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      value <= allocate_tile;
    end

    assign tile[slot] = value;
  end

  // Update the slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_pending <= '0;
      in_set <= '0;
      pointer <= '0;
    end
    else begin
      if (clear_set)
        in_set <= '0;
      else begin
        if (mark_valid)
          in_set[mark_slot] <= 1'b1;
        if (take)
          in_set[victim_slot] <= 1'b1;
      end

      if (complete_valid)
        slot_pending[complete_slot] <= 1'b0;
      if (take) begin
        slot_valid[victim_slot] <= 1'b1;
        slot_pending[victim_slot] <= 1'b1;
        pointer <= victim_slot + 1'b1;
      end

      // Drop every tile. No fill is open then, and the set walk starts after.
      if (drop) begin
        slot_valid <= '0;
        pointer <= '0;
      end
    end
  end

endmodule
