// Load, capture and unload through the chains, with register lookup by name
// The including module declares core_clk, ring_clk, scan_en, scan_in and
// scan_out, and includes chains.svh ahead of this file.

  function automatic int chain_length(input int c);
    return CHAIN_LENGTHS[c*16 +: 16];
  endfunction

  function automatic int total_flops();
    int count;
    count = 0;
    for (int c = 0; c < CHAINS; c++) begin
      count += chain_length(c);
    end
    return count;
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

  localparam int FLOPS = total_flops();
  localparam int SHIFTS = longest();

  // Flop list of chains.py, one entry per flop
  string flop_name [FLOPS];
  int flop_chain [FLOPS];
  int flop_position [FLOPS];
  bit load_parity [FLOPS];
  bit unload_parity [FLOPS];
  int flop_index [CHAINS][SHIFTS];

  // Stored bit of every flop before and after the capture
  bit loaded [FLOPS];
  logic captured [FLOPS];

  int failures = 0;
  int checks = 0;

  task automatic read_flops();
    string path;
    string name;
    int fd;
    int chain;
    int position;
    int load;
    int unload;
    int fields;

    if (!$value$plusargs("flops=%s", path)) begin
      $fatal(1, "no +flops=FILE");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int index = 0; index < FLOPS; index++) begin
      fields = $fscanf(fd, "%d %d %d %d %s\n", chain, position, load, unload, name);
      if (fields != 5 || chain >= CHAINS || position >= chain_length(chain)) begin
        $fatal(1, "%s: bad line %0d", path, index + 1);
      end
      flop_name[index] = name;
      flop_chain[index] = chain;
      flop_position[index] = position;
      load_parity[index] = load[0];
      unload_parity[index] = unload[0];
      flop_index[chain][position] = index;
    end
    $fclose(fd);
  endtask

  function automatic int find_flop(input string name);
    for (int index = 0; index < FLOPS; index++) begin
      if (flop_name[index] == name) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic string bit_name(input string register, input int width, input int position);
    if (width == 1) begin
      return register;
    end
    return $sformatf("%s[%0d]", register, position);
  endfunction

  // Bits of one register in the load. A name that the netlist does not
  // hold is a failure, never a skip.
  task automatic load_register(input string register, input int width, input logic [63:0] value);
    int index;
    for (int position = 0; position < width; position++) begin
      index = find_flop(bit_name(register, width, position));
      if (index < 0) begin
        $display("%-36s not in any chain  FAIL", bit_name(register, width, position));
        failures++;
      end else begin
        loaded[index] = value[position];
      end
    end
  endtask

  task automatic expect_register(input string register, input int width, input logic [63:0] value,
                                 input string reason);
    int index;
    logic [63:0] got;
    bit pass;
    got = '0;
    pass = 1'b1;
    for (int position = 0; position < width; position++) begin
      index = find_flop(bit_name(register, width, position));
      if (index < 0) begin
        got[position] = 1'bx;
        pass = 1'b0;
      end else begin
        got[position] = captured[index];
        pass &= captured[index] === value[position];
      end
    end
    checks++;
    if (!pass) begin
      failures++;
    end
    $display("%-36s expect %0h  got %0h  %-22s %s", register, value & ((64'd1 << width) - 1),
             got & ((64'd1 << width) - 1), reason, pass ? "PASS" : "FAIL");
  endtask

  task automatic cycle(input bit core_edge, input bit ring_edge);
    #5;
    core_clk = core_edge;
    ring_clk = ring_edge;
    #5;
    core_clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  // The bit that enters at shift t ends at position SHIFTS - 1 - t, so the
  // shorter chains take their filler first.
  task automatic load_chains();
    int position;
    int index;
    scan_en = 1'b1;
    for (int t = 0; t < SHIFTS; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        position = SHIFTS - 1 - t;
        if (position < chain_length(c)) begin
          index = flop_index[c][position];
          scan_in[c] = loaded[index] ^ load_parity[index];
        end else begin
          scan_in[c] = 1'b0;
        end
      end
      cycle(1'b1, 1'b1);
    end
  endtask

  task automatic unload_chains();
    int index;
    scan_en = 1'b1;
    scan_in = '0;
    for (int s = 0; s < SHIFTS; s++) begin
      #4;
      for (int c = 0; c < CHAINS; c++) begin
        if (s < chain_length(c)) begin
          index = flop_index[c][chain_length(c) - 1 - s];
          captured[index] = scan_out[c] ^ unload_parity[index];
        end
      end
      #1;
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      ring_clk = 1'b0;
    end
  endtask

  // Ring chains get no capture pulse, so they must unload what was
  // loaded. This also proves the load and unload parities.
  task automatic check_ring_chains();
    int same;
    int index;
    for (int c = 0; c < CHAINS; c++) begin
      if (!CHAIN_RING[c]) begin
        continue;
      end
      same = 0;
      for (int position = 0; position < chain_length(c); position++) begin
        index = flop_index[c][position];
        same += captured[index] === loaded[index];
      end
      checks++;
      if (same != chain_length(c)) begin
        failures++;
      end
      $display("chain %0d  ring  %0d of %0d flops unload as loaded  %s", c, same, chain_length(c),
               (same == chain_length(c)) ? "PASS" : "FAIL");
    end
  endtask

  task automatic count_core_changes();
    int changed;
    int flops;
    changed = 0;
    flops = 0;
    for (int index = 0; index < FLOPS; index++) begin
      if (!CHAIN_RING[flop_chain[index]]) begin
        flops++;
        changed += captured[index] !== loaded[index];
      end
    end
    $display("core chains  %0d of %0d flops changed in the capture", changed, flops);
  endtask

  task automatic finish();
    if (failures == 0 && checks > 0 && CHAIN_TRACE_FAULTS == '0) begin
      $display("scan capture PASS  %0d checks", checks);
      $finish;
    end
    $display("scan capture FAIL  %0d of %0d checks", failures, checks);
    $fatal(1, "scan capture failed");
  endtask
