// PLL macro, a black box for synthesis

(* blackbox *)
module ec_pll (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       ref_clk,
  input  logic       reset,
  input  logic [5:0] multiplier,
  input  logic [1:0] bandwidth,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNDRIVEN */
  output logic       clk_out,
  output logic       lock
  /* verilator lint_on UNDRIVEN */
);
endmodule
