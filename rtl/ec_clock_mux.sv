// Bypass clock mux, the first load of the PLL output

module ec_clock_mux (
  input  logic clk_pll,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  // select is test_mode, which is static, so the switch needs no glitch protection
  assign clk_out = select ? clk_test : clk_pll;

endmodule
