// Behavioural model of the core PLL

`timescale 1ns/1ps

module core_pll (
  input  logic       ref_clk,
  input  logic       reset,
  input  logic [3:0] div_ref,
  input  logic [6:0] div_fb,
  output logic       clk_out,
  output logic       lock
);

  realtime reference_period = 10.0;
  realtime last_reference_edge = -1.0;
  realtime start_time;
  realtime half_period;
  realtime next_edge;
  integer  edge_count;
  integer  lock_count = 0;
  logic    oscillator = 1'b0;
  logic    hold;

  // Measure the reference period
  always @(posedge ref_clk) begin
    if (last_reference_edge >= 0.0)
      reference_period = $realtime - last_reference_edge;
    last_reference_edge = $realtime;
  end

  // Run the output clock from the fall of reset. Edges are placed from the
  // start time so that rounding to 1 ps does not accumulate.
  always begin
    oscillator = 1'b0;
    wait (reset === 1'b0);
    start_time = $realtime;
    half_period = reference_period * ((div_ref == 4'd0) ? 1.0 : div_ref)
                  / ((div_fb == 7'd0) ? 1.0 : div_fb) / 2.0;
    edge_count = 0;
    while (reset === 1'b0) begin
      edge_count = edge_count + 1;
      next_edge = start_time + edge_count * half_period;
      #(next_edge - $realtime);
      if (reset === 1'b0)
        oscillator = ~oscillator;
    end
  end

  assign clk_out = oscillator & (reset === 1'b0);

  // Count reference cycles towards lock
  assign hold = (reset !== 1'b0) | pll_stimulus_pkg::drop_lock;

  always @(posedge ref_clk or posedge hold) begin
    if (hold)
      lock_count <= 0;
    else if (lock_count < 32)
      lock_count <= lock_count + 1;
  end

  assign lock = (lock_count == 32) & ~hold;

  // Show the pins to the testbench. The package's names are imported because Icarus takes no package
  // variable on the left of an assignment.
  import pll_stimulus_pkg::pin_reset;
  import pll_stimulus_pkg::pin_div_ref;
  import pll_stimulus_pkg::pin_div_fb;

  always @(reset or div_ref or div_fb) begin
    pin_reset = reset;
    pin_div_ref = div_ref;
    pin_div_fb = div_fb;
  end

endmodule
