// Scan shift through every chain of the ec_partition netlist
`timescale 1ns/10ps

module scan_shift_tb;

`include "chains.svh"

  localparam int PADDING = 64;

  function automatic int chain_length(input int c);
    return CHAIN_LENGTHS[c*16 +: 16];
  endfunction

  function automatic int longest();
    int length;
    length = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_length(c) > length) begin
        length = chain_length(c);
      end
    end
    return length;
  endfunction

  localparam int SHIFTS = longest() + PADDING;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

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

  bit pattern [CHAINS][SHIFTS];
  logic observed [CHAINS][SHIFTS + 1];

  // Pattern from a 32-bit xorshift, seeded per chain
  initial begin
    bit [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h1d87_2b41 + 32'h9e37_79b9 * c;
      for (int p = 0; p < SHIFTS; p++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[c][p] = state[0];
      end
    end
  end

  // Count of samples from position first that follow the pattern delayed
  // by length shifts and flipped by parity
  function automatic int matching_bits(input int c, input int length, input bit parity, input int first);
    int count;
    count = 0;
    for (int p = first; p <= SHIFTS; p++) begin
      if (observed[c][p] === (pattern[c][p - length] ^ parity)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int failures;
    int length;
    int checked;
    int good;
    bit pass;
    string found;

    failures = 0;

    // Reset, then release
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    // Shift, sampling before each edge
    for (int p = 0; p <= SHIFTS; p++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][p] = scan_out[c];
        if (p < SHIFTS) begin
          scan_in[c] = pattern[c][p];
        end
      end
    end

    // Check each chain at its own length
    for (int c = 0; c < CHAINS; c++) begin
      length = chain_length(c);
      checked = SHIFTS - length + 1;
      good = matching_bits(c, length, CHAIN_INVERTS[c], length);
      pass = good == checked && !CHAIN_TRACE_FAULTS[c];
      found = "";

      // Look for the length and parity that the chain does show
      if (good != checked) begin
        found = "  output follows no chain length";
        for (int other = 1; other <= SHIFTS - PADDING; other++) begin
          for (int parity = 0; parity < 2; parity++) begin
            if (matching_bits(c, other, parity, SHIFTS - PADDING + 1) == PADDING) begin
              found = $sformatf("  output follows %0d flops, parity %0d", other, parity);
            end
          end
        end
      end

      if (CHAIN_TRACE_FAULTS[c]) begin
        found = {found, "  netlist trace fault"};
      end
      if (pass) begin
        $display("chain %0d  length %0d  parity %0d  bits %0d  mismatches %0d%s  PASS",
                 c, length, CHAIN_INVERTS[c], checked, checked - good, found);
      end else begin
        $display("chain %0d  length %0d  parity %0d  bits %0d  mismatches %0d%s  FAIL",
                 c, length, CHAIN_INVERTS[c], checked, checked - good, found);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("scan shift PASS  %0d chains", CHAINS);
      $finish;
    end
    $display("scan shift FAIL  %0d of %0d chains", failures, CHAINS);
    $fatal(1, "scan shift failed");
  end

endmodule
