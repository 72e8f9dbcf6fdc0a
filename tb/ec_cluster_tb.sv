// Top-level testbench of ec_cluster

`timescale 1ns/1ps

module ec_cluster_tb;

  localparam int LATENCY = 8;
  localparam int RING_LATENCY = 11;
  localparam int SWEEP_CYCLES = 256;
  localparam int MAX_DRIVE = 262144;
  localparam int MAX_RING_OPS = 4096;
  localparam int MAX_EVENTS = 1024;
  localparam int MAX_SENDS = 16384;
  localparam int MAX_ERRORS = 10;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_MU_SHIFT = 8'h02;
  localparam logic [7:0] ADDR_BOUND_GAIN = 8'h03;
  localparam logic [7:0] ADDR_BOUND_FLOOR = 8'h04;
  localparam logic [7:0] ADDR_BOUND_CEILING = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_SYMBOLS = 8'h11;
  localparam logic [7:0] ADDR_SHORT_BURSTS = 8'h12;
  localparam logic [7:0] ADDR_LONG_BURSTS = 8'h13;
  localparam logic [7:0] ADDR_VALID_MISMATCH = 8'h14;
  localparam logic [7:0] ADDR_LATE_SELECTIONS = 8'h15;
  localparam logic [7:0] ADDR_PLL_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_PLL_CONFIG = 8'h02;
  localparam logic [7:0] ADDR_TOP_STATUS = 8'h03;

  localparam logic [15:0] ID_TOP = 16'hEC00;
  localparam logic [15:0] ID_PARTITION = 16'hEC01;
  localparam logic [15:0] PLL_CONFIG_RESET = 16'h004A;
  localparam logic [15:0] CONTROL_RESET = 16'h0001;
  localparam logic [15:0] MU_SHIFT_RESET = 16'h0001;
  localparam logic [15:0] BOUND_GAIN_RESET = 16'h0006;
  localparam logic [15:0] BOUND_FLOOR_RESET = 16'h0010;
  localparam logic [15:0] BOUND_CEILING_RESET = 16'h0100;

  // Beat classes
  localparam logic [1:0] MUST_OUT = 2'd0;
  localparam logic [1:0] MAY_DROP = 2'd1;
  localparam logic [1:0] MUST_DROP = 2'd2;

  // Ports
  logic pll_ref_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [13:0] scan_in = '0;
  wire [13:0] scan_out;
  wire core_clk_south;
  wire core_clk_north;

  logic [3:0] rx_valid = '0;
  logic [3:0][31:0] rx_data = '0;
  logic [3:0] ref_valid = '0;
  logic [3:0][23:0] ref_data = '0;
  wire [3:0] out_valid;
  wire [3:0][31:0] out_data;

  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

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

  // Clocks
  real ring_half_ns = 5.0;
  bit test_clock_on = 1'b0;

  // A run can delay one rising edge of the reference by stretching the low
  // phase before it. The PLL model takes that as a disturbance and drops
  // lock at the late edge.
  real reference_stretch_ns = 0.0;

  initial begin
    forever begin
      #5 pll_ref_clk = 1'b1;
      #5 pll_ref_clk = 1'b0;
      if (reference_stretch_ns > 0.0) begin
        #(reference_stretch_ns);
        reference_stretch_ns = 0.0;
      end
    end
  end

  // The ring clock keeps the reference period, with its rising edges 3.7 ns
  // after the reference's, so its edges never line up with the reference or
  // with the core clock.
  // A run can move the ring clock against the reference by stretching one
  // low phase, so that the reference edge falls anywhere in a ring cycle.
  real ring_stretch_ns = 0.0;
  real ring_phase_ns = 6.3;

  initial begin
    real period_ns;
    period_ns = 10.0;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns > 0.0) ring_half_ns = period_ns / 2.0;
    #3.7;
    forever begin
      #(ring_half_ns) ring_clk = ~ring_clk;
      if (!ring_clk && ring_stretch_ns > 0.0) begin
        #(ring_stretch_ns);
        ring_stretch_ns = 0.0;
      end
    end
  end

  initial begin
    wait (test_clock_on);
    #1.3;
    forever #5 test_clk = ~test_clk;
  end

  // Cycle counts
  longint core_cycle = 0;
  longint ring_cycle = 0;
  bit core_fresh = 1'b0;

  always @(posedge core_clk_south) begin
    core_cycle = core_cycle + 1;
    core_fresh = 1'b1;
  end

  always @(posedge ring_clk) ring_cycle = ring_cycle + 1;

  // Errors
  int errors = 0;
  string test_name = "";

  task automatic report_error(input string text);
    errors = errors + 1;
    $display("error: %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL (%0d errors, stopped early)", errors);
      $finish;
    end
  endtask

  task automatic note(input string text);
    $display("note: %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, text);
  endtask

  // Stream state
  bit in_reset = 1'b0;
  longint in_reset_cycle = 0;
  longint must_drop_until = 0;
  bit unsure = 1'b0;
  bit stream_check_on = 1'b1;
  bit [3:0] data_check_on = '1;
  bit out_low_forced = 1'b0;

  function automatic logic [1:0] stream_class();
    if (in_reset || core_cycle < must_drop_until) return MUST_DROP;
    if (unsure) return MAY_DROP;
    return MUST_OUT;
  endfunction

  function automatic bit out_forbidden();
    if (in_reset && core_cycle >= in_reset_cycle + 12) return 1'b1;
    return core_cycle < must_drop_until;
  endfunction

  task automatic enter_core_reset();
    unsure = 1'b1;
    in_reset = 1'b1;
    in_reset_cycle = core_cycle;
  endtask

  // The sweep cannot end earlier than SWEEP_CYCLES after this call, so beats
  // until then must be dropped. Ready is confirmed later through the ring.
  task automatic leave_core_reset();
    in_reset = 1'b0;
    must_drop_until = core_cycle + SWEEP_CYCLES;
    unsure = 1'b1;
  endtask

  // Beat records
  typedef struct packed {
    logic [63:0] cycle;
    logic [31:0] rx;
    logic [23:0] ref_word;
    logic [1:0]  klass;
    logic        check;
    logic [31:0] burst;
    logic [31:0] bin;
  } beat_t;

  beat_t beat_queue [4][$];

  bit [3:0] previous_valid = '0;
  int bin_count [4] = '{0, 0, 0, 0};
  int burst_count [4] = '{0, 0, 0, 0};
  logic [1:0] burst_class [4] = '{MUST_OUT, MUST_OUT, MUST_OUT, MUST_OUT};

  // Expected counter increments, kept while every burst is certain to be accepted
  int count_symbols [4] = '{0, 0, 0, 0};
  int count_short [4] = '{0, 0, 0, 0};
  int count_long [4] = '{0, 0, 0, 0};
  int count_mismatch [4] = '{0, 0, 0, 0};
  bit [3:0] counts_exact = '1;

  task automatic close_burst(input int channel);
    if (burst_class[channel] != MUST_OUT) counts_exact[channel] = 1'b0;
    else if (bin_count[channel] == 2048) count_symbols[channel]++;
    else count_short[channel]++;
  endtask

  // Put one channel's inputs for the current cycle and record the beat.
  task automatic put_beat(input int channel, input bit valid, input logic [31:0] rx,
                          input bit reference_valid, input logic [23:0] ref_word);
    logic [1:0] klass;
    beat_t beat;

    rx_valid[channel] = valid;
    rx_data[channel] = rx;
    ref_valid[channel] = reference_valid;
    ref_data[channel] = ref_word;

    klass = stream_class();
    if (valid != reference_valid) begin
      if (klass == MUST_OUT) count_mismatch[channel]++;
      else counts_exact[channel] = 1'b0;
    end

    if (valid) begin
      if (!previous_valid[channel] || bin_count[channel] == 2048) begin
        if (previous_valid[channel]) begin
          close_burst(channel);
          if (klass == MUST_OUT && burst_class[channel] == MUST_OUT) count_long[channel]++;
        end
        burst_count[channel]++;
        bin_count[channel] = 0;
        burst_class[channel] = klass;
      end else if (klass > burst_class[channel]) begin
        burst_class[channel] = klass;
      end
      beat.cycle = core_cycle;
      beat.rx = rx;
      beat.ref_word = ref_word;
      beat.klass = burst_class[channel];
      beat.check = data_check_on[channel];
      beat.burst = burst_count[channel];
      beat.bin = bin_count[channel];
      beat_queue[channel].push_back(beat);
      bin_count[channel]++;
    end else if (previous_valid[channel]) begin
      close_burst(channel);
    end
    previous_valid[channel] = valid;
  endtask

  task automatic clear_counts();
    for (int channel = 0; channel < 4; channel++) begin
      count_symbols[channel] = 0;
      count_short[channel] = 0;
      count_long[channel] = 0;
      count_mismatch[channel] = 0;
    end
    counts_exact = '1;
  endtask

  // Output checks
  bit vector_mode = 1'b0;
  logic [31:0] expect0_mem [MAX_DRIVE];
  logic [31:0] expect1_mem [MAX_DRIVE];
  logic [31:0] expect2_mem [MAX_DRIVE];
  logic [31:0] expect3_mem [MAX_DRIVE];

  function automatic logic [31:0] expected_word(input int channel, input int index);
    case (channel)
      0: return expect0_mem[index];
      1: return expect1_mem[index];
      2: return expect2_mem[index];
      default: return expect3_mem[index];
    endcase
  endfunction
  int expect_count [4] = '{0, 0, 0, 0};
  int out_count [4] = '{0, 0, 0, 0};
  int last_out_burst [4] = '{-1, -1, -1, -1};
  int last_out_bin [4] = '{-1, -1, -1, -1};
  longint burst_first_cycle [4] = '{0, 0, 0, 0};
  longint max_latency = 0;
  longint max_burst_cycles = 0;

  task automatic check_channel(input int channel);
    beat_t beat;
    longint latency;
    logic [31:0] expected;

    if ($isunknown(out_valid[channel]) || (out_valid[channel] && $isunknown(out_data[channel])))
      report_error($sformatf("channel %0d: unknown value on out%0d_valid or out%0d_data", channel, channel, channel));
    if (out_valid[channel] && (out_forbidden() || out_low_forced))
      report_error($sformatf("out%0d_valid high while the core domain is in reset", channel));

    // Beats that should have left by now
    while (beat_queue[channel].size() > 0 && beat_queue[channel][0].cycle + LATENCY + 2 < core_cycle) begin
      beat = beat_queue[channel].pop_front();
      if (beat.klass == MUST_OUT)
        report_error($sformatf("channel %0d: beat of cycle %0d (burst %0d, bin %0d) never left",
                               channel, beat.cycle, beat.burst, beat.bin));
    end

    if (!out_valid[channel]) return;

    while (beat_queue[channel].size() > 0 && beat_queue[channel][0].cycle + LATENCY < core_cycle
           && beat_queue[channel][0].klass != MUST_OUT)
      void'(beat_queue[channel].pop_front());

    if (beat_queue[channel].size() == 0) begin
      report_error($sformatf("channel %0d: out beat with no receive beat behind it", channel));
      return;
    end

    beat = beat_queue[channel].pop_front();
    latency = core_cycle - beat.cycle;
    if (latency > max_latency) max_latency = latency;
    if (latency != LATENCY)
      report_error($sformatf("channel %0d: beat of cycle %0d (burst %0d, bin %0d) left after %0d cycles",
                             channel, beat.cycle, beat.burst, beat.bin, latency));
    if (beat.klass == MUST_DROP)
      report_error($sformatf("channel %0d: beat of cycle %0d (burst %0d, bin %0d) accepted during reset or sweep",
                             channel, beat.cycle, beat.burst, beat.bin));

    // A burst leaves from its first bin on, without holes
    if (beat.bin != 0 && !(last_out_burst[channel] == int'(beat.burst) && last_out_bin[channel] == int'(beat.bin) - 1))
      report_error($sformatf("channel %0d: burst %0d left from bin %0d without its earlier bins",
                             channel, beat.burst, beat.bin));
    if (beat.bin == 0) burst_first_cycle[channel] = core_cycle;
    else if (core_cycle - burst_first_cycle[channel] + 1 > max_burst_cycles)
      max_burst_cycles = core_cycle - burst_first_cycle[channel] + 1;
    last_out_burst[channel] = beat.burst;
    last_out_bin[channel] = beat.bin;

    if (vector_mode) begin
      if (out_count[channel] >= expect_count[channel]) begin
        report_error($sformatf("channel %0d: out beat %0d beyond the %0d expected, data %h",
                               channel, out_count[channel], expect_count[channel], out_data[channel]));
      end else begin
        expected = expected_word(channel, out_count[channel]);
        if (out_data[channel] !== expected)
          report_error($sformatf("channel %0d: out beat %0d (burst %0d, bin %0d) is %h, expected %h",
                                 channel, out_count[channel], beat.burst, beat.bin, out_data[channel], expected));
      end
    end else if (beat.check && out_data[channel] !== beat.rx) begin
      report_error($sformatf("channel %0d: burst %0d, bin %0d left as %h, expected %h (zero coefficients)",
                             channel, beat.burst, beat.bin, out_data[channel], beat.rx));
    end
    out_count[channel]++;
  endtask

  // Outputs are sampled half a cycle after the launching edge, which is the
  // value a neighbour captures at the next rising edge. A negative edge with
  // no rising edge before it (a clock restarting high) is not a cycle.
  always @(negedge core_clk_south) begin
    if (core_fresh) begin
      core_fresh = 1'b0;
      if (stream_check_on)
        for (int channel = 0; channel < 4; channel++) check_channel(channel);
    end
  end

  // Both forwarded clocks come from one tree
  // core_clk_north must take every edge of core_clk_south at the same
  // instant and no other, so the phase checks below cover both.
  int south_edges = 0;
  int north_edges = 0;
  realtime south_edge = 0.0;
  realtime north_edge = 0.0;

  always @(core_clk_south) begin
    south_edges++;
    south_edge = $realtime;
  end

  always @(core_clk_north) begin
    north_edges++;
    north_edge = $realtime;
  end

  always @(core_clk_south) begin
    #0.05;
    if (core_clk_north !== core_clk_south || north_edges != south_edges || north_edge != south_edge)
      report_error($sformatf("core_clk_north does not follow core_clk_south (south edge at %0.3f ns, north at %0.3f ns)",
                             south_edge, north_edge));
  end

  // Forwarded clock pulses
  // Every high pulse is a whole pulse of the PLL or of the reference, and
  // no low pulse is shorter than the PLL's half period. The one exception is
  // the last PLL pulse when rst_n falls, which resets the PLL at once, so
  // the bench allows one short high pulse at each fall of rst_n and closes
  // the allowance at the first reference-rate edge after it. A PLL stop
  // from the ring gets no such allowance. The clock pauses at each
  // hand-over, for at most 30 ns onto the PLL and for 60 ns to 80 ns back
  // to the reference.
  localparam real PLL_PERIOD_NS = 1.0;
  localparam real REFERENCE_PERIOD_NS = 10.0;
  localparam real MIN_PULSE_NS = 0.5;
  localparam real CLOCK_TOLERANCE_NS = 0.002;
  localparam real PLL_PAUSE_MAX_NS = 30.0;
  localparam real REFERENCE_PAUSE_MIN_NS = 60.0;
  localparam real REFERENCE_PAUSE_MAX_NS = 80.0;

  function automatic bit near(input real value, input real target);
    return value > target - CLOCK_TOLERANCE_NS && value < target + CLOCK_TOLERANCE_NS;
  endfunction

  bit clock_check_on = 1'b0;
  bit clock_cut_allowed = 1'b0;
  int clock_cuts = 0;
  int pll_starts = 0;
  realtime clock_rise = 0.0;
  realtime clock_fall = 0.0;
  realtime clock_period = 0.0;
  realtime clock_previous_period = 0.0;
  realtime clock_low = 0.0;
  realtime clock_previous_low = 0.0;
  realtime reference_gap = 0.0;
  realtime reference_pause = 0.0;
  realtime pll_pause = 0.0;
  realtime pll_last_rise = 0.0;
  int reference_returns = 0;
  longint pll_start_cycle = 0;

  always @(posedge core_clk_south) begin
    if (clock_check_on && clock_fall > 0.0 && $realtime - clock_fall < MIN_PULSE_NS - CLOCK_TOLERANCE_NS)
      report_error($sformatf("core_clk_south low for only %0.3f ns", $realtime - clock_fall));
    clock_previous_period = clock_period;
    clock_period = $realtime - clock_rise;
    clock_rise = $realtime;
    if (clock_period > 2.0 * PLL_PERIOD_NS) clock_cut_allowed = 1'b0;
    if (clock_period < 2.0 * PLL_PERIOD_NS && clock_previous_period > 2.0 * PLL_PERIOD_NS) begin
      pll_starts++;
      pll_start_cycle = core_cycle;
    end
    clock_previous_low = clock_low;
    clock_low = $realtime - clock_fall;
    if (clock_period > 2.0 * PLL_PERIOD_NS && clock_previous_period > 0.0
        && clock_previous_period < 2.0 * PLL_PERIOD_NS) begin
      reference_gap = clock_period;
      reference_pause = clock_low;
      pll_last_rise = $realtime - clock_period;
      reference_returns++;
    end
    if (clock_period < 2.0 * PLL_PERIOD_NS && clock_previous_period > 2.0 * PLL_PERIOD_NS)
      pll_pause = clock_previous_low;
    if (clock_check_on && clock_fall > 0.0) begin
      if (clock_period < 2.0 * PLL_PERIOD_NS && clock_previous_period > 2.0 * PLL_PERIOD_NS
          && clock_previous_low > PLL_PAUSE_MAX_NS)
        report_error($sformatf("core clock paused %0.3f ns before the PLL took over", clock_previous_low));
      if (clock_period > 2.0 * PLL_PERIOD_NS && clock_previous_period > 0.0
          && clock_previous_period < 2.0 * PLL_PERIOD_NS
          && (clock_low < REFERENCE_PAUSE_MIN_NS || clock_low > REFERENCE_PAUSE_MAX_NS))
        report_error($sformatf("core clock paused %0.3f ns before the reference took over", clock_low));
    end
  end

  always @(negedge core_clk_south) begin
    if (clock_check_on && clock_rise > 0.0 && !near($realtime - clock_rise, PLL_PERIOD_NS / 2.0)
        && !near($realtime - clock_rise, REFERENCE_PERIOD_NS / 2.0)) begin
      if (clock_cut_allowed && $realtime - clock_rise < PLL_PERIOD_NS / 2.0) begin
        clock_cut_allowed = 1'b0;
        clock_cuts++;
      end else begin
        report_error($sformatf("core_clk_south high for %0.3f ns", $realtime - clock_rise));
      end
    end
    clock_fall = $realtime;
  end

  // Check count periods of the forwarded clock, high and low phases included
  task automatic check_clock(input real period_ns, input int count, input string what);
    realtime rise;
    realtime fall;
    @(posedge core_clk_south);
    rise = $realtime;
    repeat (count) begin
      @(negedge core_clk_south);
      fall = $realtime;
      @(posedge core_clk_south);
      if ($realtime - rise > period_ns + CLOCK_TOLERANCE_NS || $realtime - rise < period_ns - CLOCK_TOLERANCE_NS
          || fall - rise > period_ns / 2.0 + CLOCK_TOLERANCE_NS || fall - rise < period_ns / 2.0 - CLOCK_TOLERANCE_NS) begin
        report_error($sformatf("%s: core_clk_south period %0.3f ns, high %0.3f ns, expected %0.3f ns", what,
                               $realtime - rise, fall - rise, period_ns));
        return;
      end
      rise = $realtime;
    end
  endtask

  // The PLL output reaches the core on the first fast edge after slow ones
  task automatic wait_pll_start(input int seen);
    wait (pll_starts > seen);
  endtask

  // Move the ring clock so that a reference edge follows a ring edge by phase_ns
  task automatic set_ring_phase(input real phase_ns);
    real stretch;
    stretch = ring_phase_ns - phase_ns;
    if (stretch <= 0.0) stretch = stretch + 10.0;
    if (stretch >= 10.0) stretch = stretch - 10.0;
    if (stretch > 0.0) begin
      ring_stretch_ns = stretch;
      repeat (2) @(posedge ring_clk);
    end
    ring_phase_ns = phase_ns;
  endtask

  // Own traffic
  typedef struct packed {
    logic [31:0] length;
    logic [31:0] gap;
  } segment_t;

  segment_t segments [4][$];
  bit random_traffic = 1'b0;
  bit ref_random = 1'b0;
  bit [3:0] channel_enable = '1;
  int beats_left [4] = '{0, 0, 0, 0};
  int gap_left [4] = '{0, 0, 0, 0};
  int ref_invalid_beats [4] = '{0, 0, 0, 0};
  int ref_extra_cycles [4] = '{0, 0, 0, 0};
  int short_lengths [8] = '{1, 2, 3, 7, 8, 9, 16, 24};

  function automatic segment_t random_segment();
    segment_t segment;
    int pick;
    pick = $urandom_range(99);
    if (pick < 35) segment.length = short_lengths[$urandom_range(7)];
    else if (pick < 70) segment.length = $urandom_range(25, 120);
    else if (pick < 95) segment.length = $urandom_range(121, 600);
    else segment.length = 2048;
    pick = $urandom_range(99);
    if (pick < 40) segment.gap = 1;
    else if (pick < 80) segment.gap = $urandom_range(2, 16);
    else segment.gap = $urandom_range(17, 200);
    return segment;
  endfunction

  task automatic own_drive_cycle();
    segment_t segment;
    bit valid;
    bit reference_valid;
    for (int channel = 0; channel < 4; channel++) begin
      if (beats_left[channel] == 0 && gap_left[channel] == 0 && channel_enable[channel]) begin
        if (segments[channel].size() > 0) begin
          segment = segments[channel].pop_front();
          beats_left[channel] = segment.length;
          gap_left[channel] = segment.gap;
        end else if (random_traffic) begin
          segment = random_segment();
          beats_left[channel] = segment.length;
          gap_left[channel] = segment.gap;
        end
      end
      valid = beats_left[channel] > 0;
      reference_valid = valid;
      if (valid && ref_invalid_beats[channel] > 0) begin
        reference_valid = 1'b0;
        ref_invalid_beats[channel]--;
      end else if (!valid && ref_extra_cycles[channel] > 0) begin
        reference_valid = 1'b1;
        ref_extra_cycles[channel]--;
      end
      put_beat(channel, valid, valid ? $urandom : 32'd0, reference_valid,
               (valid && ref_random) ? 24'($urandom) : 24'd0);
      if (beats_left[channel] > 0) beats_left[channel]--;
      else if (gap_left[channel] > 0) gap_left[channel]--;
    end
  endtask

  task automatic stop_traffic();
    random_traffic = 1'b0;
    for (int channel = 0; channel < 4; channel++) segments[channel].delete();
    wait (beats_left[0] == 0 && beats_left[1] == 0 && beats_left[2] == 0 && beats_left[3] == 0);
  endtask

  task automatic wait_streams_drained();
    stop_traffic();
    repeat (LATENCY + 4) @(posedge core_clk_south);
  endtask

  task automatic push_segment(input int channel, input int length, input int gap);
    segment_t segment;
    segment.length = length;
    segment.gap = gap;
    segments[channel].push_back(segment);
  endtask

  task automatic wait_segments_done();
    wait (segments[0].size() == 0 && segments[1].size() == 0 && segments[2].size() == 0 && segments[3].size() == 0
          && beats_left[0] == 0 && beats_left[1] == 0 && beats_left[2] == 0 && beats_left[3] == 0
          && gap_left[0] == 0 && gap_left[1] == 0 && gap_left[2] == 0 && gap_left[3] == 0);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge core_clk_south);
  endtask

  // Ring driver
  bit ring_in_busy = 1'b0;
  bit ring_lock = 1'b0;
  int send_total = 0;
  longint send_entry [MAX_SENDS];
  logic [31:0] send_packet [MAX_SENDS];
  logic [31:0] send_reply [MAX_SENDS];
  int send_state [MAX_SENDS];
  int outstanding [$];

  localparam int SEND_PENDING = 0;
  localparam int SEND_RETURNED = 1;
  localparam int SEND_LOST = 2;

  // Ring-domain reset windows: fall cycle and rise cycle
  longint window_fall [$];
  longint window_rise [$];
  localparam longint OPEN = 64'h0100_0000_0000_0000;

  // Send a packet with byte 0 in ring cycle start or later, one idle cycle
  // after the previous packet. A packet is not started while a ring-domain
  // reset is on, nor before the first cycle after it.
  longint ring_open_cycle = 0;

  task automatic ring_send(input logic [31:0] packet, input longint start, output int id);
    wait (!ring_in_busy);
    ring_in_busy = 1'b1;
    do begin
      @(posedge ring_clk);
      #1;
    end while (ring_cycle < start || ring_cycle < ring_open_cycle);
    if (send_total >= MAX_SENDS) begin
      report_error("too many ring packets");
      $finish;
    end
    id = send_total;
    send_total++;
    send_entry[id] = ring_cycle;
    send_packet[id] = packet;
    send_state[id] = SEND_PENDING;
    outstanding.push_back(id);
    for (int index = 3; index >= 0; index--) begin
      ring_in_valid = 1'b1;
      ring_in_data = packet[8*index +: 8];
      @(posedge ring_clk);
      #1;
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_in_busy = 1'b0;
  endtask

  task automatic ring_wait(input int id, output bit returned, output logic [31:0] reply);
    wait (send_state[id] != SEND_PENDING);
    returned = send_state[id] == SEND_RETURNED;
    reply = send_reply[id];
  endtask

  // A packet may be lost when a ring-domain reset touches it on its way, and
  // must be lost when every byte entered during the reset.
  function automatic bit may_lose(input longint entry);
    for (int index = 0; index < window_fall.size(); index++)
      if (entry + 3 + RING_LATENCY >= window_fall[index] && entry <= window_rise[index] + 1) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit must_lose(input longint entry);
    for (int index = 0; index < window_fall.size(); index++)
      if (entry >= window_fall[index] && entry + 3 <= window_rise[index] + 1) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit ring_quiet();
    for (int index = 0; index < window_fall.size(); index++)
      if (ring_cycle >= window_fall[index] + 1 && ring_cycle <= window_rise[index] + 2) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit ring_near_reset();
    for (int index = 0; index < window_fall.size(); index++)
      if (ring_cycle >= window_fall[index] && ring_cycle <= window_rise[index] + 3) return 1'b1;
    return 1'b0;
  endfunction

  // Ring monitor
  bit ring_check_on = 1'b1;
  int ring_byte_count = 0;
  longint ring_first_cycle = 0;
  longint ring_last_packet_cycle = -10;
  logic [31:0] ring_bytes = '0;

  task automatic resolve_lost(input longint limit);
    int id;
    while (outstanding.size() > 0 && send_entry[outstanding[0]] < limit) begin
      id = outstanding.pop_front();
      send_state[id] = SEND_LOST;
      if (!may_lose(send_entry[id]))
        report_error($sformatf("ring packet %h sent in ring cycle %0d never came back", send_packet[id], send_entry[id]));
    end
  endtask

  task automatic ring_packet_done();
    int id;
    longint entry;
    entry = ring_first_cycle - RING_LATENCY;
    resolve_lost(entry);
    if (outstanding.size() > 0 && send_entry[outstanding[0]] == entry) begin
      id = outstanding.pop_front();
      send_reply[id] = ring_bytes;
      send_state[id] = SEND_RETURNED;
      if (must_lose(entry))
        report_error($sformatf("ring packet %h sent during a ring-domain reset came back", send_packet[id]));
    end else begin
      report_error($sformatf("ring packet %h left ring_out in ring cycle %0d with no packet sent %0d cycles before",
                             ring_bytes, ring_first_cycle, RING_LATENCY));
    end
  endtask

  always @(negedge ring_clk) begin
    if (ring_check_on) begin
      if (!ring_quiet() && ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data))))
        report_error("unknown value on ring_out_valid or ring_out_data");
      if (ring_out_valid && ring_quiet())
        report_error("ring_out_valid high while the ring domain is in reset");
      if (ring_out_valid) begin
        if (ring_byte_count == 0) begin
          ring_first_cycle = ring_cycle;
          if (ring_cycle == ring_last_packet_cycle + 1)
            report_error("ring packets left ring_out with no idle cycle between them");
        end
        ring_bytes = {ring_bytes[23:0], ring_out_data};
        ring_byte_count++;
        if (ring_byte_count == 4) begin
          ring_packet_done();
          ring_byte_count = 0;
          ring_last_packet_cycle = ring_cycle;
        end
      end else begin
        if (ring_byte_count != 0 && !ring_near_reset())
          report_error($sformatf("ring packet cut after %0d bytes in ring cycle %0d", ring_byte_count, ring_cycle));
        ring_byte_count = 0;
        resolve_lost(ring_cycle - RING_LATENCY - 4);
      end
    end
  end

  // Register access
  function automatic logic [31:0] make_packet(input bit write, input int hop, input logic [7:0] address,
                                              input logic [15:0] data);
    return {write, 1'b0, 3'b000, 3'(hop), address, data};
  endfunction

  task automatic acquire_ring();
    wait (!ring_lock);
    ring_lock = 1'b1;
  endtask

  task automatic release_ring();
    ring_lock = 1'b0;
  endtask

  task automatic ring_op_unlocked(input logic [31:0] packet, output logic [31:0] reply);
    int id;
    bit returned;
    ring_send(packet, 0, id);
    ring_wait(id, returned, reply);
    if (!returned) report_error($sformatf("ring packet %h was lost", packet));
  endtask

  task automatic check_reply(input logic [31:0] packet, input logic [31:0] reply, input bit read_reply);
    logic [7:0] header;
    int hop;
    hop = packet[26:24];
    header = {packet[31], hop <= 4, 3'b000, 3'(hop - 5)};
    if (reply[31:24] !== header || reply[23:16] !== packet[23:16])
      report_error($sformatf("ring packet %h came back as %h, expected header %h", packet, reply, header));
    if (!read_reply && reply[15:0] !== packet[15:0])
      report_error($sformatf("ring write %h came back as %h", packet, reply));
  endtask

  task automatic reg_read(input int hop, input logic [7:0] address, output logic [15:0] value);
    logic [31:0] packet;
    logic [31:0] reply;
    packet = make_packet(1'b0, hop, address, 16'h0000);
    acquire_ring();
    ring_op_unlocked(packet, reply);
    release_ring();
    check_reply(packet, reply, 1'b1);
    value = reply[15:0];
  endtask

  task automatic reg_write(input int hop, input logic [7:0] address, input logic [15:0] value);
    logic [31:0] packet;
    logic [31:0] reply;
    packet = make_packet(1'b1, hop, address, value);
    acquire_ring();
    ring_op_unlocked(packet, reply);
    release_ring();
    check_reply(packet, reply, 1'b0);
  endtask

  task automatic reg_expect(input int hop, input logic [7:0] address, input logic [15:0] expected,
                            input string what);
    logic [15:0] value;
    reg_read(hop, address, value);
    if (value !== expected)
      report_error($sformatf("%s: hop %0d register %h reads %h, expected %h", what, hop, address, value, expected));
  endtask

  // Resets
  logic [15:0] pll_control = '0;

  // Reset inputs change 2 ns after a ring edge. The returned cycle is the ring
  // cycle in which the input rose.
  bit reset_phase_random = 1'b0;

  // A random reset phase keeps 0.15 ns clear of the ring edges and of the
  // reference edges 1.3 ns and 6.3 ns after them, so that the bench still
  // knows the ring cycle and the clocks see no tie.
  function automatic real reset_delay();
    real delay;
    if (!reset_phase_random) return 2.0;
    do delay = 0.3 + 0.1 * $urandom_range(93);
    while ((delay > 1.15 && delay < 1.45) || (delay > 6.15 && delay < 6.45));
    return delay;
  endfunction

  task automatic pulse_resets(input bit full, input bit ring, input int length_ns, output longint rise);
    int window;
    @(posedge ring_clk);
    #(reset_delay());
    window = window_fall.size();
    window_fall.push_back(ring_cycle);
    window_rise.push_back(OPEN);
    ring_open_cycle = OPEN;
    if (full) begin
      enter_core_reset();
      clock_cut_allowed = 1'b1;
      rst_n = 1'b0;
      ref_random = 1'b0;
      pll_control = '0;
    end
    if (ring) ring_rst_n = 1'b0;
    #(length_ns);
    if (full) rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
    rise = ring_cycle;
    window_rise[window] = rise;
    if (!rst_n || !ring_rst_n) ring_open_cycle = OPEN;
    else ring_open_cycle = rise + 2;
    if (full) begin
      leave_core_reset();
      fork
        track_pll_start();
      join_none
    end
  endtask

  // The sweep cannot start before the PLL output reaches the core, so the
  // beats that must be dropped run from there on.
  task automatic track_pll_start();
    int seen;
    seen = pll_starts;
    wait_pll_start(seen);
    if (pll_start_cycle + SWEEP_CYCLES > must_drop_until) must_drop_until = pll_start_cycle + SWEEP_CYCLES;
  endtask

  task automatic full_reset(input int length_ns, output longint rise);
    unsure = 1'b1;
    repeat (2) @(posedge ring_clk);
    pulse_resets(1'b1, 1'b0, length_ns, rise);
  endtask

  task automatic ring_reset(input int length_ns, output longint rise);
    pulse_resets(1'b0, 1'b1, length_ns, rise);
  endtask

  task automatic write_pll_control(input logic [15:0] value);
    pll_control = value;
    reg_write(0, ADDR_PLL_CONTROL, value);
  endtask

  // Soft reset through the ring. Beats are uncertain from the first write on,
  // and must be dropped from its return until the sweep can be over.
  task automatic soft_reset(input int hold_core_cycles);
    unsure = 1'b1;
    write_pll_control(pll_control | 16'h0002);
    enter_core_reset();
    wait_core_cycles(hold_core_cycles);
    leave_core_reset();
    write_pll_control(pll_control & ~16'h0002);
  endtask

  // Ready is polled only after the status copy has had time to follow the
  // reset, so a stale ready bit from before the reset cannot be taken.
  task automatic wait_ready(input int timeout_us);
    logic [15:0] value;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    repeat (40) @(posedge ring_clk);
    for (int hop = 1; hop <= 4; hop++) begin
      do begin
        reg_read(hop, ADDR_STATUS, value);
        if ($realtime > limit) begin
          report_error($sformatf("partition at hop %0d not ready after %0d us", hop, timeout_us));
          $display("BENCH FAIL");
          $finish;
        end
      end while (!value[0]);
    end
    unsure = 1'b0;
  endtask

  task automatic wait_lock(input int timeout_us);
    logic [15:0] value;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    do begin
      reg_read(0, ADDR_TOP_STATUS, value);
      if ($realtime > limit) begin
        report_error($sformatf("PLL not locked after %0d us", timeout_us));
        $display("BENCH FAIL");
        $finish;
      end
    end while (!value[0]);
  endtask

  task automatic adaptation_off();
    for (int hop = 1; hop <= 4; hop++) reg_write(hop, ADDR_CONTROL, 16'h0000);
    ref_random = 1'b1;
  endtask

  // Both resets are asserted as each run starts, so nothing at the ports is
  // judged before they have acted.
  int power_up_ns = 0;
  realtime fall_ns;

  task automatic start_up(input bit adapt_off);
    // The resets fall 1 ps into the run, since a simulator applies an
    // asynchronous reset only on its edge. Held low from time zero, they
    // would clear a reset synchronizer only at its first clock edge.
    #0.001;
    fall_ns = $realtime;
    window_fall.push_back(0);
    window_rise.push_back(OPEN);
    ring_open_cycle = OPEN;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    enter_core_reset();
    if (power_up_ns > 0) begin
      #(fall_ns + power_up_ns - $realtime);
    end else begin
      // About 130 ns, above the minimum of rst_n
      repeat (13) @(posedge ring_clk);
      #2;
    end
    clock_check_on = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    window_rise[window_rise.size() - 1] = ring_cycle;
    ring_open_cycle = ring_cycle + 2;
    leave_core_reset();
    fork
      track_pll_start();
    join_none
    wait_ready(100);
    if (adapt_off) adaptation_off();
    wait_core_cycles(16);
  endtask

  // Every register of every node at its reset value
  task automatic check_reset_values(input string what);
    reg_expect(0, ADDR_ID, ID_TOP, what);
    reg_expect(0, ADDR_PLL_CONTROL, 16'h0000, what);
    reg_expect(0, ADDR_PLL_CONFIG, PLL_CONFIG_RESET, what);
    reg_expect(0, ADDR_TOP_STATUS, 16'h0001, what);
    for (int hop = 1; hop <= 4; hop++) begin
      reg_expect(hop, ADDR_ID, ID_PARTITION, what);
      reg_expect(hop, ADDR_CONTROL, CONTROL_RESET, what);
      reg_expect(hop, ADDR_MU_SHIFT, MU_SHIFT_RESET, what);
      reg_expect(hop, ADDR_BOUND_GAIN, BOUND_GAIN_RESET, what);
      reg_expect(hop, ADDR_BOUND_FLOOR, BOUND_FLOOR_RESET, what);
      reg_expect(hop, ADDR_BOUND_CEILING, BOUND_CEILING_RESET, what);
      reg_expect(hop, ADDR_STATUS, 16'h0001, what);
      for (logic [7:0] address = ADDR_SYMBOLS; address <= ADDR_LATE_SELECTIONS; address++)
        reg_expect(hop, address, 16'h0000, what);
    end
  endtask

  // Configuration shadow of the four partitions
  logic [15:0] shadow [1:4][ADDR_CONTROL:ADDR_BOUND_CEILING];

  function automatic logic [15:0] config_mask(input logic [7:0] address);
    case (address)
      ADDR_CONTROL: return 16'h0001;
      ADDR_MU_SHIFT: return 16'h000F;
      ADDR_BOUND_GAIN: return 16'h000F;
      default: return 16'hFFFF;
    endcase
  endfunction

  task automatic reset_shadow();
    for (int hop = 1; hop <= 4; hop++) begin
      shadow[hop][ADDR_CONTROL] = CONTROL_RESET;
      shadow[hop][ADDR_MU_SHIFT] = MU_SHIFT_RESET;
      shadow[hop][ADDR_BOUND_GAIN] = BOUND_GAIN_RESET;
      shadow[hop][ADDR_BOUND_FLOOR] = BOUND_FLOOR_RESET;
      shadow[hop][ADDR_BOUND_CEILING] = BOUND_CEILING_RESET;
    end
  endtask

  task automatic write_config(input int hop, input logic [7:0] address, input logic [15:0] value);
    reg_write(hop, address, value);
    shadow[hop][address] = value & config_mask(address);
  endtask

  task automatic check_shadow(input string what);
    for (int hop = 1; hop <= 4; hop++)
      for (logic [7:0] address = ADDR_CONTROL; address <= ADDR_BOUND_CEILING; address++)
        reg_expect(hop, address, shadow[hop][address], what);
  endtask

  // Random configuration writes that leave adaptation off
  task automatic random_config_writes(input int count);
    int hop;
    logic [7:0] address;
    for (int index = 0; index < count; index++) begin
      hop = $urandom_range(1, 4);
      address = 8'($urandom_range(ADDR_MU_SHIFT, ADDR_BOUND_CEILING));
      write_config(hop, address, 16'($urandom));
      if ($urandom_range(2) == 0) reg_expect(hop, address, shadow[hop][address], "random configuration");
    end
  endtask

  // Read the four burst counters of every partition and compare the change
  // since the last snapshot with the bursts driven.
  logic [15:0] counter_base [1:4][4];

  task automatic read_counters(output logic [15:0] value [1:4][4]);
    for (int hop = 1; hop <= 4; hop++) begin
      reg_read(hop, ADDR_SYMBOLS, value[hop][0]);
      reg_read(hop, ADDR_SHORT_BURSTS, value[hop][1]);
      reg_read(hop, ADDR_LONG_BURSTS, value[hop][2]);
      reg_read(hop, ADDR_VALID_MISMATCH, value[hop][3]);
    end
  endtask

  task automatic snapshot_counters();
    repeat (20) @(posedge ring_clk);
    read_counters(counter_base);
    clear_counts();
  endtask

  task automatic check_counter_changes(input string what);
    logic [15:0] value [1:4][4];
    int expected [4];
    repeat (20) @(posedge ring_clk);
    read_counters(value);
    for (int hop = 1; hop <= 4; hop++) begin
      if (!counts_exact[hop - 1]) continue;
      expected[0] = count_symbols[hop - 1];
      expected[1] = count_short[hop - 1];
      expected[2] = count_long[hop - 1];
      expected[3] = count_mismatch[hop - 1];
      for (int index = 0; index < 4; index++)
        if (16'(value[hop][index] - counter_base[hop][index]) != 16'(expected[index]))
          report_error($sformatf("%s: counter %h of hop %0d went from %0d to %0d, expected a change of %0d",
                                 what, ADDR_SYMBOLS + index, hop, counter_base[hop][index], value[hop][index],
                                 expected[index]));
    end
  endtask

  // Channels 0 and 1 carry one long burst and channels 2 and 3 a train of
  // 3-beat bursts, so that beats and burst starts cover the end of a reset.
  task automatic short_burst_train(input int length);
    push_segment(0, length, 5);
    push_segment(1, length + 40, 5);
    for (int index = 0; index < (length + 400) / 5; index++) begin
      push_segment(2, 3, 2);
      push_segment(3, 3, 2);
    end
  endtask

  // Run: each reset alone in mid-traffic, with an access right after it
  task automatic run_reset_traffic();
    longint rise;
    int lost_id;
    int first_id;
    int read_id;
    bit returned;
    logic [31:0] reply;
    logic [15:0] value;
    longint bursts_at_send;
    longint bursts_at_return;
    longint bursts_at_end;
    longint low;
    longint high;

    start_up(1'b1);
    reset_shadow();
    for (int hop = 1; hop <= 4; hop++) shadow[hop][ADDR_CONTROL] = 16'h0000;
    for (int hop = 1; hop <= 4; hop++) begin
      write_config(hop, ADDR_MU_SHIFT, 16'(hop + 3));
      write_config(hop, ADDR_BOUND_GAIN, 16'(hop + 7));
      write_config(hop, ADDR_BOUND_FLOOR, 16'(16'h0020 + hop));
      write_config(hop, ADDR_BOUND_CEILING, 16'(16'h4000 + hop));
    end
    snapshot_counters();
    random_traffic = 1'b1;
    wait_core_cycles(1500);

    // Ring reset alone. Channels 1 to 3 carry a burst across it, and
    // channel 0 a single-beat burst every second cycle. A packet that enters
    // during the reset is lost. The one in the first cycle after it clears
    // short_bursts of partition 0, so a lost clear reads too high and a
    // repeated one too low, and a read follows with the one idle cycle.
    stop_traffic();
    for (int channel = 1; channel < 4; channel++) push_segment(channel, 700 + 40 * channel, 5);
    for (int index = 0; index < 500; index++) push_segment(0, 1, 1);
    wait_core_cycles(100);
    acquire_ring();
    fork
      ring_reset(30, rise);
      ring_send(make_packet(1'b0, 1, ADDR_MU_SHIFT, 16'h0000), 0, lost_id);
    join
    bursts_at_send = burst_count[0];
    ring_send(make_packet(1'b1, 1, ADDR_SHORT_BURSTS, 16'h0000), rise + 2, first_id);
    if (send_entry[first_id] != rise + 2) report_error("packet after the ring reset not sent in its first cycle");
    fork
      begin
        #60;
        bursts_at_return = burst_count[0];
      end
      ring_send(make_packet(1'b0, 2, ADDR_MU_SHIFT, 16'h0000), 0, read_id);
    join
    ring_wait(lost_id, returned, reply);
    if (returned) report_error("packet sent during the ring reset came back");
    ring_wait(first_id, returned, reply);
    if (!returned) report_error("write in the first cycle after the ring reset was lost");
    ring_wait(read_id, returned, reply);
    release_ring();
    if (!returned) report_error("read right after the ring reset was lost");
    else if (reply[15:0] !== shadow[2][ADDR_MU_SHIFT])
      report_error($sformatf("mu_shift read right after the ring reset is %h, expected %h", reply[15:0],
                             shadow[2][ADDR_MU_SHIFT]));
    wait_segments_done();
    bursts_at_end = burst_count[0];
    repeat (20) @(posedge ring_clk);
    reg_read(1, ADDR_SHORT_BURSTS, value);
    low = bursts_at_end - bursts_at_return - 2;
    high = bursts_at_end - bursts_at_send + 40;
    if (value < low || value > high)
      report_error($sformatf("short_bursts is %0d after a clear in the first cycle after the ring reset, expected %0d to %0d",
                             value, low, high));
    counts_exact[0] = 1'b0;
    check_shadow("after the ring reset");
    for (int hop = 1; hop <= 4; hop++) reg_expect(hop, ADDR_STATUS, 16'h0001, "after the ring reset");
    random_traffic = 1'b1;
    wait_core_cycles(500);
    stop_traffic();
    check_counter_changes("streams across the ring reset");

    // Soft reset alone, held while bursts keep arriving. Partition 3 adapts
    // unchecked before it.
    write_config(4, ADDR_CONTROL, 16'h0001);
    data_check_on[3] = 1'b0;
    random_traffic = 1'b1;
    wait_core_cycles(700);
    unsure = 1'b1;
    write_pll_control(16'h0002);
    enter_core_reset();
    reg_expect(3, ADDR_ID, ID_PARTITION, "during the soft reset");
    reg_expect(2, ADDR_MU_SHIFT, shadow[2][ADDR_MU_SHIFT], "during the soft reset");
    wait_core_cycles(300);
    stop_traffic();
    short_burst_train(500);
    wait_core_cycles(100);

    // Release, then a configuration write and a read in the next packet slots.
    // The write turns adaptation off in partition 3, which the bursts at the
    // end show.
    acquire_ring();
    leave_core_reset();
    pll_control = 16'h0000;
    ring_send(make_packet(1'b1, 0, ADDR_PLL_CONTROL, 16'h0000), 0, first_id);
    ring_send(make_packet(1'b1, 4, ADDR_CONTROL, 16'h0000), send_entry[first_id] + 5, lost_id);
    ring_send(make_packet(1'b0, 4, ADDR_BOUND_GAIN, 16'h0000), send_entry[lost_id] + 5, read_id);
    ring_wait(first_id, returned, reply);
    if (!returned) report_error("soft reset release was lost");
    ring_wait(lost_id, returned, reply);
    if (!returned) report_error("write right after the soft reset was lost");
    ring_wait(read_id, returned, reply);
    release_ring();
    if (!returned || reply[15:0] !== shadow[4][ADDR_BOUND_GAIN])
      report_error($sformatf("bound_gain read right after the soft reset is %h, expected %h", reply[15:0],
                             shadow[4][ADDR_BOUND_GAIN]));
    shadow[4][ADDR_CONTROL] = 16'h0000;
    random_traffic = 1'b1;
    wait_ready(20);
    data_check_on[3] = 1'b1;
    check_shadow("after the soft reset");
    reg_expect(4, ADDR_STATUS, 16'h0001, "after a write right after the soft reset");
    wait_core_cycles(1500);
    note("three bursts after the soft reset, adaptation off everywhere");
    three_bursts(4'b1111);

    // Full reset alone. The core clock falls back to the reference until
    // the PLL locks again, channels 0 and 1 carry a beat in the first cycle
    // after the reset and through the sweep, and the top's id is read in
    // the first ring cycle after it.
    stop_traffic();
    short_burst_train(1000);
    wait_core_cycles(50);
    fork
      full_reset(120, rise);
      begin
        repeat (2) @(posedge ring_clk);
        ring_send(make_packet(1'b0, 1, ADDR_ID, 16'h0000), 0, lost_id);
      end
    join
    reset_shadow();
    fork
      check_clock(REFERENCE_PERIOD_NS, 10, "after the full reset, before lock");
      begin
        ring_send(make_packet(1'b0, 0, ADDR_ID, 16'h0000), rise + 2, first_id);
        ring_wait(first_id, returned, reply);
        if (!returned || reply !== {8'b0100_0011, ADDR_ID, ID_TOP})
          report_error($sformatf("top id read in the first cycle after the full reset came back as %h", reply));
      end
    join
    ring_wait(lost_id, returned, reply);
    if (returned) report_error("packet sent during the full reset came back");
    reg_expect(0, ADDR_PLL_CONFIG, PLL_CONFIG_RESET, "after the full reset");
    check_shadow("after the full reset");
    wait_ready(100);
    check_clock(PLL_PERIOD_NS, 20, "after the full reset and lock");
    adaptation_off();
    for (int hop = 1; hop <= 4; hop++) shadow[hop][ADDR_CONTROL] = 16'h0000;
    random_traffic = 1'b1;
    wait_core_cycles(1500);
    wait_streams_drained();
  endtask

  // Run: minimum-length resets, alone and together, from a random state
  task automatic random_phase(input int cycles);
    random_traffic = 1'b1;
    fork
      wait_core_cycles(cycles);
      random_config_writes(6);
    join
  endtask

  // Every node's registers as the shadow holds them, after a core reset
  task automatic check_after_reset(input string what);
    reg_expect(0, ADDR_ID, ID_TOP, what);
    reg_expect(0, ADDR_PLL_CONTROL, 16'h0000, what);
    reg_expect(0, ADDR_PLL_CONFIG, PLL_CONFIG_RESET, what);
    reg_expect(0, ADDR_TOP_STATUS, 16'h0001, what);
    check_shadow(what);
    for (int hop = 1; hop <= 4; hop++) begin
      reg_expect(hop, ADDR_STATUS, 16'h0001, what);
      for (logic [7:0] address = ADDR_SYMBOLS; address <= ADDR_LATE_SELECTIONS; address++)
        reg_expect(hop, address, 16'h0000, what);
    end
  endtask

  // Write in the first ring cycle after a ring-domain reset that rose in rise
  task automatic write_first_cycle(input longint rise, input int hop, input logic [7:0] address,
                                   input logic [15:0] data, input string what);
    int id;
    bit returned;
    logic [31:0] reply;
    ring_send(make_packet(1'b1, hop, address, data), rise + 2, id);
    if (send_entry[id] != rise + 2) report_error($sformatf("%s: write not sent in the first cycle", what));
    ring_wait(id, returned, reply);
    if (!returned) report_error($sformatf("%s: write in the first cycle was lost", what));
    shadow[hop][address] = data & config_mask(address);
  endtask

  task automatic run_reset_minimum();
    longint rise;
    logic [15:0] value;

    // Power-up with both resets low for 120 ns
    power_up_ns = 120;
    start_up(1'b0);
    check_reset_values("after a 120 ns power-on reset");
    reg_expect(1, 8'h07, 16'h0000, "unused address");
    reg_expect(0, 8'h10, 16'h0000, "unused top address");
    reg_write(2, ADDR_ID, 16'h1234);
    reg_expect(2, ADDR_ID, ID_PARTITION, "write to id");
    reg_read(5, ADDR_ID, value);
    reg_read(7, ADDR_ID, value);
    adaptation_off();
    reset_shadow();
    for (int hop = 1; hop <= 4; hop++) shadow[hop][ADDR_CONTROL] = 16'h0000;

    // Counters against a burst of 2,148 beats with three reference gaps, a
    // short burst, a full one, and two reference beats with no receive beat
    snapshot_counters();
    for (int channel = 0; channel < 4; channel++) begin
      ref_invalid_beats[channel] = 3;
      push_segment(channel, 2148 + channel, 20);
      push_segment(channel, 5, 1500);
      push_segment(channel, 2048, 40);
      ref_extra_cycles[channel] = 0;
    end
    wait_segments_done();
    for (int channel = 0; channel < 4; channel++) ref_extra_cycles[channel] = 2;
    wait_core_cycles(20);
    check_counter_changes("known bursts");
    reg_write(3, ADDR_SYMBOLS, 16'h5555);
    reg_write(3, ADDR_VALID_MISMATCH, 16'h0000);
    repeat (20) @(posedge ring_clk);
    reg_expect(3, ADDR_SYMBOLS, 16'h0000, "counter cleared by a write");
    reg_expect(3, ADDR_VALID_MISMATCH, 16'h0000, "counter cleared by a write");

    // From here on every reset edge falls at a random point of the ring and
    // reference cycles.
    reset_phase_random = 1'b1;

    // Full reset alone. The first ring cycle after it carries a write that
    // turns adaptation off in partition 0, where the reset had turned it on,
    // and the three bursts at the end show that the core took it.
    random_phase(2500);
    stop_traffic();
    acquire_ring();
    full_reset(120, rise);
    reset_shadow();
    write_first_cycle(rise, 1, ADDR_CONTROL, 16'h0000, "after a 120 ns full reset");
    release_ring();
    wait_ready(100);
    check_after_reset("after a 120 ns full reset");
    for (int hop = 2; hop <= 4; hop++) write_config(hop, ADDR_CONTROL, 16'h0000);
    note("three bursts after the full reset, adaptation off everywhere");
    three_bursts(4'b1111);

    // Ring reset alone, with traffic running on and a write in the first
    // cycle after it
    random_phase(2500);
    wait_streams_drained();
    snapshot_counters();
    random_traffic = 1'b1;
    wait_core_cycles(300);
    acquire_ring();
    ring_reset(30, rise);
    write_first_cycle(rise, 3, ADDR_BOUND_FLOOR, 16'h0123, "after a 30 ns ring reset");
    release_ring();
    wait_core_cycles(300);
    wait_streams_drained();
    check_shadow("after a 30 ns ring reset");
    for (int hop = 1; hop <= 4; hop++) reg_expect(hop, ADDR_STATUS, 16'h0001, "after a 30 ns ring reset");
    check_counter_changes("across a 30 ns ring reset");

    // Both together, with a write in the first cycle after them
    random_phase(2500);
    stop_traffic();
    acquire_ring();
    pulse_resets(1'b1, 1'b1, 120, rise);
    reset_shadow();
    write_first_cycle(rise, 2, ADDR_MU_SHIFT, 16'h0007, "after 120 ns full and ring resets together");
    release_ring();
    wait_ready(100);
    check_after_reset("after 120 ns full and ring resets together");
    adaptation_off();
    for (int hop = 1; hop <= 4; hop++) shadow[hop][ADDR_CONTROL] = 16'h0000;

    // Ring reset leading the full reset by about 10 ns
    random_phase(2500);
    stop_traffic();
    unsure = 1'b1;
    repeat (2) @(posedge ring_clk);
    fork
      ring_reset(30, rise);
      begin
        @(posedge ring_clk);
        pulse_resets(1'b1, 1'b0, 120, rise);
      end
    join
    reset_shadow();
    wait_ready(100);
    check_reset_values("after overlapping 30 ns ring and 120 ns full resets");
    adaptation_off();
    for (int hop = 1; hop <= 4; hop++) shadow[hop][ADDR_CONTROL] = 16'h0000;

    // Soft reset of the shortest kind: set and cleared at once, with no
    // traffic, so every counter must read zero afterwards.
    random_phase(2500);
    stop_traffic();
    wait_core_cycles(40);
    soft_reset(0);
    wait_ready(20);
    check_after_reset("after the shortest soft reset");

    // Soft and ring resets together: a 30 ns ring reset between the two
    // writes of the shortest soft reset
    random_phase(2500);
    stop_traffic();
    wait_core_cycles(40);
    unsure = 1'b1;
    write_pll_control(16'h0002);
    enter_core_reset();
    acquire_ring();
    ring_reset(30, rise);
    release_ring();
    leave_core_reset();
    write_pll_control(16'h0000);
    wait_ready(20);
    check_after_reset("after soft and ring resets together");

    // Soft and full resets together: rst_n pulsed while the soft reset is
    // set, which also clears the soft reset bit
    random_phase(2500);
    stop_traffic();
    wait_core_cycles(40);
    unsure = 1'b1;
    write_pll_control(16'h0002);
    enter_core_reset();
    acquire_ring();
    pulse_resets(1'b1, 1'b0, 120, rise);
    release_ring();
    reset_shadow();
    wait_ready(100);
    check_reset_values("after soft and full resets together");
    adaptation_off();
    for (int hop = 1; hop <= 4; hop++) shadow[hop][ADDR_CONTROL] = 16'h0000;
    random_phase(1500);
    wait_streams_drained();
  endtask

  // Run: ring and soft resets at every ring cycle of a configuration transfer.
  // A write to a counter clears it, so a repeated write shows up as a count
  // that restarted late, and a lost one as a count that never restarted.
  task automatic run_config_transfer();
    longint rise;
    int id;
    int soft_id;
    bit returned;
    logic [31:0] reply;
    logic [15:0] value;
    logic [15:0] previous;
    longint bursts_at_send;
    longint bursts_at_return;
    longint bursts_at_end;
    longint low;
    longint high;
    longint base;
    longint base_late;
    int first_id;
    bit first_returned;
    logic [31:0] first_reply;

    start_up(1'b1);
    reset_shadow();
    for (int hop = 1; hop <= 4; hop++) shadow[hop][ADDR_CONTROL] = 16'h0000;

    // Counter clears on partition 0, single-beat bursts every second cycle
    channel_enable = 4'b0001;
    for (int offset = -1; offset <= 20; offset++) begin
      for (int index = 0; index < 400; index++) push_segment(0, 1, 1);
      wait_core_cycles(100);
      acquire_ring();
      @(posedge ring_clk);
      #0.5;
      bursts_at_send = burst_count[0];
      fork
        begin
          ring_send(make_packet(1'b1, 1, ADDR_SHORT_BURSTS, 16'h0000), 0, id);
          #60;
          bursts_at_return = burst_count[0];
          ring_wait(id, returned, reply);
        end
        begin
          repeat (offset + 1) @(posedge ring_clk);
          ring_reset(30, rise);
        end
      join
      release_ring();
      wait_segments_done();
      bursts_at_end = burst_count[0];
      repeat (20) @(posedge ring_clk);
      reg_read(1, ADDR_SHORT_BURSTS, value);
      low = bursts_at_end - bursts_at_return - 2;
      high = bursts_at_end - bursts_at_send + 40;
      if (value < low || (returned && value > high))
        report_error($sformatf("ring reset at offset %0d: short_bursts is %0d after the clear, expected %0d to %0d (packet %s)",
                               offset, value, low, high, returned ? "returned" : "lost, so any higher count too"));
      reg_expect(1, ADDR_STATUS, 16'h0001, $sformatf("ring reset at offset %0d", offset));
    end
    channel_enable = '1;

    // Configuration writes to partition 3, checked by reading back, and by a
    // second write that must be accepted, so no handshake is left hanging.
    previous = shadow[4][ADDR_MU_SHIFT];
    for (int offset = -2; offset <= 20; offset++) begin
      acquire_ring();
      fork
        ring_send(make_packet(1'b1, 4, ADDR_MU_SHIFT, 16'(offset & 15)), 0, id);
        begin
          @(posedge ring_clk);
          #0.5;
          repeat (offset + 1) @(posedge ring_clk);
          ring_reset(30, rise);
        end
      join
      ring_wait(id, returned, reply);
      release_ring();
      reg_read(4, ADDR_MU_SHIFT, value);
      if (returned ? value !== 16'(offset & 15) : (value !== 16'(offset & 15) && value !== previous))
        report_error($sformatf("ring reset at offset %0d: mu_shift reads %h after writing %h", offset, value,
                               offset & 15));
      previous = value;
      write_config(4, ADDR_BOUND_FLOOR, 16'(16'h0100 + offset));
      reg_expect(4, ADDR_BOUND_FLOOR, 16'(16'h0100 + offset), $sformatf("write after ring reset at offset %0d", offset));
      reg_expect(4, ADDR_STATUS, 16'h0001, $sformatf("ring reset at offset %0d", offset));
    end
    shadow[4][ADDR_MU_SHIFT] = previous;

    // Soft reset set at each cycle after the write, then held over it and
    // released at each cycle after the write.
    for (int offset = 5; offset <= 18; offset++) begin
      for (int release_case = 0; release_case < 2; release_case++) begin
        acquire_ring();
        if (release_case == 1) begin
          pll_control = 16'h0002;
          ring_op_unlocked(make_packet(1'b1, 0, ADDR_PLL_CONTROL, 16'h0002), reply);
        end
        ring_send(make_packet(1'b1, 4, ADDR_BOUND_GAIN, 16'((offset + release_case) & 15)), 0, id);
        pll_control = release_case == 1 ? 16'h0000 : 16'h0002;
        ring_send(make_packet(1'b1, 0, ADDR_PLL_CONTROL, pll_control), send_entry[id] + offset, soft_id);
        ring_wait(id, returned, reply);
        if (!returned) report_error("configuration write lost during a soft reset");
        ring_wait(soft_id, returned, reply);
        if (release_case == 0) begin
          pll_control = 16'h0000;
          ring_op_unlocked(make_packet(1'b1, 0, ADDR_PLL_CONTROL, 16'h0000), reply);
        end
        release_ring();
        shadow[4][ADDR_BOUND_GAIN] = 16'((offset + release_case) & 15);
        reg_expect(4, ADDR_BOUND_GAIN, shadow[4][ADDR_BOUND_GAIN],
                   $sformatf("soft reset %s at offset %0d", release_case ? "released" : "set", offset));
        write_config(4, ADDR_BOUND_FLOOR, 16'(16'h0200 + offset));
        reg_expect(4, ADDR_BOUND_FLOOR, 16'(16'h0200 + offset),
                   $sformatf("write after soft reset %s at offset %0d", release_case ? "released" : "set", offset));
        reg_read(4, ADDR_STATUS, value);
        if (value[1]) report_error($sformatf("write_overrun set after soft reset at offset %0d", offset));
      end
    end

    // Reads of a counter that climbs by one in every core cycle: channel 0
    // holds ref_valid high alone, so valid_mismatch of partition 0 counts
    // all the time. Bytes 2 and 3 of a reply carry one value of the
    // register, so successive reads never go back. The gaps between reads
    // vary, so that they meet the status handshake at every phase.
    channel_enable = 4'b0001;
    ref_extra_cycles[0] = 40000;
    wait_core_cycles(100);
    previous = 0;
    for (int index = 0; index < 100; index++) begin
      repeat (index % 5) @(posedge ring_clk);
      reg_read(1, ADDR_VALID_MISMATCH, value);
      if (value < previous) begin
        report_error($sformatf("valid_mismatch read as %h after %h while counting", value, previous));
        break;
      end
      previous = value;
    end
    ref_extra_cycles[0] = 0;
    wait_core_cycles(20);
    counts_exact = '0;

    // Status reads of partition 0 with a ring reset at every ring cycle from
    // the read's entry on. Channel 0 carries a single-beat burst every second
    // cycle, so short_bursts climbs all the time. A read that returns must
    // never go back, and the read after it must be fresh again, so the
    // status handshake keeps running through the reset.
    channel_enable = 4'b0001;
    base = burst_count[0];
    reg_write(1, ADDR_SHORT_BURSTS, 16'h0000);
    repeat (10) @(posedge ring_clk);
    base_late = burst_count[0];
    previous = 0;
    for (int offset = -2; offset <= 20; offset++) begin
      for (int index = 0; index < 300; index++) push_segment(0, 1, 1);
      wait_core_cycles(100);
      acquire_ring();
      fork
        ring_send(make_packet(1'b0, 1, ADDR_SHORT_BURSTS, 16'h0000), 0, id);
        begin
          @(posedge ring_clk);
          #0.5;
          repeat (offset + 1) @(posedge ring_clk);
          ring_reset(30, rise);
        end
      join
      ring_wait(id, returned, reply);
      release_ring();
      if (returned && (reply[15:0] < previous || reply[15:0] > burst_count[0] - base))
        report_error($sformatf("ring reset at offset %0d: short_bursts read as %0d, after %0d and with %0d bursts sent",
                               offset, reply[15:0], previous, burst_count[0] - base));
      if (returned) previous = reply[15:0];
      reg_expect(1, ADDR_STATUS, 16'h0001, $sformatf("status after a ring reset at offset %0d", offset));
      repeat (10) @(posedge ring_clk);
      low = burst_count[0] - base_late - 2;
      repeat (15) @(posedge ring_clk);
      reg_read(1, ADDR_SHORT_BURSTS, value);
      if (value < low || value < previous || value > burst_count[0] - base)
        report_error($sformatf("ring reset at offset %0d: short_bursts read as %0d afterwards, expected %0d to %0d",
                               offset, value, low > previous ? low : previous, burst_count[0] - base));
      previous = value;
      wait_segments_done();
    end

    // Status reads with the soft reset set at each ring cycle around them.
    // A read returns the count from before the reset or the cleared one, and
    // after the release the count restarts from zero.
    for (int offset = -12; offset <= 12; offset++) begin
      if (offset > -5 && offset < 5) continue;
      for (int index = 0; index < 400; index++) push_segment(0, 1, 1);
      wait_core_cycles(100);
      reg_read(1, ADDR_SHORT_BURSTS, value);
      previous = value;
      unsure = 1'b1;
      acquire_ring();
      pll_control = 16'h0002;
      if (offset < 0) begin
        ring_send(make_packet(1'b1, 0, ADDR_PLL_CONTROL, 16'h0002), 0, soft_id);
        ring_send(make_packet(1'b0, 1, ADDR_SHORT_BURSTS, 16'h0000), send_entry[soft_id] - offset, id);
      end else begin
        ring_send(make_packet(1'b0, 1, ADDR_SHORT_BURSTS, 16'h0000), 0, id);
        ring_send(make_packet(1'b1, 0, ADDR_PLL_CONTROL, 16'h0002), send_entry[id] + offset, soft_id);
      end
      ring_wait(id, returned, reply);
      if (!returned) report_error("status read lost during a soft reset");
      else if (reply[15:0] != 0 && reply[15:0] < previous)
        report_error($sformatf("soft reset at offset %0d: short_bursts read as %0d, after %0d", offset, reply[15:0],
                               previous));
      ring_wait(soft_id, returned, reply);
      release_ring();
      enter_core_reset();
      wait_core_cycles(20);
      reg_expect(1, ADDR_SHORT_BURSTS, 16'h0000, $sformatf("soft reset set at offset %0d", offset));
      leave_core_reset();
      base = burst_count[0];
      write_pll_control(16'h0000);
      wait_ready(20);
      reg_read(1, ADDR_SHORT_BURSTS, value);
      if (value > burst_count[0] - base)
        report_error($sformatf("soft reset at offset %0d: short_bursts read as %0d with %0d bursts sent since", offset,
                               value, burst_count[0] - base));
      wait_segments_done();
    end
    channel_enable = '1;

    // Full reset, alone and with the ring reset, at every ring cycle of a
    // configuration write and of a status read, at a random phase. A write
    // that entered before the reset is gone afterwards, and one that entered
    // after it stands. A second write must then be taken without an overrun,
    // so no handshake is left hanging. The PLL relocks behind these, and
    // every reset falls wherever it finds it.
    reset_phase_random = 1'b1;
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = -2; offset <= 20; offset++) begin
        acquire_ring();
        fork
          if (kind < 2) ring_send(make_packet(1'b1, 4, ADDR_MU_SHIFT, 16'(offset & 15)), 0, id);
          else ring_send(make_packet(1'b0, 1, kind == 2 ? ADDR_SHORT_BURSTS : ADDR_STATUS, 16'h0000), 0, id);
          begin
            @(posedge ring_clk);
            #0.5;
            repeat (offset + 1) @(posedge ring_clk);
            pulse_resets(1'b1, kind[0], 120, rise);
          end
        join
        ring_wait(id, returned, reply);
        if (kind == 2) begin
          ring_send(make_packet(1'b0, 1, ADDR_SHORT_BURSTS, 16'h0000), rise + 2, first_id);
          ring_wait(first_id, first_returned, first_reply);
          if (!first_returned || first_reply[15:0] !== 16'h0000)
            report_error($sformatf("short_bursts read in ring cycle %0d after a full reset is %h",
                                   send_entry[first_id] - rise, first_reply[15:0]));
        end
        release_ring();
        reset_shadow();
        if (send_entry[id] >= rise + 2) begin
          if (!returned) report_error($sformatf("packet sent after a full reset (offset %0d) was lost", offset));
          if (kind < 2) shadow[4][ADDR_MU_SHIFT] = 16'(offset & 15);
        end
        if (kind == 2 && returned && send_entry[id] >= rise + 2 && reply[15:0] !== 16'h0000)
          report_error($sformatf("full reset at offset %0d: short_bursts read as %h after it", offset, reply[15:0]));
        if (kind == 3 && returned && reply[15:0] !== 16'h0000 && reply[15:0] !== 16'h0001)
          report_error($sformatf("full reset at offset %0d: status read as %h", offset, reply[15:0]));
        reg_expect(4, ADDR_MU_SHIFT, shadow[4][ADDR_MU_SHIFT], $sformatf("full reset at offset %0d", offset));
        write_config(4, ADDR_BOUND_FLOOR, 16'(16'h0300 + offset));
        reg_expect(4, ADDR_BOUND_FLOOR, 16'(16'h0300 + offset),
                   $sformatf("write after a full reset at offset %0d", offset));
        reg_read(4, ADDR_STATUS, value);
        if (value[1]) report_error($sformatf("write_overrun set after a full reset at offset %0d", offset));
      end
    end
    reset_phase_random = 1'b0;
    wait_ready(100);
    adaptation_off();
    for (int hop = 1; hop <= 4; hop++) shadow[hop][ADDR_CONTROL] = 16'h0000;
    check_shadow("after the full reset sweeps");

    // The partitions still cancel after all that
    unsure = 1'b1;
    wait_ready(20);
    check_shadow("after the transfer sweeps");
    random_traffic = 1'b1;
    wait_core_cycles(1500);
    wait_streams_drained();
  endtask

  // Two configuration writes to one partition, the second one spacing ring
  // cycles after the first. A ring reset ahead of them clears write_overrun.
  task automatic spacing_trial(input int hop, input int spacing, output bit refused);
    int first_id;
    int second_id;
    bit returned;
    logic [31:0] reply;
    logic [15:0] value;
    logic [15:0] gain;
    longint rise;

    gain = 16'((shadow[hop][ADDR_BOUND_GAIN] + 1) & 15);
    acquire_ring();
    ring_reset(30, rise);
    ring_send(make_packet(1'b1, hop, ADDR_MU_SHIFT, 16'(spacing)), 0, first_id);
    ring_send(make_packet(1'b1, hop, ADDR_BOUND_GAIN, gain), send_entry[first_id] + spacing, second_id);
    if (send_entry[second_id] != send_entry[first_id] + spacing)
      report_error($sformatf("second write sent %0d ring cycles after the first, meant %0d",
                             send_entry[second_id] - send_entry[first_id], spacing));
    ring_wait(first_id, returned, reply);
    if (!returned) report_error("first write of a spacing trial was lost");
    ring_wait(second_id, returned, reply);
    if (!returned) report_error("second write of a spacing trial was lost");
    release_ring();
    shadow[hop][ADDR_MU_SHIFT] = 16'(spacing);

    repeat (10) @(posedge ring_clk);
    reg_read(hop, ADDR_STATUS, value);
    refused = value[1];
    if (!refused) shadow[hop][ADDR_BOUND_GAIN] = gain;
    reg_expect(hop, ADDR_MU_SHIFT, shadow[hop][ADDR_MU_SHIFT], "first write of a spacing trial");
    reg_expect(hop, ADDR_BOUND_GAIN, shadow[hop][ADDR_BOUND_GAIN],
               refused ? "write refused as an overrun" : "write accepted without an overrun");
  endtask

  // Reference edge positions in a ring cycle, in ns after the ring edge.
  // 0.0 puts both edges at one instant, which stands for a synchronizer
  // that resolves late.
  localparam int PHASES = 15;
  real phases [PHASES] = '{6.3, 0.0, 0.05, 0.5, 1.0, 2.0, 3.0, 4.0, 5.0, 6.0, 7.0, 8.0, 9.0, 9.5, 9.95};

  // Ring write spacing (start to start) that always completes
  localparam int SPACING_PLL = 5;
  localparam int SPACING_REFERENCE = 6;
  localparam int SPACING_HANDOVER = 11;

  // Spacing that a write needs when the first core edge after its request
  // comes gap_ns later, the core answers on the third edge and the answer
  // passes two ring flops. An edge that meets a ring edge counts as late.
  // A gap of one reference period gives SPACING_REFERENCE.
  function automatic int handshake_spacing(input real gap_ns);
    return int'($floor((gap_ns + 2.0 * REFERENCE_PERIOD_NS) / (2.0 * ring_half_ns))) + 3;
  endfunction

  // Two writes to the partition at hop, spacing ring cycles apart, around a
  // PLL stop, so that the first handshake meets the pause of the hand-over
  // back to the reference. With delay 0 the stop goes five ring cycles after
  // the first write, otherwise the first write goes delay cycles after the
  // stop. The PLL is released afterwards, and the trial ends when its output
  // has reached the core again.
  task automatic handover_trial(input int hop, input int delay, input int spacing, output bit refused);
    int stop_id;
    int first_id;
    int second_id;
    int seen;
    bit returned;
    logic [31:0] reply;
    logic [15:0] value;
    logic [15:0] gain;
    longint rise;

    gain = 16'((shadow[hop][ADDR_BOUND_GAIN] + 1) & 15);
    acquire_ring();
    ring_reset(30, rise);
    pll_control = 16'h0001;
    if (delay == 0) begin
      ring_send(make_packet(1'b1, hop, ADDR_MU_SHIFT, 16'(spacing & 15)), 0, first_id);
      ring_send(make_packet(1'b1, 0, ADDR_PLL_CONTROL, 16'h0001), send_entry[first_id] + 5, stop_id);
    end else begin
      ring_send(make_packet(1'b1, 0, ADDR_PLL_CONTROL, 16'h0001), 0, stop_id);
      ring_send(make_packet(1'b1, hop, ADDR_MU_SHIFT, 16'(spacing & 15)), send_entry[stop_id] + delay, first_id);
    end
    ring_send(make_packet(1'b1, hop, ADDR_BOUND_GAIN, gain), send_entry[first_id] + spacing, second_id);
    if (send_entry[second_id] != send_entry[first_id] + spacing)
      report_error("second write of a hand-over trial not sent at its cycle");
    ring_wait(first_id, returned, reply);
    if (!returned) report_error("first write of a hand-over trial was lost");
    ring_wait(stop_id, returned, reply);
    if (!returned) report_error("PLL stop of a hand-over trial was lost");
    ring_wait(second_id, returned, reply);
    if (!returned) report_error("second write of a hand-over trial was lost");
    release_ring();
    shadow[hop][ADDR_MU_SHIFT] = 16'(spacing & 15);

    repeat (20) @(posedge ring_clk);
    reg_read(hop, ADDR_STATUS, value);
    refused = value[1];
    if (!refused) shadow[hop][ADDR_BOUND_GAIN] = gain;
    reg_expect(hop, ADDR_MU_SHIFT, shadow[hop][ADDR_MU_SHIFT], "first write of a hand-over trial");
    reg_expect(hop, ADDR_BOUND_GAIN, shadow[hop][ADDR_BOUND_GAIN],
               refused ? "write refused as an overrun" : "write accepted without an overrun");

    seen = pll_starts;
    write_pll_control(16'h0000);
    wait_pll_start(seen);
  endtask

  // Lock drops at every phase of the PLL clock
  // Each drop delays one reference edge so that the PLL model drops lock
  // there, and the steps move that edge across the PLL period. The bench
  // cannot see the PLL gate's enable, so it judges it by the pulses: if the
  // PLL pulses stop at the first rising edge after the lock fall and that
  // edge comes less than 100 ps later, the enable has moved inside the
  // gate's setup window (57 to 99 ps for ICGx1 at SS). The core must be
  // held in reset with the streams drained.
  localparam int LOCK_DROP_PHASES = 25;
  localparam real ENABLE_SETUP_NS = 0.1;

  task automatic lock_drop_sweep();
    realtime reference_rise;
    realtime lock_fall;
    realtime next_edge;
    real phase;
    real offset;
    real stretch;
    real shift;
    real pll_pause_max;
    real reference_pause_min;
    real reference_pause_max;
    int returns;
    int seen;
    int window_hits;

    note($sformatf("lock drops at %0d phases of the PLL clock", LOCK_DROP_PHASES));
    shift = 0.0;
    window_hits = 0;
    pll_pause_max = 0.0;
    reference_pause_min = 1000.0;
    reference_pause_max = 0.0;
    for (int step = 0; step < LOCK_DROP_PHASES; step++) begin
      phase = (step + 0.25) * PLL_PERIOD_NS / LOCK_DROP_PHASES;
      returns = reference_returns;
      seen = pll_starts;

      // Late reference edge, phase after a PLL rising edge
      @(posedge pll_ref_clk);
      reference_rise = $realtime;
      offset = reference_rise + REFERENCE_PERIOD_NS - clock_rise;
      offset = offset - PLL_PERIOD_NS * $floor(offset / PLL_PERIOD_NS);
      stretch = phase - offset;
      while (stretch < 0.2) stretch = stretch + PLL_PERIOD_NS;
      reference_stretch_ns = stretch;
      lock_fall = reference_rise + REFERENCE_PERIOD_NS + stretch;
      shift = shift + stretch;

      // Back to the reference
      repeat (20) begin
        if (reference_returns > returns) break;
        @(posedge pll_ref_clk);
      end
      if (reference_returns == returns) begin
        report_error($sformatf("no return to the reference after the lock fall at %0.3f ns", lock_fall));
        return;
      end
      next_edge = pll_last_rise + PLL_PERIOD_NS;
      if (next_edge > lock_fall - CLOCK_TOLERANCE_NS && next_edge - lock_fall < ENABLE_SETUP_NS) begin
        window_hits++;
        report_error($sformatf("lock fell %0.3f ns after a PLL rising edge, and the PLL pulses stopped at the next edge %0.3f ns later, inside the clock gate's enable setup",
                               phase, next_edge - lock_fall));
      end
      if (reference_pause < reference_pause_min) reference_pause_min = reference_pause;
      if (reference_pause > reference_pause_max) reference_pause_max = reference_pause;

      // Relock and back to the PLL
      repeat (60) begin
        if (pll_starts > seen) break;
        @(posedge pll_ref_clk);
      end
      if (pll_starts == seen) begin
        report_error($sformatf("no return to the PLL after the lock fall at %0.3f ns", lock_fall));
        return;
      end
      if (pll_pause > pll_pause_max) pll_pause_max = pll_pause;
      check_clock(PLL_PERIOD_NS, 10, $sformatf("after the lock drop at phase %0.3f ns", phase));
    end
    note($sformatf("%0d lock drops, %0d inside the gate's setup window; pauses %0.3f to %0.3f ns back to the reference, at most %0.3f ns to the PLL",
                   LOCK_DROP_PHASES, window_hits, reference_pause_min, reference_pause_max, pll_pause_max));

    // The reference now lags the ring by the stretches
    ring_phase_ns = ring_phase_ns + shift;
    ring_phase_ns = ring_phase_ns - 10.0 * $floor(ring_phase_ns / 10.0);
    set_ring_phase(6.3);
  endtask

  // Three full bursts on every channel. Channels in checked must leave all
  // three unchanged. The others must leave the first two unchanged, since
  // the first adapts nothing and the second reads cleared coefficients.
  task automatic three_bursts(input bit [3:0] checked);
    stop_traffic();
    wait_core_cycles(LATENCY + 4);
    ref_random = 1'b1;
    data_check_on = '1;
    for (int channel = 0; channel < 4; channel++) begin
      push_segment(channel, 2048, 1000);
      push_segment(channel, 2048, 20);
    end
    wait_segments_done();
    data_check_on = checked;
    for (int channel = 0; channel < 4; channel++) push_segment(channel, 2048, 20);
    wait_segments_done();
    wait_core_cycles(LATENCY + 4);
    data_check_on = '1;
  endtask

  // Run: the clock switch, PLL configuration, a PLL reset in mid-traffic,
  // lock drops at every phase and the ring write spacing on either clock
  task automatic run_pll_lock();
    logic [15:0] value;
    longint rise;
    int first_id;
    int second_id;
    int seen;
    int minimum;
    int worst;
    int refused_phase;
    int refused_spacing;
    int worst_after_stop;
    int bound;
    real gap_longest;
    string placement;
    bit refused;
    bit returned;
    logic [31:0] reply;

    // The reference reaches the core from power-up until lock
    fork
      start_up(1'b1);
      begin
        wait (clock_check_on);
        check_clock(REFERENCE_PERIOD_NS, 20, "power-up, before lock");
      end
    join
    check_clock(PLL_PERIOD_NS, 50, "after lock");
    reset_shadow();

    // Adapt unchecked for nine symbols, so that the rotation reaches the
    // upper blocks and both memories and the masks hold data before the
    // core reset.
    for (int hop = 1; hop <= 4; hop++) reg_write(hop, ADDR_CONTROL, 16'h0001);
    data_check_on = '0;
    for (int channel = 0; channel < 4; channel++)
      for (int index = 0; index < 9; index++) push_segment(channel, 2048, 900 + 10 * channel);
    wait_segments_done();
    random_traffic = 1'b1;
    wait_core_cycles(500);

    // Ignored while the PLL runs
    reg_write(0, ADDR_PLL_CONFIG, 16'h008A);
    reg_expect(0, ADDR_PLL_CONFIG, PLL_CONFIG_RESET, "PLL configuration written while running");
    write_config(2, ADDR_CONTROL, 16'h0000);
    wait_core_cycles(500);

    // PLL reset in mid-traffic. The last PLL pulse may be cut, then the
    // reference takes over, and from its third edge the core is in reset.
    note("PLL reset in mid-traffic");
    unsure = 1'b1;
    write_pll_control(16'h0001);
    enter_core_reset();
    wait_core_cycles(3);
    out_low_forced = 1'b1;
    check_clock(REFERENCE_PERIOD_NS, 20, "PLL in reset");
    reg_expect(0, ADDR_TOP_STATUS, 16'h0000, "lock with the PLL in reset");

    // The configuration handshake runs on the reference clock. The spacing
    // is swept over the reference phase, and every spacing from
    // SPACING_REFERENCE on must complete.
    note("ring write spacing with the PLL in reset");
    worst = 0;
    refused_phase = -1;
    refused_spacing = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      set_ring_phase(phases[phase]);
      minimum = 0;
      for (int spacing = 9; spacing >= SPACING_PLL; spacing--) begin
        spacing_trial(2, spacing, refused);
        if (refused && minimum == 0) minimum = spacing + 1;
        if (refused && spacing >= SPACING_REFERENCE)
          report_error($sformatf("write %0d ring cycles after another refused with the PLL in reset (phase %0.2f ns)",
                                 spacing, phases[phase]));
        if (refused) begin
          refused_phase = phase;
          refused_spacing = spacing;
        end
      end
      if (minimum == 0) minimum = SPACING_PLL;
      if (minimum > worst) worst = minimum;
      note($sformatf("reference edge %0.2f ns after the ring edge: writes complete from %0d ring cycles apart",
                     phases[phase], minimum));
    end
    note($sformatf("with the PLL in reset, writes complete from %0d ring cycles apart at every phase", worst));
    if (worst < SPACING_REFERENCE)
      report_error($sformatf("every write %0d ring cycles apart completed, so the stated spacing of %0d is not the limit",
                             worst, SPACING_REFERENCE));
    if (handshake_spacing(REFERENCE_PERIOD_NS) != worst)
      report_error($sformatf("the handshake count gives %0d ring cycles on the reference, the runs %0d",
                             handshake_spacing(REFERENCE_PERIOD_NS), worst));

    // Leave one refused write standing across the relock
    if (refused_phase >= 0) begin
      set_ring_phase(phases[refused_phase]);
      spacing_trial(2, refused_spacing, refused);
      if (!refused)
        report_error($sformatf("write %0d ring cycles apart at phase %0.2f ns no longer refused", refused_spacing,
                               phases[refused_phase]));
    end
    set_ring_phase(6.3);

    // Taken by the core on the reference clock while it is in reset
    write_config(1, ADDR_CONTROL, 16'h0000);

    // Taken while the PLL is in reset
    reg_write(0, ADDR_PLL_CONFIG, 16'h008A);
    reg_expect(0, ADDR_PLL_CONFIG, 16'h008A, "PLL configuration written in reset");
    reg_write(0, ADDR_PLL_CONFIG, PLL_CONFIG_RESET);
    reg_expect(0, ADDR_PLL_CONFIG, PLL_CONFIG_RESET, "PLL configuration written in reset");
    for (int hop = 1; hop <= 4; hop++)
      for (logic [7:0] address = ADDR_SYMBOLS; address <= ADDR_LATE_SELECTIONS; address++)
        reg_expect(hop, address, 16'h0000, "counters with the PLL in reset");

    // Only bursts shorter than a symbol follow, so no selection is made and
    // the masks stay clear until the checks after relock. They run on
    // across the release and the sweep.
    stop_traffic();
    short_burst_train(2000);
    wait_core_cycles(20);

    // Release, with a configuration write in the next ring cycle. The core
    // leaves reset once the PLL output has reached it.
    note("PLL released");
    seen = pll_starts;
    acquire_ring();
    pll_control = 16'h0000;
    ring_send(make_packet(1'b1, 0, ADDR_PLL_CONTROL, 16'h0000), 0, first_id);
    ring_send(make_packet(1'b1, 3, ADDR_CONTROL, 16'h0000), send_entry[first_id] + 5, second_id);
    ring_wait(first_id, returned, reply);
    if (!returned) report_error("PLL release was lost");
    ring_wait(second_id, returned, reply);
    if (!returned) report_error("write in the first cycle after the PLL release was lost");
    release_ring();
    shadow[3][ADDR_CONTROL] = 16'h0000;
    wait_pll_start(seen);
    out_low_forced = 1'b0;
    leave_core_reset();
    check_clock(PLL_PERIOD_NS, 50, "after relock");
    wait_lock(50);
    wait_ready(20);
    reg_read(2, ADDR_STATUS, value);
    if (value !== (refused_phase >= 0 ? 16'h0003 : 16'h0001))
      report_error($sformatf("status of hop 2 after relock is %h", value));
    check_shadow("after relock");

    // Channels 0 to 2 had adaptation turned off before, during and right
    // after the PLL reset, so all three bursts must leave unchanged.
    note("three bursts after relock, adaptation on in channel 3 only");
    three_bursts(4'b0111);

    // Soft reset to clear the adapted coefficients, then check again
    adaptation_off();
    for (int hop = 1; hop <= 4; hop++) shadow[hop][ADDR_CONTROL] = 16'h0000;
    wait_core_cycles(LATENCY + 4);
    soft_reset(100);
    wait_ready(20);
    note("soft reset done, adaptation off");
    data_check_on = '1;
    random_traffic = 1'b1;

    // Writes whose handshake meets the hand-over back to the reference. The
    // spacing grows until the second write is taken, and no placement may
    // need more than SPACING_HANDOVER. Every hop and placement is tried at
    // 6.3 ns and 0 ns. The two that come nearest the start of the pause, a
    // stop between two writes to hop 4 and a first write to hop 1 five
    // cycles after the stop, are tried at every phase.
    note("ring write spacing across the hand-over to the reference");
    stop_traffic();
    wait_streams_drained();
    unsure = 1'b1;
    enter_core_reset();
    worst = 0;
    worst_after_stop = 0;
    gap_longest = 0.0;
    for (int phase = 0; phase < PHASES; phase++) begin
      set_ring_phase(phases[phase]);
      for (int hop = 1; hop <= 4; hop++) begin
        for (int delay = 0; delay <= 6; delay++) begin
          if (delay > 0 && delay < 5) continue;
          if (phase >= 2 && !(hop == 4 && delay == 0) && !(hop == 1 && delay == 5)) continue;
          placement = delay == 0 ? "stop between the writes" : $sformatf("first write %0d after the stop", delay);
          minimum = 0;
          for (int spacing = delay == 0 ? 10 : SPACING_PLL; spacing <= 20 && minimum == 0; spacing++) begin
            reference_gap = 0.0;
            handover_trial(hop, delay, spacing, refused);
            if (reference_gap == 0.0) report_error("no hand-over back to the reference in a hand-over trial");
            if (reference_gap > gap_longest) gap_longest = reference_gap;
            if (!refused) minimum = spacing;
          end
          if (minimum == 0) report_error($sformatf("writes to hop %0d refused at every spacing", hop));
          if (minimum > SPACING_HANDOVER)
            report_error($sformatf("hop %0d, %s, reference edge %0.2f ns after the ring edge: writes complete from %0d ring cycles apart, the stated spacing is %0d",
                                   hop, placement, ring_phase_ns, minimum, SPACING_HANDOVER));
          if (minimum > worst) worst = minimum;
          if (delay > 0 && minimum > worst_after_stop) worst_after_stop = minimum;
          note($sformatf("reference edge %0.2f ns after the ring edge, hop %0d, %s: writes complete from %0d apart",
                         ring_phase_ns, hop, placement, minimum));
        end
      end
    end
    set_ring_phase(6.3);
    note($sformatf("across the hand-over, writes complete from %0d ring cycles apart, from %0d with the stop ahead of both",
                   worst, worst_after_stop));

    // The ring's fixed delays keep every write that the ports can place
    // clear of the first ring cycle of the pause. A write whose request
    // follows the last PLL edge there needs the figure below, which the
    // stated spacing must equal, and the ports must come within one cycle.
    bound = handshake_spacing(gap_longest);
    note($sformatf("longest gap at the hand-over %0.3f ns, so a request right after the last PLL edge needs %0d ring cycles",
                   gap_longest, bound));
    if (bound != SPACING_HANDOVER)
      report_error($sformatf("a write at the start of the %0.3f ns hand-over gap needs %0d ring cycles, the stated spacing is %0d",
                             gap_longest, bound, SPACING_HANDOVER));
    if (worst < SPACING_HANDOVER - 1)
      report_error($sformatf("writes across the hand-over complete from %0d ring cycles apart, more than one below the stated %0d",
                             worst, SPACING_HANDOVER));
    leave_core_reset();
    wait_ready(20);
    data_check_on = '1;
    random_traffic = 1'b1;

    // With the PLL running, writes five ring cycles apart complete at every phase
    for (int phase = 0; phase < PHASES; phase++) begin
      set_ring_phase(phases[phase]);
      spacing_trial(2, SPACING_PLL, refused);
      if (refused)
        report_error($sformatf("write %0d ring cycles after another refused with the PLL running (phase %0.2f ns)",
                               SPACING_PLL, phases[phase]));
    end
    set_ring_phase(6.3);

    // Lock drops, then a multiplier of 1, which runs the core at the
    // reference rate on the PLL, so writes need SPACING_REFERENCE there too
    stop_traffic();
    wait_streams_drained();
    unsure = 1'b1;
    enter_core_reset();
    lock_drop_sweep();
    note("ring write spacing with the PLL at a multiplier of 1");
    write_pll_control(16'h0001);
    reg_write(0, ADDR_PLL_CONFIG, 16'h0041);
    write_pll_control(16'h0000);
    wait_lock(20);
    check_clock(REFERENCE_PERIOD_NS, 20, "PLL at a multiplier of 1");
    worst = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      set_ring_phase(phases[phase]);
      minimum = SPACING_PLL;
      for (int spacing = SPACING_REFERENCE; spacing >= SPACING_PLL; spacing--) begin
        spacing_trial(2, spacing, refused);
        if (refused && minimum == SPACING_PLL) minimum = spacing + 1;
        if (refused && spacing >= SPACING_REFERENCE)
          report_error($sformatf("write %0d ring cycles after another refused at a multiplier of 1 (phase %0.2f ns)",
                                 spacing, phases[phase]));
        if (refused && spacing < SPACING_REFERENCE)
          note($sformatf("reference edge %0.2f ns after the ring edge: write %0d ring cycles apart refused at a multiplier of 1",
                         phases[phase], spacing));
      end
      if (minimum > worst) worst = minimum;
    end
    set_ring_phase(6.3);
    note($sformatf("at a multiplier of 1, writes complete from %0d ring cycles apart at every phase", worst));
    if (worst < SPACING_REFERENCE)
      report_error($sformatf("every write %0d ring cycles apart completed at a multiplier of 1, the stated spacing is %0d",
                             worst, SPACING_REFERENCE));

    // Back to the reset configuration
    write_pll_control(16'h0001);
    reg_write(0, ADDR_PLL_CONFIG, PLL_CONFIG_RESET);
    seen = pll_starts;
    write_pll_control(16'h0000);
    wait_pll_start(seen);
    leave_core_reset();
    check_clock(PLL_PERIOD_NS, 50, "after a multiplier of 1");
    wait_ready(20);
    data_check_on = '1;
    random_traffic = 1'b1;

    // A ring reset clears the overrun flag and keeps the configuration
    ring_reset(30, rise);
    reg_expect(2, ADDR_STATUS, 16'h0001, "after the ring reset");
    check_shadow("after the ring reset");
    wait_core_cycles(1000);
    wait_streams_drained();
  endtask

  // Run: counter clears read back at every ring spacing, on either clock
  function automatic string counter_name(input logic [7:0] address);
    case (address)
      ADDR_SYMBOLS: return "symbols";
      ADDR_SHORT_BURSTS: return "short_bursts";
      ADDR_LONG_BURSTS: return "long_bursts";
      ADDR_VALID_MISMATCH: return "valid_mismatch";
      ADDR_LATE_SELECTIONS: return "late_selections";
      default: return $sformatf("register %h", address);
    endcase
  endfunction

  // Events for one counter of the partition at hop, on that partition's own
  // channel: short bursts of three beats, or cycles with ref_valid high
  // alone. The counter must have moved by exactly count once they are over.
  task automatic count_events(input int hop, input logic [7:0] address, input int count, output logic [15:0] value);
    logic [15:0] base;
    reg_read(hop, address, base);
    if (address == ADDR_VALID_MISMATCH) begin
      ref_extra_cycles[hop - 1] = count;
      wait (ref_extra_cycles[hop - 1] == 0);
    end else begin
      for (int index = 0; index < count; index++) push_segment(hop - 1, 3, 2);
      wait_segments_done();
    end
    repeat (20) @(posedge ring_clk);
    reg_read(hop, address, value);
    if (value !== 16'(base + count))
      report_error($sformatf("hop %0d %s went from %0d to %0d after %0d events", hop, counter_name(address), base,
                             value, count));
  endtask

  // Send a packet in exactly ring cycle start
  task automatic send_at(input logic [31:0] packet, input longint start, output int id);
    ring_send(packet, start, id);
    if (send_entry[id] != start)
      report_error($sformatf("ring packet %h entered in ring cycle %0d, meant %0d", packet, send_entry[id], start));
  endtask

  task automatic take_reply(input int id, output logic [15:0] value);
    bit returned;
    logic [31:0] reply;
    ring_wait(id, returned, reply);
    value = 'x;
    if (!returned) begin
      report_error($sformatf("ring packet %h sent in ring cycle %0d was lost", send_packet[id], send_entry[id]));
    end else begin
      check_reply(send_packet[id], reply, !send_packet[id][31]);
      value = reply[15:0];
    end
  endtask

  // A cleared counter stays at zero with no traffic, and the clear was not
  // taken for an overrun
  task automatic check_cleared(input int hop, input logic [7:0] address, input string what);
    repeat (20) @(posedge ring_clk);
    reg_expect(hop, address, 16'h0000, what);
    reg_expect(hop, ADDR_STATUS, 16'h0001, what);
  endtask

  // One clear and one read per spacing from 5 to 15 ring cycles, each on
  // the next partition, with the counter and the reference phase changing
  // too. Spacing 5 on short_bursts of hop 1 after 20 bursts comes first.
  task automatic clear_spacing_sweep(input string clock, input int short_growth, input int mismatch_first,
                                     input int mismatch_growth);
    int step;
    int hop;
    int count;
    int clear_id;
    int read_id;
    logic [7:0] address;
    logic [15:0] old_count;
    logic [15:0] value;

    for (int spacing = 5; spacing <= 15; spacing++) begin
      step = spacing - 5;
      hop = 1 + step % 4;
      address = (step + step / 4) % 2 == 1 ? ADDR_VALID_MISMATCH : ADDR_SHORT_BURSTS;
      count = address == ADDR_SHORT_BURSTS ? 20 + short_growth * step : mismatch_first + mismatch_growth * step;
      set_ring_phase(phases[step % PHASES]);
      count_events(hop, address, count, old_count);

      acquire_ring();
      ring_send(make_packet(1'b1, hop, address, 16'($urandom)), 0, clear_id);
      send_at(make_packet(1'b0, hop, address, 16'h0000), send_entry[clear_id] + spacing, read_id);
      take_reply(clear_id, value);
      take_reply(read_id, value);
      release_ring();
      if (value !== 16'h0000)
        report_error($sformatf("%s: hop %0d %s read as %0d by a read %0d ring cycles after its clear (%0d before it)",
                               clock, hop, counter_name(address), value, spacing, old_count));
      check_cleared(hop, address, $sformatf("%s, clear and read %0d apart", clock, spacing));
    end
    set_ring_phase(6.3);
  endtask

  // Clears of short_bursts and then valid_mismatch of one partition, spacing
  // ring cycles apart, with a read of each right behind them. An overrun
  // leaves valid_mismatch as it was. A ring reset ahead of them clears
  // write_overrun.
  task automatic double_clear(input int hop, input int spacing, input int count, input string clock,
                              output bit refused);
    int first_id;
    int second_id;
    int second_read_id;
    int first_read_id;
    longint rise;
    logic [15:0] first_before;
    logic [15:0] second_before;
    logic [15:0] first_value;
    logic [15:0] second_value;
    logic [15:0] expected;
    logic [15:0] status;
    logic [15:0] ignored;
    string outcome;

    count_events(hop, ADDR_SHORT_BURSTS, count, first_before);
    count_events(hop, ADDR_VALID_MISMATCH, 3 * count, second_before);

    acquire_ring();
    ring_reset(30, rise);
    ring_send(make_packet(1'b1, hop, ADDR_SHORT_BURSTS, 16'($urandom)), 0, first_id);
    send_at(make_packet(1'b1, hop, ADDR_VALID_MISMATCH, 16'($urandom)), send_entry[first_id] + spacing, second_id);
    send_at(make_packet(1'b0, hop, ADDR_VALID_MISMATCH, 16'h0000), send_entry[second_id] + 5, second_read_id);
    send_at(make_packet(1'b0, hop, ADDR_SHORT_BURSTS, 16'h0000), send_entry[second_read_id] + 5, first_read_id);
    take_reply(first_id, ignored);
    take_reply(second_id, ignored);
    take_reply(second_read_id, second_value);
    take_reply(first_read_id, first_value);
    release_ring();

    repeat (10) @(posedge ring_clk);
    reg_read(hop, ADDR_STATUS, status);
    refused = status[1];
    expected = 16'h0000;
    outcome = "taken";
    if (refused) begin
      expected = second_before;
      outcome = "overrun";
    end
    if (first_value !== 16'h0000)
      report_error($sformatf("%s: hop %0d short_bursts read as %0d after its clear and a second clear %0d ring cycles later (%0d before it)",
                             clock, hop, first_value, spacing, first_before));
    if (second_value !== expected)
      report_error($sformatf("%s: hop %0d valid_mismatch read as %0d after a clear %0d ring cycles behind another, expected %0d (%s, %0d before it)",
                             clock, hop, second_value, spacing, expected, outcome, second_before));
    repeat (20) @(posedge ring_clk);
    reg_expect(hop, ADDR_SHORT_BURSTS, 16'h0000, $sformatf("%s, first of two clears %0d apart", clock, spacing));
    reg_expect(hop, ADDR_VALID_MISMATCH, expected, $sformatf("%s, second of two clears %0d apart", clock, spacing));
  endtask

  // A clear, then a soft reset offset ring cycles after it and a read five
  // cycles after that. The soft reset clears the counters too, so every read
  // must give 0.
  task automatic clear_soft_reset(input int hop, input logic [7:0] address, input int count, input int offset,
                                  input string clock);
    int clear_id;
    int soft_id;
    int read_id;
    logic [15:0] old_count;
    logic [15:0] value;
    logic [15:0] ignored;

    count_events(hop, address, count, old_count);
    unsure = 1'b1;
    acquire_ring();
    ring_send(make_packet(1'b1, hop, address, 16'($urandom)), 0, clear_id);
    pll_control = pll_control | 16'h0002;
    send_at(make_packet(1'b1, 0, ADDR_PLL_CONTROL, pll_control), send_entry[clear_id] + offset, soft_id);
    send_at(make_packet(1'b0, hop, address, 16'h0000), send_entry[soft_id] + 5, read_id);
    take_reply(clear_id, ignored);
    take_reply(soft_id, ignored);
    take_reply(read_id, value);
    release_ring();
    enter_core_reset();
    if (value !== 16'h0000)
      report_error($sformatf("%s: hop %0d %s read as %0d after its clear and a soft reset %0d ring cycles later (%0d before it)",
                             clock, hop, counter_name(address), value, offset, old_count));

    repeat (20) @(posedge ring_clk);
    reg_expect(hop, address, 16'h0000, $sformatf("%s, soft reset %0d after a clear, held", clock, offset));
    leave_core_reset();
    write_pll_control(pll_control & ~16'h0002);
    wait_ready(20);
    check_cleared(hop, address, $sformatf("%s, soft reset %0d after a clear, released", clock, offset));
  endtask

  // A clear, then a PLL stop offset ring cycles after it and reads five and
  // ten cycles after the stop, while the clock goes back to the reference.
  // The PLL restarts with restart_config, and the run goes on once the
  // partitions are ready again.
  task automatic clear_pll_stop(input int hop, input logic [7:0] address, input int count, input int offset,
                                input logic [15:0] restart_config, input string clock);
    int clear_id;
    int stop_id;
    int first_read_id;
    int second_read_id;
    logic [15:0] old_count;
    logic [15:0] first_value;
    logic [15:0] second_value;
    logic [15:0] ignored;

    count_events(hop, address, count, old_count);
    unsure = 1'b1;
    acquire_ring();
    ring_send(make_packet(1'b1, hop, address, 16'($urandom)), 0, clear_id);
    pll_control = 16'h0001;
    send_at(make_packet(1'b1, 0, ADDR_PLL_CONTROL, 16'h0001), send_entry[clear_id] + offset, stop_id);
    send_at(make_packet(1'b0, hop, address, 16'h0000), send_entry[stop_id] + 5, first_read_id);
    send_at(make_packet(1'b0, hop, address, 16'h0000), send_entry[first_read_id] + 5, second_read_id);
    take_reply(clear_id, ignored);
    take_reply(stop_id, ignored);
    take_reply(first_read_id, first_value);
    take_reply(second_read_id, second_value);
    release_ring();
    enter_core_reset();
    if (first_value !== 16'h0000 || second_value !== 16'h0000)
      report_error($sformatf("%s: hop %0d %s read as %0d and %0d after its clear and a PLL stop %0d ring cycles later (%0d before it)",
                             clock, hop, counter_name(address), first_value, second_value, offset, old_count));

    repeat (20) @(posedge ring_clk);
    reg_expect(hop, address, 16'h0000, $sformatf("%s, PLL stop %0d after a clear, PLL in reset", clock, offset));
    reg_write(0, ADDR_PLL_CONFIG, restart_config);
    reg_expect(0, ADDR_PLL_CONFIG, restart_config, "PLL configuration written in reset");
    write_pll_control(16'h0000);
    wait_lock(20);
    leave_core_reset();
    wait_ready(20);
    check_cleared(hop, address, $sformatf("%s, PLL stop %0d after a clear, relocked", clock, offset));
  endtask

  task automatic run_counter_clear();
    bit refused;
    int overruns;
    longint rise;

    start_up(1'b1);

    // Core on the PLL at a multiplier of 10
    note("counter clears with the core on the PLL at a multiplier of 10");
    clear_spacing_sweep("multiplier 10", 60, 150, 300);
    for (int hop = 1; hop <= 4; hop++) begin
      set_ring_phase(phases[hop]);
      double_clear(hop, SPACING_PLL, 10 * hop, "multiplier 10", refused);
      if (refused)
        report_error($sformatf("clear %0d ring cycles after another refused with the PLL running (hop %0d, phase %0.2f ns)",
                               SPACING_PLL, hop, phases[hop]));
    end
    set_ring_phase(6.3);
    clear_soft_reset(2, ADDR_SHORT_BURSTS, 40, 5, "multiplier 10");
    clear_soft_reset(3, ADDR_VALID_MISMATCH, 500, 8, "multiplier 10");
    clear_pll_stop(4, ADDR_SHORT_BURSTS, 30, 5, PLL_CONFIG_RESET, "multiplier 10");
    check_clock(PLL_PERIOD_NS, 20, "relocked at a multiplier of 10");

    // The last stop restarts the PLL at a multiplier of 1, which runs the
    // core at the reference rate. The PLL in reset would hold the core in
    // reset, where nothing is counted.
    clear_pll_stop(1, ADDR_VALID_MISMATCH, 900, 7, 16'h0041, "multiplier 10");
    check_clock(REFERENCE_PERIOD_NS, 20, "PLL at a multiplier of 1");
    note("counter clears with the core at the reference rate");
    clear_spacing_sweep("multiplier 1", 2, 10, 20);

    // Two clears the stated spacing apart must both be taken. Five apart is
    // refused at some phases, and there valid_mismatch keeps its count.
    overruns = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      set_ring_phase(phases[phase]);
      double_clear(1 + phase % 4, SPACING_REFERENCE, 4, "multiplier 1", refused);
      if (refused)
        report_error($sformatf("clear %0d ring cycles after another refused at a multiplier of 1 (phase %0.2f ns)",
                               SPACING_REFERENCE, phases[phase]));
      double_clear(1 + phase % 4, SPACING_PLL, 4, "multiplier 1", refused);
      if (refused) begin
        overruns++;
        note($sformatf("reference edge %0.2f ns after the ring edge: a clear %0d ring cycles after another was an overrun",
                       phases[phase], SPACING_PLL));
      end
    end
    set_ring_phase(6.3);
    note($sformatf("at a multiplier of 1, a clear %0d ring cycles after another was an overrun at %0d of %0d phases",
                   SPACING_PLL, overruns, PHASES));
    if (overruns == 0)
      report_error($sformatf("no phase made a clear %0d ring cycles after another an overrun at a multiplier of 1",
                             SPACING_PLL));
    ring_reset(30, rise);
    for (int hop = 1; hop <= 4; hop++) reg_expect(hop, ADDR_STATUS, 16'h0001, "ring reset after the overrun");
    clear_soft_reset(4, ADDR_VALID_MISMATCH, 60, 6, "multiplier 1");
    clear_pll_stop(2, ADDR_SHORT_BURSTS, 12, 5, PLL_CONFIG_RESET, "multiplier 1");
    check_clock(PLL_PERIOD_NS, 20, "back at a multiplier of 10");

    // The streams still pass unchanged
    random_traffic = 1'b1;
    wait_core_cycles(1000);
    wait_streams_drained();
  endtask

  // Run: test mode, with the core on test_clk and random scan shifting
  task automatic run_scan_mode();
    longint rise;

    test_mode = 1'b1;
    test_clock_on = 1'b1;
    start_up(1'b1);
    reset_shadow();
    for (int hop = 1; hop <= 4; hop++) shadow[hop][ADDR_CONTROL] = 16'h0000;
    random_traffic = 1'b1;
    wait_core_cycles(300);

    // The soft reset and the PLL reset bit must not reach the core
    write_pll_control(16'h0002);
    wait_core_cycles(100);
    write_pll_control(16'h0001);
    wait_core_cycles(100);
    write_pll_control(16'h0000);
    wait_core_cycles(200);
    wait_streams_drained();

    // Shift random data through every chain, ring-domain chains included, so
    // the PLL configuration pins move while its reset pin is held.
    stream_check_on = 1'b0;
    ring_check_on = 1'b0;
    scan_en = 1'b1;
    repeat (400) begin
      @(negedge test_clk);
      scan_in = 14'($urandom);
    end
    scan_en = 1'b0;
    scan_in = '0;

    // Reset out of the random state and cancel again
    enter_core_reset();
    pulse_resets(1'b1, 1'b1, 120, rise);
    for (int channel = 0; channel < 4; channel++) beat_queue[channel].delete();
    outstanding.delete();
    ring_byte_count = 0;
    repeat (3) @(posedge ring_clk);
    stream_check_on = 1'b1;
    ring_check_on = 1'b1;
    wait_ready(20);
    reset_shadow();
    check_shadow("after scan shifting");
    adaptation_off();
    random_traffic = 1'b1;
    wait_core_cycles(400);
    wait_streams_drained();
  endtask

  // Vector runs
  logic [31:0] header_mem [16];
  logic [255:0] drive_mem [MAX_DRIVE];
  logic [127:0] ring_mem [MAX_RING_OPS];
  logic [63:0] event_mem [MAX_EVENTS];
  longint drive_cycle = -1;
  int ring_ops_done = 0;

  task automatic play_ring_ops(input int count);
    logic [31:0] reply;
    logic [31:0] packet;
    logic [31:0] expected;
    logic [3:0] mask;
    for (int index = 0; index < count; index++) begin
      wait (drive_cycle >= longint'(ring_mem[index][127:96]));
      packet = ring_mem[index][95:64];
      expected = ring_mem[index][63:32];
      mask = ring_mem[index][3:0];
      acquire_ring();
      ring_op_unlocked(packet, reply);
      release_ring();
      for (int position = 0; position < 4; position++)
        if (mask[3 - position] && reply[31 - 8*position -: 8] !== expected[31 - 8*position -: 8])
          report_error($sformatf("ring operation %0d (%h): byte %0d came back as %h, expected %h", index, packet,
                                 position, reply[31 - 8*position -: 8], expected[31 - 8*position -: 8]));
      ring_ops_done++;
    end
  endtask

  task automatic load_vectors(input string name, output int drive_count, output int ring_count,
                              output int event_count);
    string folder;
    folder = {"build/vectors/", name, "/"};
    foreach (header_mem[index]) header_mem[index] = '1;
    $readmemh({folder, "header.hex"}, header_mem);
    if (header_mem[0] === '1) begin
      report_error($sformatf("no vectors in %s", folder));
      $display("BENCH FAIL");
      $finish;
    end
    drive_count = header_mem[0];
    ring_count = header_mem[5];
    event_count = header_mem[6];
    if (header_mem[7] != LATENCY)
      report_error($sformatf("the model assumes a latency of %0d cycles, the specification gives %0d",
                             header_mem[7], LATENCY));
    if (drive_count > MAX_DRIVE || ring_count > MAX_RING_OPS || event_count > MAX_EVENTS
        || header_mem[1] > MAX_DRIVE || header_mem[2] > MAX_DRIVE || header_mem[3] > MAX_DRIVE
        || header_mem[4] > MAX_DRIVE) begin
      report_error($sformatf("vector counts in %s exceed the bench's arrays", folder));
      $display("BENCH FAIL");
      $finish;
    end

    // The last word of each file is preset to a pattern the model never
    // writes, so a short file is caught.
    if (drive_count > 0) begin
      drive_mem[drive_count - 1] = '1;
      $readmemh({folder, "drive.hex"}, drive_mem, 0, drive_count - 1);
      if (drive_mem[drive_count - 1] === '1) report_error("drive.hex is shorter than its header says");
    end
    for (int channel = 0; channel < 4; channel++) begin
      expect_count[channel] = header_mem[1 + channel];
    end
    if (expect_count[0] > 0) $readmemh({folder, "expect0.hex"}, expect0_mem, 0, expect_count[0] - 1);
    if (expect_count[1] > 0) $readmemh({folder, "expect1.hex"}, expect1_mem, 0, expect_count[1] - 1);
    if (expect_count[2] > 0) $readmemh({folder, "expect2.hex"}, expect2_mem, 0, expect_count[2] - 1);
    if (expect_count[3] > 0) $readmemh({folder, "expect3.hex"}, expect3_mem, 0, expect_count[3] - 1);
    if (ring_count > 0) begin
      ring_mem[ring_count - 1] = '1;
      $readmemh({folder, "ring.hex"}, ring_mem, 0, ring_count - 1);
      if (ring_mem[ring_count - 1] === '1) report_error("ring.hex is shorter than its header says");
    end
    if (event_count > 0) begin
      event_mem[event_count - 1] = '1;
      $readmemh({folder, "events.hex"}, event_mem, 0, event_count - 1);
      if (event_mem[event_count - 1] === '1) report_error("events.hex is shorter than its header says");
    end
  endtask

  task automatic idle_streams();
    for (int channel = 0; channel < 4; channel++) put_beat(channel, 1'b0, '0, 1'b0, '0);
  endtask

  // Beats still in the pipeline when a full reset strikes may be lost
  task automatic mark_in_flight();
    for (int channel = 0; channel < 4; channel++)
      foreach (beat_queue[channel][index])
        if (beat_queue[channel][index].klass == MUST_OUT) beat_queue[channel][index].klass = MAY_DROP;
  endtask

  task automatic run_vectors(input string name);
    int drive_count;
    int ring_count;
    int event_count;
    int event_index;
    int next_index;
    longint cycle;
    longint event_cycle;
    logic [31:0] kind;
    logic [63:0] word;
    longint rise;

    load_vectors(name, drive_count, ring_count, event_count);
    vector_mode = 1'b1;
    start_up(1'b0);
    fork
      play_ring_ops(ring_count);
    join_none

    cycle = 0;
    event_index = 0;
    while (cycle < drive_count) begin
      @(posedge core_clk_south);
      #0.1;
      drive_cycle = cycle;

      while (event_index < event_count && longint'(event_mem[event_index][63:32]) <= cycle) begin
        event_cycle = event_mem[event_index][63:32];
        kind = event_mem[event_index][31:0];
        event_index++;
        if (event_cycle < cycle) continue;
        case (kind)
          1: fork
               begin
                 acquire_ring();
                 ring_reset(30, rise);
                 release_ring();
               end
             join_none
          2, 3: begin
            idle_streams();
            if (kind == 2) begin
              acquire_ring();
              mark_in_flight();
              full_reset(120, rise);
              release_ring();
              wait_ready(100);
            end else begin
              soft_reset(0);
              wait_ready(20);
            end
            wait_core_cycles(16);
            next_index = event_index;
            while (next_index < event_count && event_mem[next_index][31:0] != 16) next_index++;
            if (next_index >= event_count) begin
              report_error($sformatf("reset event at cycle %0d has no resume point", event_cycle));
              cycle = drive_count;
            end else begin
              cycle = event_mem[next_index][63:32];
              event_index = next_index + 1;
            end
            @(posedge core_clk_south);
            #0.1;
            drive_cycle = cycle;
          end
          16: ;
          default: report_error($sformatf("unknown event kind %0d at cycle %0d", kind, event_cycle));
        endcase
      end

      if (cycle < drive_count) begin
        word = '0;
        for (int channel = 0; channel < 4; channel++) begin
          word = drive_mem[cycle][64*channel +: 64];
          if (word[63:58] != 0) report_error($sformatf("drive word %0d has reserved bits set", cycle));
          put_beat(channel, word[56], word[55:24], word[57], word[23:0]);
        end
        cycle++;
      end
    end

    @(posedge core_clk_south);
    #0.1;
    drive_cycle = drive_count;
    idle_streams();
    wait (ring_ops_done == ring_count);
    repeat (LATENCY + 8) @(posedge core_clk_south);
    for (int channel = 0; channel < 4; channel++)
      if (out_count[channel] != expect_count[channel])
        report_error($sformatf("channel %0d: %0d out beats, expected %0d", channel, out_count[channel],
                               expect_count[channel]));
    if (event_index < event_count) report_error("not every event was applied");
    if (name == "workload") begin
      $display("FIGURE latency_cycles %0d", max_latency);
      $display("FIGURE burst_cycles %0d", max_burst_cycles);
    end
  endtask

  // Own traffic driver
  initial begin
    forever begin
      @(posedge core_clk_south);
      #0.1;
      if (!vector_mode) own_drive_cycle();
    end
  end

  // Main
  int watchdog_us = 400;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($urandom(32'hEC5EED));

    fork
      begin
        #(watchdog_us * 1us);
        $display("error: watchdog expired after %0d us in run %s", watchdog_us, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "reset_traffic": run_reset_traffic();
      "reset_minimum": run_reset_minimum();
      "config_transfer": run_config_transfer();
      "pll_lock": run_pll_lock();
      "counter_clear": run_counter_clear();
      "scan_mode": run_scan_mode();
      default: run_vectors(test_name);
    endcase

    // Nothing may be left behind
    for (int channel = 0; channel < 4; channel++)
      foreach (beat_queue[channel][index])
        if (beat_queue[channel][index].klass == MUST_OUT)
          report_error($sformatf("channel %0d: beat of cycle %0d never left", channel, beat_queue[channel][index].cycle));
    repeat (RING_LATENCY + 6) @(posedge ring_clk);
    if (outstanding.size() > 0) report_error("ring packets still outstanding at the end");

    $display("checked %0d, %0d, %0d and %0d out beats and %0d ring packets in %0d core cycles, %0d cut PLL pulses",
             out_count[0], out_count[1], out_count[2], out_count[3], send_total, core_cycle, clock_cuts);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
