// Glitch-free switch between the PLL reference and the PLL output
//
// The core clock runs on the reference until the PLL reports lock, and goes
// back to it whenever lock drops or a PLL stop is requested, so the core
// domain always has a clock while it is held in reset. A small state
// machine on the reference's falling edge hands the clock over: the
// reference gate closes before the PLL branch is asked to open, and it opens
// again only after the PLL branch has been seen closed. A requested stop
// holds the PLL in reset only once the reference carries the core, so the
// last PLL pulse is always whole.

module ec_clock_switch (
  input  logic clk_reference,
  input  logic clk_pll,
  input  logic stop_request,
  input  logic pll_lock,
  input  logic pll_reset_pin,
  output logic pll_hold,
  output logic core_run,
  output logic clk_out
);

  // Reference cycles between dropping the request and reopening the
  // reference gate. The PLL branch closes within two PLL cycles even at a
  // multiplier of 1, and its state then passes the two reference stages.
  localparam int LOWER_CYCLES = 5;

  logic       stop_first_stage;
  logic       stop_seen;
  logic       stop_pending;
  logic       selected_first_stage;
  logic       selected_seen;
  logic       want_pll;
  logic       reference_enable;
  logic       pll_request;
  logic       lowering;
  logic [2:0] lower_count;
  logic       pll_first_stage;
  logic       pll_enable;
  logic       pll_active;
  logic       pll_gate_enable;
  logic       pll_allowed;
  logic       reference_clock;
  logic       pll_clock;

  // The PLL output is held low while its reset pin is high, so the branch
  // counts as closed then whatever its flops hold.
  assign pll_active = pll_gate_enable && !pll_reset_pin;

  assign want_pll = pll_lock && !stop_seen && !stop_pending && !pll_hold;

  // Requests and the PLL branch's state, synchronized
  always_ff @(negedge clk_reference) begin
    stop_first_stage <= stop_request;
    stop_seen <= stop_first_stage;
    selected_first_stage <= pll_active;
    selected_seen <= selected_first_stage;
  end

  // Hand-over
  always_ff @(negedge clk_reference) begin
    if (reference_enable) begin
      pll_request <= 1'b0;
      lowering <= 1'b0;
      if (want_pll) begin
        reference_enable <= 1'b0;
      end
    end else if (lowering) begin
      pll_request <= 1'b0;
      if (lower_count != 3'(LOWER_CYCLES)) begin
        lower_count <= lower_count + 3'd1;
      end else if (!selected_seen) begin
        lowering <= 1'b0;
        reference_enable <= 1'b1;
      end
    end else if (pll_request) begin
      if (!want_pll) begin
        pll_request <= 1'b0;
        lowering <= 1'b1;
        lower_count <= 3'd0;
      end
    end else if (want_pll) begin
      pll_request <= 1'b1;
    end else begin
      reference_enable <= 1'b1;
    end
  end

  // PLL stop
  // A stop that ends before the reference has taken over still holds the
  // PLL in reset for one reference cycle.
  always_ff @(negedge clk_reference) begin
    stop_pending <= stop_seen || (stop_pending && !pll_hold);
    pll_hold <= (stop_seen || (stop_pending && !pll_hold)) && (pll_hold || reference_enable);
    core_run <= pll_request && selected_seen && !lowering;
  end

  // PLL branch
  always_ff @(negedge clk_pll or posedge pll_reset_pin) begin
    if (pll_reset_pin) begin
      pll_first_stage <= 1'b0;
      pll_enable <= 1'b0;
    end else begin
      pll_first_stage <= pll_request;
      pll_enable <= pll_first_stage;
    end
  end

  // Output
  ec_clock_gate u_reference_gate (
    .clk         (clk_reference),
    .enable      (reference_enable),
    .test_enable (1'b0),
    .gated_clk   (reference_clock)
  );

  // PLL branch qualifier
  // The branch's flops are cleared only by the PLL reset pin, which can be
  // high from power-up with no edge, so the branch also needs this flop on
  // the reference, which runs through reset. It falls only while the reset
  // pin holds the PLL output low, and rises where the reference gate closes,
  // a reference cycle before the request, so it never moves the gate's
  // enable near a PLL edge. Lock itself must stay out of the enable: it
  // changes on the reference at any phase of the PLL clock.
  always_ff @(negedge clk_reference) begin
    if (pll_reset_pin) begin
      pll_allowed <= 1'b0;
    end else if (reference_enable && want_pll) begin
      pll_allowed <= 1'b1;
    end
  end

  assign pll_gate_enable = pll_enable && pll_allowed;

  ec_clock_gate u_pll_gate (
    .clk         (clk_pll),
    .enable      (pll_gate_enable),
    .test_enable (1'b0),
    .gated_clk   (pll_clock)
  );

  assign clk_out = reference_clock || pll_clock;

endmodule
