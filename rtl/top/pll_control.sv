// PLL control registers

module pll_control (
  input  logic        clk_ring,
  input  logic        rst_power_n,

  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic [1:0]  reg_status,

  input  logic        lock_ring,
  input  logic        core_reset_ring,
  input  logic        test_mode,

  output logic        pll_hold,
  output logic        pll_reset,
  output logic [3:0]  pll_div_ref,
  output logic [6:0]  pll_div_fb
);

  localparam logic [7:0] ADDR_PLL_CTRL = 8'h00;
  localparam logic [7:0] ADDR_PLL_DIV = 8'h01;
  localparam logic [7:0] ADDR_RING_STATUS = 8'h02;

  localparam logic [3:0] DIV_REF_RESET = 4'd2;
  localparam logic [6:0] DIV_FB_RESET = 7'd21;

  logic       reset_bit;
  logic [3:0] div_ref;
  logic [6:0] div_fb;

  // Registers, reset only at power-up
  always_ff @(posedge clk_ring) begin
    if (!rst_power_n) begin
      reset_bit <= 1'b1;
      div_ref <= DIV_REF_RESET;
      div_fb <= DIV_FB_RESET;
    end
    else if (reg_access && reg_write) begin
      if (reg_addr == ADDR_PLL_CTRL)
        reset_bit <= reg_wdata[0];
      if ((reg_addr == ADDR_PLL_DIV) && reset_bit) begin
        div_ref <= reg_wdata[3:0];
        div_fb <= reg_wdata[14:8];
      end
    end
  end

  // Read data and status
  always_comb begin
    reg_rdata = 16'd0;
    reg_status = 2'd0;
    case (reg_addr)
      ADDR_PLL_CTRL:
        reg_rdata = {15'd0, reset_bit};
      ADDR_PLL_DIV:
        reg_rdata = {1'b0, div_fb, 4'd0, div_ref};
      ADDR_RING_STATUS: begin
        reg_rdata = {13'd0, test_mode, core_reset_ring, lock_ring};
        if (reg_write)
          reg_status = 2'd2;
      end
      default:
        reg_status = 2'd2;
    endcase
  end

  // Hold the PLL in reset in test mode and, from the moment both reset
  // ports are low, under the power-up reset, whatever clk_ring does. The
  // dividers are forced to the reset ratio in test mode alone: under the
  // power-up reset they follow the registers, which the clk_ring edges reset
  // to 2 and 21 while the reset pin is held, so they change only while the
  // PLL is already in reset.
  logic pll_forced;

  assign pll_forced = test_mode | ~rst_power_n;
  assign pll_hold = reset_bit;
  assign pll_reset = reset_bit | pll_forced;
  assign pll_div_ref = test_mode ? DIV_REF_RESET : div_ref;
  assign pll_div_fb = test_mode ? DIV_FB_RESET : div_fb;

endmodule
