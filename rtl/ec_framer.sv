// The framer holds the partition's input register and finds the bursts in
// the beat stream: bin index, burst start, acceptance and the short-burst end.
// It issues the coefficient and statistics reads for the beat entering the
// input register, runs the memory sweep after a core reset, and keeps the two
// selection masks, so every bin leaves here with its own mask bit. A complete
// selection is swapped in at a burst start or in any cycle without a beat, so
// it never waits past the end of a burst for the next selection to clear it.

module ec_framer (
  input  logic         clk,
  input  logic         rst_n,

  // Streams from the top
  input  logic         rx_valid,
  input  logic [31:0]  rx_data,
  input  logic         ref_valid,
  input  logic [23:0]  ref_data,
  input  logic         sel_valid,
  input  logic [6:0]   sel_index,
  input  logic         sel_last,

  // Configuration and requests
  input  logic         adapt_enable,
  input  logic         norm_raised,

  // Bin in the input register
  output logic         keep_p1,
  output logic [10:0]  index_p1,
  output logic [31:0]  x_p1,
  output logic [23:0]  r_p1,
  output logic         adapt_p1,

  // Memory reads for the beat in the input register
  output logic [3:0]   coef_read_p1,
  output logic         stats_read_p1,

  // Short-burst drop, one bit per pipeline edge
  output logic [13:1]  drop_after,

  // Sweep
  output logic         sweep_active,
  output logic [7:0]   sweep_address,
  output logic         ready,

  // Counter events
  output logic         count_symbol,
  output logic         count_short,
  output logic         count_long,
  output logic         count_mismatch,
  output logic         count_late
);

  import ec_pkg::*;

  localparam logic [10:0] LAST_INDEX = 11'(BINS - 1);

  logic        valid_p1;
  logic        ref_valid_p1;
  logic        start_p1;

  logic        continues;
  logic [10:0] next_index;
  logic        next_accept;
  logic        ends_short;

  logic        sel_valid_p1;
  logic [6:0]  sel_index_p1;
  logic        sel_last_p1;

  logic [127:0] current_mask;
  logic [127:0] next_mask;
  logic         next_complete;
  logic         selection_open;
  logic         selection_pending;
  logic         burst_start;
  logic         swap;
  logic         first_beat;

  // Next beat's place in the burst
  assign continues = valid_p1 && (index_p1 != LAST_INDEX);
  assign next_index = continues ? index_p1 + 11'd1 : 11'd0;
  assign next_accept = continues ? keep_p1 : ready;

  // Input register
  always_ff @(posedge clk) begin
    x_p1 <= rx_data;
    r_p1 <= ref_data;
    index_p1 <= next_index;
    start_p1 <= !continues;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_p1 <= 1'b0;
      ref_valid_p1 <= 1'b0;
      keep_p1 <= 1'b0;
    end else begin
      valid_p1 <= rx_valid;
      ref_valid_p1 <= ref_valid;
      keep_p1 <= rx_valid && next_accept;
    end
  end

  // Read strobes, registered beside the beat so the macro pins see flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_read_p1 <= '0;
      stats_read_p1 <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        coef_read_p1[bank] <= rx_valid && next_accept && !next_index[0] && (next_index[2:1] == 2'(bank));
      end
      stats_read_p1 <= rx_valid && next_accept && (next_index[3:0] == 4'd0);
    end
  end

  // Short-burst drop
  // The end is seen one cycle early from the port, so the drop lands on the
  // pipeline registers and no macro strobe needs a combinational cancel. A
  // stage holds a bin of this burst only when it is no deeper than the index.
  assign ends_short = keep_p1 && !rx_valid && (index_p1 != LAST_INDEX);

  always_comb begin
    for (int edge_number = 1; edge_number <= 13; edge_number++) begin
      drop_after[edge_number] = ends_short && (index_p1 >= 11'(edge_number - 1));
    end
  end

  // Sweep after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= 8'd0;
      ready <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_address <= sweep_address + 8'd1;
      end
      if (sweep_address == 8'hFF) begin
        sweep_active <= 1'b0;
      end
      ready <= !sweep_active;
    end
  end

  // Selection input register
  always_ff @(posedge clk) begin
    sel_index_p1 <= sel_index;
    sel_last_p1 <= sel_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid_p1 <= 1'b0;
    end else begin
      sel_valid_p1 <= sel_valid;
    end
  end

  // Selection masks
  assign burst_start = keep_p1 && start_p1;
  assign swap = next_complete && (burst_start || !valid_p1);
  assign first_beat = sel_valid_p1 && !selection_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_mask <= '0;
      next_mask <= '0;
      next_complete <= 1'b0;
      selection_open <= 1'b0;
    end else begin
      if (swap) begin
        current_mask <= next_mask;
      end

      for (int block = 0; block < BLOCKS; block++) begin
        if (sel_valid_p1 && (sel_index_p1 == 7'(block))) begin
          next_mask[block] <= 1'b1;
        end else if (first_beat || swap) begin
          next_mask[block] <= 1'b0;
        end
      end

      if (sel_valid_p1) begin
        next_complete <= sel_last_p1;
        selection_open <= !sel_last_p1;
      end else if (swap) begin
        next_complete <= 1'b0;
      end
    end
  end

  // Bin 0 is in the input register in the cycle of the swap, so it takes the
  // incoming mask directly.
  assign adapt_p1 = adapt_enable && (swap ? next_mask[0] : current_mask[index_p1[10:4]]);

  // Late selections
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selection_pending <= 1'b0;
    end else if (norm_raised) begin
      selection_pending <= 1'b1;
    end else if (sel_valid_p1 && sel_last_p1) begin
      selection_pending <= 1'b0;
    end
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_symbol <= 1'b0;
      count_short <= 1'b0;
      count_long <= 1'b0;
      count_mismatch <= 1'b0;
      count_late <= 1'b0;
    end else begin
      count_symbol <= keep_p1 && (index_p1 == LAST_INDEX);
      count_short <= ends_short;
      count_long <= keep_p1 && (index_p1 == LAST_INDEX) && rx_valid;
      count_mismatch <= valid_p1 != ref_valid_p1;
      count_late <= burst_start && !next_complete && selection_pending;
    end
  end

endmodule
