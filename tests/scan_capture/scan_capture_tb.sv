// Capture in test mode on the ec_partition netlist, right after a reset pulse
`timescale 1ns/10ps

module scan_capture_tb;

`include "chains.svh"

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Capture inputs
  localparam logic [31:0] RX_DATA = 32'ha5c3_0f69;
  localparam logic [23:0] REF_DATA = 24'h3c96_e1;
  localparam logic [6:0] SEL_INDEX = 7'h4d;
  localparam logic [7:0] SWEEP_START = 8'h5a;

  logic rx_valid = 1'b0;
  logic [31:0] rx_data = '0;
  logic ref_valid = 1'b0;
  logic [23:0] ref_data = '0;
  logic sel_valid = 1'b0;
  logic [6:0] sel_index = '0;
  logic sel_last = 1'b0;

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
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .ref_valid(ref_valid),
    .ref_data(ref_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .norm_req(norm_req),
    .norm_grant(1'b0),
    .norm_valid(norm_valid),
    .norm_data(norm_data),
    .sel_valid(sel_valid),
    .sel_index(sel_index),
    .sel_last(sel_last),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`include "capture.svh"

  initial begin
    read_flops();

    // Every flop takes what a scan input held at 0 leaves in it, so the
    // shifts move few bits and the run stays short. Then the framer state
    // that the checks start from.
    for (int index = 0; index < FLOPS; index++) begin
      loaded[index] = load_parity[index];
    end
    load_register("u_framer.valid_p1", 1, 0);
    load_register("u_framer.ref_valid_p1", 1, 1);
    load_register("u_framer.keep_p1", 1, 0);
    load_register("u_framer.ready", 1, 1);
    load_register("u_framer.sweep_active", 1, 1);
    load_register("u_framer.sweep_address", 8, SWEEP_START);

    // Power-on reset with the clocks stopped
    #20;
    rst_n = 1'b1;
    #20;

    load_chains();

    // Reset pulse between edges, then one core capture edge. The reset
    // synchronizers are cleared by the pulse, so only their test-mode
    // bypass can let the flops see the released reset at this edge.
    scan_en = 1'b0;
    #1;
    rst_n = 1'b0;
    #1;
    rst_n = 1'b1;
    rx_valid = 1'b1;
    rx_data = RX_DATA;
    ref_valid = 1'b1;
    ref_data = REF_DATA;
    sel_valid = 1'b1;
    sel_index = SEL_INDEX;
    sel_last = 1'b1;
    cycle(1'b1, 1'b0);
    rx_valid = 1'b0;
    ref_valid = 1'b0;
    sel_valid = 1'b0;

    unload_chains();

    // Registers without reset show that the capture edge arrived
    expect_register("u_framer.x_p1", 32, RX_DATA, "no reset");
    expect_register("u_framer.r_p1", 24, REF_DATA, "no reset");
    expect_register("u_framer.sel_index_p1", 7, SEL_INDEX, "no reset");
    expect_register("u_framer.sel_last_p1", 1, 1, "no reset");
    expect_register("u_framer.index_p1", 11, 0, "no reset");
    expect_register("u_framer.start_p1", 1, 1, "no reset");

    // Registers with reset, each predicted against its reset value
    expect_register("u_framer.valid_p1", 1, 1, "reset value 0");
    expect_register("u_framer.ref_valid_p1", 1, 1, "reset value 0");
    expect_register("u_framer.sel_valid_p1", 1, 1, "reset value 0");
    expect_register("u_framer.keep_p1", 1, 1, "reset value 0");
    expect_register("u_framer.coef_read_p1", 4, 4'b0001, "reset value 0");
    expect_register("u_framer.stats_read_p1", 1, 1, "reset value 0");
    expect_register("u_framer.count_mismatch", 1, 1, "reset value 0");
    expect_register("u_framer.sweep_address", 8, SWEEP_START + 8'd1, "reset value 0");
    expect_register("u_framer.sweep_active", 1, 1, "reset value 1");

    check_ring_chains();
    count_core_changes();
    finish();
  end

endmodule
