// Pattern shift and chain check of the scan shift testbenches
// The including module declares shift_clk, scan_in and scan_out, and
// includes chains.svh ahead of this file.

  // Bits shifted past the longest chain. With runs of about eight bits this
  // gives the longest chain about fifteen transitions to be checked on.
  localparam int PADDING = 128;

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

  bit pattern [CHAINS][SHIFTS];
  logic observed [CHAINS][SHIFTS + 1];

  // Chains that carry the pattern in this run, all unless +active=HEX is
  // given. The others are held at 0 and not checked.
  bit [CHAINS-1:0] active = '1;

  initial begin
    if ($value$plusargs("active=%h", active)) begin
      $display("pattern on chains %b", active);
    end
  end

  // Runs of 1 to 16 equal bits, lengths from a 32-bit xorshift seeded per
  // chain. Every flop still sees both transitions, but at about a quarter
  // of the toggle rate of random bits, which halves the run time.
  initial begin
    bit [31:0] state;
    bit value;
    int run;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h1d87_2b41 + 32'h9e37_79b9 * c;
      value = 1'b0;
      run = 0;
      for (int p = 0; p < SHIFTS; p++) begin
        if (run == 0) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          run = 1 + state[3:0];
          value = !value;
        end
        pattern[c][p] = value;
        run--;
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

  // Shift, sampling before each edge
  task automatic shift_pattern();
    for (int p = 0; p <= SHIFTS; p++) begin
      @(negedge shift_clk);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][p] = scan_out[c];
        if (p < SHIFTS) begin
          scan_in[c] = active[c] && pattern[c][p];
        end
      end
    end
  endtask

  // Check each chain at its own length
  task automatic check_chains();
    int failures;
    int length;
    int checked;
    int good;
    bit pass;
    string found;

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!active[c]) begin
        continue;
      end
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
      $display("scan shift PASS  %0d chains", $countones(active));
      $finish;
    end
    $display("scan shift FAIL  %0d of %0d chains", failures, $countones(active));
    $fatal(1, "scan shift failed");
  endtask
