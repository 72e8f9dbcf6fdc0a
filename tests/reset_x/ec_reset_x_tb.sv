// Four-state reset check of the cluster in Icarus

`timescale 1ns/1ps

module ec_reset_x_tb;

  import ec_pkg::*;

  localparam int CHANNELS = 4;
  localparam int FULL_BURST = 2048;
  localparam int SHORT_BURST = 64;
  localparam int REPORT_LIMIT = 5;

  // Clocks
  // The ring clock is offset from the PLL reference because the two are
  // asynchronous, and a shared edge would hide ordering races.
  logic pll_ref_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5 pll_ref_clk = !pll_ref_clk;

  initial begin
    #2.5;
    forever #5 ring_clk = !ring_clk;
  end

  // Ports
  logic                test_clk = 1'b0;
  logic                rst_n = 1'b1;
  logic                ring_rst_n = 1'b1;
  logic                core_clk_south;
  logic                core_clk_north;
  logic [CHANNELS-1:0] rx_valid = '0;
  logic [31:0]         rx_data [CHANNELS];
  logic [CHANNELS-1:0] ref_valid = '0;
  logic [23:0]         ref_data [CHANNELS];
  logic [CHANNELS-1:0] out_valid;
  logic [31:0]         out_data [CHANNELS];
  logic                ring_in_valid = 1'b0;
  logic [7:0]          ring_in_data = 8'h00;
  logic                ring_out_valid;
  logic [7:0]          ring_out_data;
  logic                test_mode = 1'b0;
  logic                scan_en = 1'b0;
  logic [13:0]         scan_in = '0;
  logic [13:0]         scan_out;

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      rx_data[channel] = '0;
      ref_data[channel] = '0;
    end
  end

  ec_cluster dut (
    .pll_ref_clk    (pll_ref_clk),
    .test_clk       (test_clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .core_clk_south (core_clk_south),
    .core_clk_north (core_clk_north),
    .rx0_valid      (rx_valid[0]),
    .rx0_data       (rx_data[0]),
    .ref0_valid     (ref_valid[0]),
    .ref0_data      (ref_data[0]),
    .out0_valid     (out_valid[0]),
    .out0_data      (out_data[0]),
    .rx1_valid      (rx_valid[1]),
    .rx1_data       (rx_data[1]),
    .ref1_valid     (ref_valid[1]),
    .ref1_data      (ref_data[1]),
    .out1_valid     (out_valid[1]),
    .out1_data      (out_data[1]),
    .rx2_valid      (rx_valid[2]),
    .rx2_data       (rx_data[2]),
    .ref2_valid     (ref_valid[2]),
    .ref2_data      (ref_data[2]),
    .out2_valid     (out_valid[2]),
    .out2_data      (out_data[2]),
    .rx3_valid      (rx_valid[3]),
    .rx3_data       (rx_data[3]),
    .ref3_valid     (ref_valid[3]),
    .ref3_data      (ref_data[3]),
    .out3_valid     (out_valid[3]),
    .out3_data      (out_data[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Error counts per output group
  int valid_samples = 0;
  int valid_unknown = 0;
  int ring_samples = 0;
  int ring_unknown = 0;
  int clock_unknown = 0;
  int scan_unknown = 0;
  int replies = 0;
  int out_beats [CHANNELS];
  bit window = 1'b0;

  initial begin
    foreach (out_beats[channel]) begin
      out_beats[channel] = 0;
    end
  end

  function automatic bit unknown(input logic [15:0] value);
    return (^value) === 1'bx;
  endfunction

  // Every core cycle in the window
  always @(negedge core_clk_south) begin
    if (window) begin
      valid_samples++;
      if (unknown(16'(out_valid))) begin
        valid_unknown++;
        if (valid_unknown <= REPORT_LIMIT) begin
          $display("%t  out_valid is %b", $realtime, out_valid);
        end
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        out_beats[channel] += (out_valid[channel] === 1'b1);
      end
    end
  end

  // Every ring cycle in the window
  logic [7:0] reply [4];
  int         reply_byte = 0;

  always @(negedge ring_clk) begin
    if (window) begin
      ring_samples++;
      if (unknown(16'(ring_out_valid)) || ((ring_out_valid === 1'b1) && unknown(16'(ring_out_data)))) begin
        ring_unknown++;
        if (ring_unknown <= REPORT_LIMIT) begin
          $display("%t  ring_out_valid %b ring_out_data %h", $realtime, ring_out_valid, ring_out_data);
        end
      end
      if (unknown({core_clk_south, core_clk_north})) begin
        clock_unknown++;
      end
      if (unknown(16'(scan_out))) begin
        scan_unknown++;
      end
    end

    // Reply packets
    if (window && (ring_out_valid === 1'b1)) begin
      reply[reply_byte] = ring_out_data;
      reply_byte++;
      if (reply_byte == 4) begin
        replies++;
        reply_byte = 0;
        $display("%t  ring reply header %h address %h data %h%h",
                 $realtime, reply[0], reply[1], reply[2], reply[3]);
      end
    end else begin
      reply_byte = 0;
    end
  end

  task automatic show_state(input string label);
    $display("%t  %s: out_valid %b ring_out_valid %b core_clk_south %b core_clk_north %b scan_out %b",
             $realtime, label, out_valid, ring_out_valid, core_clk_south, core_clk_north, scan_out);
  endtask

  // All groups at one moment
  task automatic check_point(input string label);
    if (unknown(16'(out_valid))) begin
      valid_unknown++;
    end
    if (unknown(16'(ring_out_valid)) || ((ring_out_valid === 1'b1) && unknown(16'(ring_out_data)))) begin
      ring_unknown++;
    end
    if (unknown({core_clk_south, core_clk_north})) begin
      clock_unknown++;
    end
    if (unknown(16'(scan_out))) begin
      scan_unknown++;
    end
    $display("%t  %s: out_valid %b ring_out_valid %b core_clk_south %b core_clk_north %b scan_out %b",
             $realtime, label, out_valid, ring_out_valid, core_clk_south, core_clk_north, scan_out);
  endtask

  // Ring packets
  task automatic ring_packet(input bit write, input logic [2:0] hop, input logic [7:0] address,
                             input logic [15:0] data);
    logic [7:0] packet [4];
    packet = '{{write, 4'b0000, hop}, address, data[15:8], data[7:0]};
    for (int index = 0; index < 4; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (16) @(negedge ring_clk);
  endtask

  task automatic ring_read(input logic [2:0] hop, input logic [7:0] address);
    ring_packet(1'b0, hop, address, 16'h0000);
  endtask

  // Domain left unknown at power-on
  // The last stage of the domain's reset synchronizers is forced inactive
  // through the power-on reset, so the domain's flops keep the X they start
  // with, and only the reset under test can clear them.
  task hold_domain(input string domain);
    if (domain == "ring") begin
      force dut.u_ring_reset.second_stage = 1'b1;
      force dut.u_part0.u_ring_reset.second_stage = 1'b1;
      force dut.u_part1.u_ring_reset.second_stage = 1'b1;
      force dut.u_part2.u_ring_reset.second_stage = 1'b1;
      force dut.u_part3.u_ring_reset.second_stage = 1'b1;
    end else begin
      force dut.u_core_reset.second_stage = 1'b1;
      force dut.u_part0.u_core_reset.second_stage = 1'b1;
      force dut.u_part1.u_core_reset.second_stage = 1'b1;
      force dut.u_part2.u_core_reset.second_stage = 1'b1;
      force dut.u_part3.u_core_reset.second_stage = 1'b1;
    end
  endtask

  // Released only once the synchronizers have let go, so the release
  // itself resets nothing
  task release_domain(input string domain);
    if (domain == "ring") begin
      wait (dut.u_ring_reset.first_stage === 1'b1);
      repeat (2) @(negedge ring_clk);
      release dut.u_ring_reset.second_stage;
      release dut.u_part0.u_ring_reset.second_stage;
      release dut.u_part1.u_ring_reset.second_stage;
      release dut.u_part2.u_ring_reset.second_stage;
      release dut.u_part3.u_ring_reset.second_stage;
    end else begin
      wait (dut.u_core_reset.first_stage === 1'b1);
      repeat (4) @(negedge core_clk_south);
      release dut.u_core_reset.second_stage;
      release dut.u_part0.u_core_reset.second_stage;
      release dut.u_part1.u_core_reset.second_stage;
      release dut.u_part2.u_core_reset.second_stage;
      release dut.u_part3.u_core_reset.second_stage;
    end
  endtask

  // Bursts on every channel at once
  task automatic burst(input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge core_clk_south);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        rx_valid[channel] = 1'b1;
        ref_valid[channel] = 1'b1;
        rx_data[channel] = $urandom;
        ref_data[channel] = 24'($urandom);
      end
    end
    @(negedge core_clk_south);
    rx_valid = '0;
    ref_valid = '0;
  endtask

  // Result lines
  task automatic result(input string group, input int bad, input string detail);
    $display("%-16s %s  %s, %0d unknown", group, (bad == 0) ? "PASS" : "FAIL", detail, bad);
  endtask

  // Reset under test, from +reset=NAME
  // full     rst_n from power-on
  // ring     ring_rst_n alone, ring domain unknown until then
  // soft     soft reset written through the ring, core domain unknown
  // lock     PLL lock lost with the PLL clock running, core domain unknown
  string reset_name = "full";
  string domain;

  // A wait that never ends must not hang the run
  initial begin
    #50000;
    $display("XSIM FAIL");
    $fatal(1, "watchdog: run not finished after 50 us");
  end

  initial begin
    int replies_expected;
    bit failed;
    bit unknown_before;
    int seed;

    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("reset=%s", reset_name));
    if (reset_name == "full") begin
      domain = "";
    end else if (reset_name == "ring") begin
      domain = "ring";
    end else if (reset_name == "soft" || reset_name == "lock") begin
      domain = "core";
    end else begin
      $fatal(1, "unknown reset %s", reset_name);
    end
    $display("reset under test: %s", reset_name);
    seed = 7;
    void'($urandom(seed));

    // Full reset at its minimum length
    #1;
    if (domain != "") begin
      hold_domain(domain);
    end
    rst_n = 1'b0;
    #120;
    rst_n = 1'b1;
    if (reset_name == "full") begin
      window = 1'b1;
    end

    // Wait for lock, then for the lock and core reset synchronizers
    fork
      wait (dut.u_pll.lock === 1'b1);
      #2000;
    join_any
    disable fork;
    if (dut.u_pll.lock !== 1'b1) begin
      $display("PLL did not lock within 2000 ns of reset release");
    end
    repeat (10) @(negedge pll_ref_clk);

    // Domain state before the reset
    // A state register of the domain must still be unknown here, or the
    // run would show nothing about the reset under test.
    if (domain != "") begin
      release_domain(domain);
      show_state("before the reset");
      if (domain == "ring") begin
        unknown_before = unknown(16'(dut.u_part0.u_ring_node.write_overrun));
        $display("%t  before the reset: partition 0 write_overrun %b", $realtime,
                 dut.u_part0.u_ring_node.write_overrun);
      end else begin
        unknown_before = unknown(16'(dut.u_selector.state)) && unknown(16'(dut.u_part0.u_framer.sweep_active));
        $display("%t  before the reset: selector state %b, partition 0 sweep_active %b", $realtime,
                 dut.u_selector.state, dut.u_part0.u_framer.sweep_active);
      end
      $display("%-16s %s", "unknown before", unknown_before ? "PASS" : "FAIL");
    end

    // The reset under test, alone, in a design that is otherwise running.
    // The window opens once the reset has reached its domain's flops.
    if (reset_name == "ring") begin
      @(negedge ring_clk);
      #2;
      ring_rst_n = 1'b0;
      #30;
      ring_rst_n = 1'b1;
      repeat (2) @(negedge ring_clk);
      window = 1'b1;
    end else if (reset_name == "soft") begin
      ring_packet(1'b1, 3'd0, ADDR_PLL_CONTROL, 16'h0002);
      repeat (20) @(negedge core_clk_south);
      window = 1'b1;
      ring_packet(1'b1, 3'd0, ADDR_PLL_CONTROL, 16'h0000);
    end else if (reset_name == "lock") begin
      force dut.pll_lock = 1'b0;
      repeat (20) @(negedge core_clk_south);
      window = 1'b1;
      #200;
      release dut.pll_lock;
      repeat (10) @(negedge pll_ref_clk);
    end
    check_point("after reset");

    // Top id and lock, then every partition status once the sweep is over
    ring_read(3'd0, ADDR_ID);
    ring_read(3'd0, ADDR_TOP_STATUS);
    repeat (30) @(negedge pll_ref_clk);
    for (int hop = 1; hop <= CHANNELS; hop++) begin
      ring_read(3'(hop), ADDR_STATUS);
    end
    check_point("after sweep");

    // One full burst, the selector service, then a short burst
    burst(FULL_BURST);
    repeat (1000) @(negedge core_clk_south);
    burst(SHORT_BURST);
    repeat (50) @(negedge core_clk_south);
    for (int hop = 1; hop <= CHANNELS; hop++) begin
      ring_read(3'(hop), ADDR_SYMBOLS);
    end
    replies_expected = 2 + 2 * CHANNELS + ((reset_name == "soft") ? 1 : 0);
    check_point("end of run");
    window = 1'b0;

    // Results
    $display("out_valid beats per channel: %0d %0d %0d %0d",
             out_beats[0], out_beats[1], out_beats[2], out_beats[3]);
    result("out0..3_valid", valid_unknown, $sformatf("%0d core cycles", valid_samples));
    result("ring_out", ring_unknown, $sformatf("%0d ring cycles", ring_samples));
    result("core_clk_*", clock_unknown, $sformatf("%0d ring cycles", ring_samples));
    result("scan_out", scan_unknown, $sformatf("%0d ring cycles", ring_samples));

    // Without replies the ring data check would have seen nothing
    $display("%-16s %s  %0d of %0d", "ring replies", (replies == replies_expected) ? "PASS" : "FAIL",
             replies, replies_expected);

    failed = (valid_unknown + ring_unknown + clock_unknown + scan_unknown != 0)
             || (replies != replies_expected) || (dut.u_pll.lock !== 1'b1) || (valid_samples == 0)
             || ((domain != "") && !unknown_before);
    if (failed) begin
      $display("XSIM FAIL");
      $fatal(1, "unknown control outputs after reset");
    end
    $display("XSIM PASS");
    $finish;
  end

endmodule
