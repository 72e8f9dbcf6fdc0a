// Cluster top: the spine logic and PLL around the four partitions

module ec_cluster (
  input  logic        pll_ref_clk,
  input  logic        test_clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  output logic        core_clk_south,
  output logic        core_clk_north,

  input  logic        rx0_valid,
  input  logic [31:0] rx0_data,
  input  logic        ref0_valid,
  input  logic [23:0] ref0_data,
  output logic        out0_valid,
  output logic [31:0] out0_data,

  input  logic        rx1_valid,
  input  logic [31:0] rx1_data,
  input  logic        ref1_valid,
  input  logic [23:0] ref1_data,
  output logic        out1_valid,
  output logic [31:0] out1_data,

  input  logic        rx2_valid,
  input  logic [31:0] rx2_data,
  input  logic        ref2_valid,
  input  logic [23:0] ref2_data,
  output logic        out2_valid,
  output logic [31:0] out2_data,

  input  logic        rx3_valid,
  input  logic [31:0] rx3_data,
  input  logic        ref3_valid,
  input  logic [23:0] ref3_data,
  output logic        out3_valid,
  output logic [31:0] out3_data,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [13:0] scan_out
);

  // Clocks and resets
  logic        pll_clk;
  logic        pll_lock;
  logic        pll_reset_pin;
  logic        pll_reset;
  logic        soft_reset;
  logic [5:0]  pll_multiplier;
  logic [1:0]  pll_bandwidth;
  logic [5:0]  pll_multiplier_pin;
  logic [1:0]  pll_bandwidth_pin;
  logic        pll_stop_request;
  logic        pll_hold;
  logic        pll_held;
  logic        pll_stop;
  logic        core_run;
  logic        soft_reset_seen;
  logic        switched_clk;
  logic        core_clk;
  logic        core_reset_n;
  logic        ring_reset_n;
  logic        config_reset_n;

  // Streams
  logic [3:0]  rx_pin_valid;
  logic [31:0] rx_pin_data [4];
  logic [3:0]  ref_pin_valid;
  logic [23:0] ref_pin_data [4];
  logic [3:0]  rx_valid;
  logic [31:0] rx_data [4];
  logic [3:0]  ref_valid;
  logic [23:0] ref_data [4];
  logic [3:0]  out_valid;
  logic [31:0] out_data [4];
  logic [3:0]  out_pin_valid;
  logic [31:0] out_pin_data [4];

  // Selector
  logic [3:0]  norm_req;
  logic [3:0]  norm_grant;
  logic [3:0]  norm_valid;
  logic [63:0] norm_data;
  logic [3:0]  sel_valid;
  logic [27:0] sel_index;
  logic [3:0]  sel_last;

  // Ring
  logic [4:0]  ring_valid;
  logic [7:0]  ring_data [5];

  // PLL
  // A stop from the ring reaches the PLL's reset pin only through the clock
  // switch, once the core runs on the reference. rst_n and test_mode act at
  // once.
  assign pll_stop_request = !rst_n || pll_stop || test_mode;
  assign pll_reset_pin = !rst_n || test_mode || pll_hold;

  ec_pll u_pll (
    .ref_clk    (pll_ref_clk),
    .reset      (pll_reset_pin),
    .multiplier (pll_multiplier_pin),
    .bandwidth  (pll_bandwidth_pin),
    .clk_out    (pll_clk),
    .lock       (pll_lock)
  );

  // PLL stop and configuration pins
  // The ring's stop bit is registered once more, so that the switch takes
  // one stop signal from the ring domain. The stop stays set until the PLL
  // is seen held in reset, even if the bit is cleared sooner, and a new
  // configuration is passed on only while it is held.
  ec_sync u_pll_hold_sync (
    .clk   (ring_clk),
    .rst_n (config_reset_n),
    .d     (pll_hold),
    .q     (pll_held)
  );

  always_ff @(posedge ring_clk) begin
    if (!config_reset_n) begin
      pll_stop <= 1'b0;
      pll_multiplier_pin <= ec_pkg::RESET_PLL_CONFIG[5:0];
      pll_bandwidth_pin <= ec_pkg::RESET_PLL_CONFIG[7:6];
    end else begin
      if (pll_reset) begin
        pll_stop <= 1'b1;
      end else if (pll_held) begin
        pll_stop <= 1'b0;
      end
      if (pll_held && pll_stop) begin
        pll_multiplier_pin <= pll_multiplier;
        pll_bandwidth_pin <= pll_bandwidth;
      end
    end
  end

  // Core clock
  ec_clock_switch u_clock_switch (
    .clk_reference (pll_ref_clk),
    .clk_pll       (pll_clk),
    .stop_request  (pll_stop_request),
    .pll_lock      (pll_lock),
    .pll_reset_pin (pll_reset_pin),
    .pll_hold      (pll_hold),
    .core_run      (core_run),
    .clk_out       (switched_clk)
  );

  ec_clock_mux u_clock_mux (
    .clk_pll  (switched_clk),
    .clk_test (test_clk),
    .select   (test_mode),
    .clk_out  (core_clk)
  );

  // Forwarded core clocks
  assign core_clk_south = core_clk;
  assign core_clk_north = core_clk;

  // Ring-domain resets
  ec_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (rst_n && ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_reset_n)
  );

  ec_reset_sync u_config_reset (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (config_reset_n)
  );

  // Core-domain reset
  // Only rst_n asserts it asynchronously. The soft reset and the switch's
  // hand-over to the PLL enter as run, each through its own synchronizer.
  ec_sync u_soft_reset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (soft_reset),
    .q     (soft_reset_seen)
  );

  ec_reset_sync_run u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .run        (core_run && !soft_reset_seen),
    .test_mode  (test_mode),
    .sync_rst_n (core_reset_n)
  );

  // Stream pins
  // The canceled-bin valid is held low while the core is in reset. The out
  // stations take the reset only at the next edge, which is the edge the
  // neighbour captures on.
  assign rx_pin_valid[0] = rx0_valid;
  assign rx_pin_data[0] = rx0_data;
  assign ref_pin_valid[0] = ref0_valid;
  assign ref_pin_data[0] = ref0_data;
  assign out0_valid = out_pin_valid[0] && core_reset_n;
  assign out0_data = out_pin_data[0];

  assign rx_pin_valid[1] = rx1_valid;
  assign rx_pin_data[1] = rx1_data;
  assign ref_pin_valid[1] = ref1_valid;
  assign ref_pin_data[1] = ref1_data;
  assign out1_valid = out_pin_valid[1] && core_reset_n;
  assign out1_data = out_pin_data[1];

  assign rx_pin_valid[2] = rx2_valid;
  assign rx_pin_data[2] = rx2_data;
  assign ref_pin_valid[2] = ref2_valid;
  assign ref_pin_data[2] = ref2_data;
  assign out2_valid = out_pin_valid[2] && core_reset_n;
  assign out2_data = out_pin_data[2];

  assign rx_pin_valid[3] = rx3_valid;
  assign rx_pin_data[3] = rx3_data;
  assign ref_pin_valid[3] = ref3_valid;
  assign ref_pin_data[3] = ref3_data;
  assign out3_valid = out_pin_valid[3] && core_reset_n;
  assign out3_data = out_pin_data[3];

  // Stations at edges 0 and 7
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel

    ec_stream_station #(
      .WIDTH (32)
    ) u_rx_station (
      .clk       (core_clk),
      .rst_n     (core_reset_n),
      .in_valid  (rx_pin_valid[channel]),
      .in_data   (rx_pin_data[channel]),
      .out_valid (rx_valid[channel]),
      .out_data  (rx_data[channel])
    );

    ec_stream_station #(
      .WIDTH (24)
    ) u_ref_station (
      .clk       (core_clk),
      .rst_n     (core_reset_n),
      .in_valid  (ref_pin_valid[channel]),
      .in_data   (ref_pin_data[channel]),
      .out_valid (ref_valid[channel]),
      .out_data  (ref_data[channel])
    );

    ec_stream_station #(
      .WIDTH (32)
    ) u_out_station (
      .clk       (core_clk),
      .rst_n     (core_reset_n),
      .in_valid  (out_valid[channel]),
      .in_data   (out_data[channel]),
      .out_valid (out_pin_valid[channel]),
      .out_data  (out_pin_data[channel])
    );

  end

  // Selector
  ec_selector u_selector (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .norm_req   (norm_req),
    .norm_grant (norm_grant),
    .norm_valid (norm_valid),
    .norm_data  (norm_data),
    .sel_valid  (sel_valid),
    .sel_index  (sel_index),
    .sel_last   (sel_last)
  );

  // Ring root and output register
  ec_top_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .config_rst_n      (config_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .node_out_valid    (ring_valid[0]),
    .node_out_data     (ring_data[0]),
    .ring_return_valid (ring_valid[4]),
    .ring_return_data  (ring_data[4]),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .pll_lock          (pll_lock),
    .pll_reset         (pll_reset),
    .soft_reset        (soft_reset),
    .pll_multiplier    (pll_multiplier),
    .pll_bandwidth     (pll_bandwidth)
  );

  // Partitions, channel = index: SW, NW, NE, SE

  ec_partition u_part0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .core_rst_n     (core_reset_n),
    .rx_valid       (rx_valid[0]),
    .rx_data        (rx_data[0]),
    .ref_valid      (ref_valid[0]),
    .ref_data       (ref_data[0]),
    .out_valid      (out_valid[0]),
    .out_data       (out_data[0]),
    .norm_req       (norm_req[0]),
    .norm_grant     (norm_grant[0]),
    .norm_valid     (norm_valid[0]),
    .norm_data      (norm_data[15:0]),
    .sel_valid      (sel_valid[0]),
    .sel_index      (sel_index[6:0]),
    .sel_last       (sel_last[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2:0]),
    .scan_out       (scan_out[2:0])
  );

  ec_partition u_part1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .core_rst_n     (core_reset_n),
    .rx_valid       (rx_valid[1]),
    .rx_data        (rx_data[1]),
    .ref_valid      (ref_valid[1]),
    .ref_data       (ref_data[1]),
    .out_valid      (out_valid[1]),
    .out_data       (out_data[1]),
    .norm_req       (norm_req[1]),
    .norm_grant     (norm_grant[1]),
    .norm_valid     (norm_valid[1]),
    .norm_data      (norm_data[31:16]),
    .sel_valid      (sel_valid[1]),
    .sel_index      (sel_index[13:7]),
    .sel_last       (sel_last[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:3]),
    .scan_out       (scan_out[5:3])
  );

  ec_partition u_part2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .core_rst_n     (core_reset_n),
    .rx_valid       (rx_valid[2]),
    .rx_data        (rx_data[2]),
    .ref_valid      (ref_valid[2]),
    .ref_data       (ref_data[2]),
    .out_valid      (out_valid[2]),
    .out_data       (out_data[2]),
    .norm_req       (norm_req[2]),
    .norm_grant     (norm_grant[2]),
    .norm_valid     (norm_valid[2]),
    .norm_data      (norm_data[47:32]),
    .sel_valid      (sel_valid[2]),
    .sel_index      (sel_index[20:14]),
    .sel_last       (sel_last[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8:6]),
    .scan_out       (scan_out[8:6])
  );

  ec_partition u_part3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .core_rst_n     (core_reset_n),
    .rx_valid       (rx_valid[3]),
    .rx_data        (rx_data[3]),
    .ref_valid      (ref_valid[3]),
    .ref_data       (ref_data[3]),
    .out_valid      (out_valid[3]),
    .out_data       (out_data[3]),
    .norm_req       (norm_req[3]),
    .norm_grant     (norm_grant[3]),
    .norm_valid     (norm_valid[3]),
    .norm_data      (norm_data[63:48]),
    .sel_valid      (sel_valid[3]),
    .sel_index      (sel_index[27:21]),
    .sel_last       (sel_last[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:9]),
    .scan_out       (scan_out[11:9])
  );

  // Top chains are stitched after placement
  assign scan_out[13:12] = 2'b00;

endmodule
