// Behavioural model of the PLL for simulation

`timescale 1ns/1ps

module ec_pll (
  input  logic       ref_clk,
  input  logic       reset,
  input  logic [5:0] multiplier,
  input  logic [1:0] bandwidth,
  output logic       clk_out,
  output logic       lock
);

  // The datasheet gives no lock time, so we take 32 reference cycles
  localparam int LOCK_CYCLES = 32;

  bit      ref_seen;
  realtime ref_last_edge;
  realtime ref_period;
  realtime ref_measured;
  logic    oscillator;
  int      lock_count;

  initial begin
    ref_seen = 1'b0;
    ref_last_edge = 0.0;
    ref_period = 0.0;
    ref_measured = 0.0;
    oscillator = 1'b0;
  end

  // Reference disturbance
  // A reference period more than 1% away from the one before drops lock at
  // that edge and starts the lock count again. The output keeps its
  // frequency, so such a period is not taken for it.
  function automatic bit disturbed();
    realtime period;
    period = $realtime - ref_last_edge;
    return ref_seen && (ref_measured > 0.0)
           && ((period > 1.01 * ref_measured) || (period < 0.99 * ref_measured));
  endfunction

  // Reference period
  always @(posedge ref_clk) begin
    if (ref_seen) begin
      if (!disturbed()) begin
        ref_period <= $realtime - ref_last_edge;
      end
      ref_measured <= $realtime - ref_last_edge;
    end
    ref_seen <= 1'b1;
    ref_last_edge <= $realtime;
  end

  // Output clock
  always begin
    wait (!reset && (ref_period > 0.0) && (multiplier != 6'd0));
    /* verilator lint_off ZERODLY */
    #(ref_period / (2.0 * multiplier));
    /* verilator lint_on ZERODLY */
    oscillator = reset ? 1'b0 : !oscillator;
  end

  assign clk_out = oscillator && !reset;

  // Lock
  always @(posedge ref_clk or posedge reset) begin
    if (reset || disturbed()) begin
      lock_count <= 0;
      lock <= 1'b0;
    end else if (lock_count < LOCK_CYCLES) begin
      lock_count <= lock_count + 1;
      lock <= (lock_count == LOCK_CYCLES - 1);
    end
  end

  // The configuration pins are untimed, which is safe only while the PLL is
  // held in reset. Time zero is skipped because the first values settle in
  // an arbitrary order there.
  initial begin
    forever begin
      @(multiplier or bandwidth);
      assert (reset || ($realtime == 0.0))
        else $error("ec_pll: configuration changed while reset is low");
    end
  end

endmodule
