// Scan shift through all 14 chains at the ec_cluster ports
`timescale 1ns/10ps

module scan_shift_top_tb;

`include "chains.svh"

  logic pll_ref_clk = 1'b0;
  logic test_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire shift_clk = test_clk;

  wire core_clk_south;
  wire core_clk_north;
  wire [3:0] out_valid;
  wire [31:0] out_data [4];
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  ec_cluster dut (
    .pll_ref_clk(pll_ref_clk),
    .test_clk(test_clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .core_clk_south(core_clk_south),
    .core_clk_north(core_clk_north),
    .rx0_valid(1'b0),
    .rx0_data(32'd0),
    .ref0_valid(1'b0),
    .ref0_data(24'd0),
    .out0_valid(out_valid[0]),
    .out0_data(out_data[0]),
    .rx1_valid(1'b0),
    .rx1_data(32'd0),
    .ref1_valid(1'b0),
    .ref1_data(24'd0),
    .out1_valid(out_valid[1]),
    .out1_data(out_data[1]),
    .rx2_valid(1'b0),
    .rx2_data(32'd0),
    .ref2_valid(1'b0),
    .ref2_data(24'd0),
    .out2_valid(out_valid[2]),
    .out2_data(out_data[2]),
    .rx3_valid(1'b0),
    .rx3_data(32'd0),
    .ref3_valid(1'b0),
    .ref3_data(24'd0),
    .out3_valid(out_valid[3]),
    .out3_data(out_data[3]),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Test clock and ring clock in phase, PLL reference running but unused
  // because test_mode holds the PLL in reset
  always #5 test_clk = ~test_clk;
  always #5 ring_clk = ~ring_clk;
  always #5 pll_ref_clk = ~pll_ref_clk;

`include "shift_check.svh"

  initial begin
    // Reset, then release
    repeat (4) @(negedge test_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge test_clk);

    shift_pattern();
    check_chains();
  end

endmodule
