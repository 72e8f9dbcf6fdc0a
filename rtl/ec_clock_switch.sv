// Glitch-free switch between the PLL reference and the PLL output
//
// The core clock runs on the reference until the PLL reports lock, and goes
// back to it whenever lock drops or the PLL reset pin rises, so the core
// domain always has a clock while it is held in reset. Each branch enables
// itself only after the other branch has stopped, through two flops on its
// own falling edge, so an enable never changes while its clock is high.

module ec_clock_switch (
  input  logic clk_reference,
  input  logic clk_pll,
  input  logic pll_reset,
  input  logic pll_lock,
  output logic pll_selected,
  output logic clk_out
);

  logic want_pll;
  logic reference_first_stage;
  logic reference_enable;
  logic pll_first_stage;
  logic pll_enable;
  logic reference_clock;
  logic pll_clock;

  assign want_pll = pll_lock && !pll_reset;

  // Reference branch
  always_ff @(negedge clk_reference) begin
    reference_first_stage <= !want_pll && !pll_selected;
    reference_enable <= reference_first_stage;
  end

  // PLL branch
  // The PLL holds its output low while its reset pin is high, so the branch
  // is cleared asynchronously there and masked until the clear has acted.
  always_ff @(negedge clk_pll or posedge pll_reset) begin
    if (pll_reset) begin
      pll_first_stage <= 1'b0;
      pll_enable <= 1'b0;
    end else begin
      pll_first_stage <= want_pll && !reference_enable;
      pll_enable <= pll_first_stage;
    end
  end

  assign pll_selected = pll_enable && !pll_reset;

  // Output
  ec_clock_gate u_reference_gate (
    .clk         (clk_reference),
    .enable      (reference_enable),
    .test_enable (1'b0),
    .gated_clk   (reference_clock)
  );

  ec_clock_gate u_pll_gate (
    .clk         (clk_pll),
    .enable      (pll_selected),
    .test_enable (1'b0),
    .gated_clk   (pll_clock)
  );

  assign clk_out = reference_clock || pll_clock;

endmodule
