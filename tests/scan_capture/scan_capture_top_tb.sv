// Capture in test mode on the ec_cluster netlist, right after a reset pulse
`timescale 1ns/10ps

module scan_capture_top_tb;

`include "chains.svh"

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic pll_ref_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Values in the stations at the load, and at the stream pins for the capture
  localparam logic [31:0] RX_DATA = 32'ha5c3_0f69;
  localparam logic [23:0] REF_DATA = 24'h3c96_e1;
  localparam logic [31:0] RX_PIN_DATA = 32'h1e2d_3c4b;
  localparam logic [23:0] REF_PIN_DATA = 24'h5a69_78;
  localparam logic [7:0] SWEEP_START = 8'h5a;

  logic [3:0] rx_valid = '0;
  logic [31:0] rx_data [4];
  logic [3:0] ref_valid = '0;
  logic [23:0] ref_data [4];

  wire core_clk_south;
  wire core_clk_north;
  wire [3:0] out_valid;
  wire [31:0] out_data [4];
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  initial begin
    for (int channel = 0; channel < 4; channel++) begin
      rx_data[channel] = '0;
      ref_data[channel] = '0;
    end
  end

  // core_clk is the test clock here, since test_mode selects it at the mux
  ec_cluster dut (
    .pll_ref_clk(pll_ref_clk),
    .test_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .core_clk_south(core_clk_south),
    .core_clk_north(core_clk_north),
    .rx0_valid(rx_valid[0]),
    .rx0_data(rx_data[0]),
    .ref0_valid(ref_valid[0]),
    .ref0_data(ref_data[0]),
    .out0_valid(out_valid[0]),
    .out0_data(out_data[0]),
    .rx1_valid(rx_valid[1]),
    .rx1_data(rx_data[1]),
    .ref1_valid(ref_valid[1]),
    .ref1_data(ref_data[1]),
    .out1_valid(out_valid[1]),
    .out1_data(out_data[1]),
    .rx2_valid(rx_valid[2]),
    .rx2_data(rx_data[2]),
    .ref2_valid(ref_valid[2]),
    .ref2_data(ref_data[2]),
    .out2_valid(out_valid[2]),
    .out2_data(out_data[2]),
    .rx3_valid(rx_valid[3]),
    .rx3_data(rx_data[3]),
    .ref3_valid(ref_valid[3]),
    .ref3_data(ref_data[3]),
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

  always #5 pll_ref_clk = ~pll_ref_clk;

`include "capture.svh"

  function automatic string station(input int channel, input string name);
    return $sformatf("g_channel[%0d].%s", channel, name);
  endfunction

  function automatic string framer(input int channel, input string name);
    return $sformatf("u_part%0d/u_framer.%s", channel, name);
  endfunction

  initial begin
    read_flops();

    // Every flop takes what a scan input held at 0 leaves in it. Then a
    // beat in each receive and reference station, and the framer state
    // that the checks start from.
    for (int index = 0; index < FLOPS; index++) begin
      loaded[index] = load_parity[index];
    end
    for (int channel = 0; channel < 4; channel++) begin
      load_register(station(channel, "u_rx_station.out_valid"), 1, 1);
      load_register(station(channel, "u_rx_station.out_data"), 32, RX_DATA ^ channel);
      load_register(station(channel, "u_ref_station.out_valid"), 1, 1);
      load_register(station(channel, "u_ref_station.out_data"), 24, REF_DATA ^ channel);
      load_register(framer(channel, "valid_p1"), 1, 0);
      load_register(framer(channel, "ref_valid_p1"), 1, 1);
      load_register(framer(channel, "keep_p1"), 1, 0);
      load_register(framer(channel, "ready"), 1, 1);
      load_register(framer(channel, "sweep_active"), 1, 1);
      load_register(framer(channel, "sweep_address"), 8, SWEEP_START);
    end

    // Power-on reset with the clocks stopped
    #20;
    rst_n = 1'b1;
    #20;

    load_chains();

    // Reset pulse between edges, then one core capture edge. The PLL stays
    // in reset, so the core domain leaves reset only through the test-mode
    // terms of the top's core reset and the synchronizers' bypass.
    scan_en = 1'b0;
    #1;
    rst_n = 1'b0;
    #1;
    rst_n = 1'b1;
    for (int channel = 0; channel < 4; channel++) begin
      rx_valid[channel] = 1'b1;
      rx_data[channel] = RX_PIN_DATA ^ channel;
      ref_valid[channel] = 1'b1;
      ref_data[channel] = REF_PIN_DATA ^ channel;
    end
    cycle(1'b1, 1'b0);
    rx_valid = '0;
    ref_valid = '0;

    unload_chains();

    for (int channel = 0; channel < 4; channel++) begin
      // Top stations
      expect_register(station(channel, "u_rx_station.out_data"), 32, RX_PIN_DATA ^ channel, "no reset");
      expect_register(station(channel, "u_ref_station.out_data"), 24, REF_PIN_DATA ^ channel, "no reset");
      expect_register(station(channel, "u_rx_station.out_valid"), 1, 1, "reset value 0");
      expect_register(station(channel, "u_ref_station.out_valid"), 1, 1, "reset value 0");

      // Partition framer, fed from the stations as loaded
      expect_register(framer(channel, "x_p1"), 32, RX_DATA ^ channel, "no reset");
      expect_register(framer(channel, "r_p1"), 24, REF_DATA ^ channel, "no reset");
      expect_register(framer(channel, "index_p1"), 11, 0, "no reset");
      expect_register(framer(channel, "start_p1"), 1, 1, "no reset");
      expect_register(framer(channel, "valid_p1"), 1, 1, "reset value 0");
      expect_register(framer(channel, "ref_valid_p1"), 1, 1, "reset value 0");
      expect_register(framer(channel, "keep_p1"), 1, 1, "reset value 0");
      expect_register(framer(channel, "coef_read_p1"), 4, 4'b0001, "reset value 0");
      expect_register(framer(channel, "stats_read_p1"), 1, 1, "reset value 0");
      expect_register(framer(channel, "count_mismatch"), 1, 1, "reset value 0");
      expect_register(framer(channel, "sweep_address"), 8, SWEEP_START + 8'd1, "reset value 0");
      expect_register(framer(channel, "sweep_active"), 1, 1, "reset value 1");
    end

    check_ring_chains();
    count_core_changes();
    finish();
  end

endmodule
