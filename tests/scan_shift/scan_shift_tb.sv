// Scan shift through every chain of the ec_partition netlist
`timescale 1ns/10ps

module scan_shift_tb;

`include "chains.svh"

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire shift_clk = core_clk;

  wire norm_req;
  wire norm_valid;
  wire [15:0] norm_data;
  wire out_valid;
  wire [31:0] out_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  ec_partition dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .core_rst_n(core_rst_n),
    .rx_valid(1'b0),
    .rx_data(32'd0),
    .ref_valid(1'b0),
    .ref_data(24'd0),
    .out_valid(out_valid),
    .out_data(out_data),
    .norm_req(norm_req),
    .norm_grant(1'b0),
    .norm_valid(norm_valid),
    .norm_data(norm_data),
    .sel_valid(1'b0),
    .sel_index(7'd0),
    .sel_last(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Test clock on core_clk, ring clock in phase with it
  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

`include "shift_check.svh"

  initial begin
    // Reset, then release
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    shift_pattern();
    check_chains();
  end

endmodule
