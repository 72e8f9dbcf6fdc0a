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
  logic    oscillator;
  int      lock_count;

  initial begin
    ref_seen = 1'b0;
    ref_last_edge = 0.0;
    ref_period = 0.0;
    oscillator = 1'b0;
  end

  // Reference period
  always @(posedge ref_clk) begin
    if (ref_seen) begin
      ref_period <= $realtime - ref_last_edge;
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
    if (reset) begin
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
