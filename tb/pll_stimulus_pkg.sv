// PLL model stimulus

package pll_stimulus_pkg;

  // Set by the testbench to make the PLL model lose lock
  bit drop_lock = 1'b0;

  // Set by the PLL model from its pins, for the testbench's checks
  logic       pin_reset;
  logic [3:0] pin_div_ref;
  logic [6:0] pin_div_fb;

endpackage
