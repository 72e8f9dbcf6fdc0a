// The selector picks, for one partition at a time, the blocks that adapt in
// that partition's next burst. It grants the requesting partitions in
// round-robin order, sorts the 128 block norms of the granted one as they
// arrive and keeps the largest, then sends those largest blocks and a few
// more from a rotating pointer so that quiet blocks still adapt.

module ec_selector (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  norm_req,
  output logic [3:0]  norm_grant,
  input  logic [3:0]  norm_valid,
  input  logic [63:0] norm_data,

  output logic [3:0]  sel_valid,
  output logic [27:0] sel_index,
  output logic [3:0]  sel_last
);

  import ec_pkg::*;

  localparam int RANK_BITS = $clog2(SELECT_LARGEST);
  localparam int SENT_BITS = $clog2(SELECT_ROTATING);

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    MASK,
    LARGEST,
    ROTATE
  } state_t;

  state_t state;
  logic [1:0] owner;
  logic [6:0] count;
  logic [SENT_BITS-1:0] sent;
  logic [6:0] pointer [4];
  logic [BLOCKS-1:0] mask;
  logic [6:0] largest_block;
  logic [6:0] scan;
  logic [6:0] scan_next;
  logic       scan_masked;

  logic [3:0]  request_in;

  logic        winner_found;
  logic [1:0]  winner;
  logic [1:0]  candidate;

  logic        beat_valid;
  logic [15:0] beat_norm;
  logic [RANK_BITS-1:0] rank;

  logic [15:0] slot_norm [SELECT_LARGEST];
  logic [6:0]  slot_block [SELECT_LARGEST];
  logic [SELECT_LARGEST-1:0] slot_full;
  logic [SELECT_LARGEST-1:0] slot_take;
  logic [SELECT_LARGEST-1:0] enter_valid;
  logic [15:0] enter_norm [SELECT_LARGEST];
  logic [6:0]  enter_block [SELECT_LARGEST];
  logic [SELECT_LARGEST-1:1] carry_valid;
  logic [15:0] carry_norm [1:SELECT_LARGEST-1];
  logic [6:0]  carry_block [1:SELECT_LARGEST-1];

  logic        send;
  logic        send_last;
  logic [6:0]  send_index;

  // Input registers
  // The norm beat is muxed by owner before its register, so the sorter's
  // compare starts straight from a flop. The owner changes only in IDLE,
  // when no partition sends norms.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_in <= 4'd0;
      beat_valid <= 1'b0;
    end else begin
      request_in <= norm_req;
      beat_valid <= norm_valid[owner];
    end
  end

  always_ff @(posedge clk) begin
    beat_norm <= norm_data[16*owner +: 16];
  end

  // Round-robin choice, nearest after the owner wins
  always_comb begin
    winner_found = 1'b0;
    winner = owner;
    candidate = owner;
    for (int step = 4; step >= 1; step--) begin
      candidate = owner + 2'(step);
      if (request_in[candidate]) begin
        winner_found = 1'b1;
        winner = candidate;
      end
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      owner <= 2'd3;
      count <= 7'd0;
      sent <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (winner_found) begin
            state <= COLLECT;
            owner <= winner;
            count <= 7'd0;
          end
        end
        COLLECT: begin
          if (beat_valid) begin
            count <= count + 7'd1;
            if (count == 7'(BLOCKS - 1)) begin
              state <= MASK;
            end
          end
        end
        MASK: begin
          state <= LARGEST;
          count <= 7'd1;
          sent <= '0;
        end
        LARGEST: begin
          count <= count + 7'd1;
          if (count == 7'(SELECT_LARGEST)) begin
            state <= ROTATE;
          end
        end
        ROTATE: begin
          if (!scan_masked) begin
            sent <= sent + 1'b1;
            if (sent == SENT_BITS'(SELECT_ROTATING - 1)) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // Insertion sorter
  // A full compare-and-shift across all slots misses 1 GHz, so the insertion
  // is pipelined. Each slot keeps the larger of its own norm and the one
  // entering, and hands the other to the next slot one cycle later. Slot j
  // settles j cycles after the last beat, before the largest phase reads it.
  assign enter_valid[0] = (state == COLLECT) && beat_valid;
  assign enter_norm[0] = beat_norm;
  assign enter_block[0] = count;

  for (genvar slot = 0; slot < SELECT_LARGEST; slot++) begin : g_slot

    if (slot > 0) begin : g_carry
      assign enter_valid[slot] = carry_valid[slot];
      assign enter_norm[slot] = carry_norm[slot];
      assign enter_block[slot] = carry_block[slot];

      always_ff @(posedge clk) begin
        if (state == IDLE) begin
          carry_valid[slot] <= 1'b0;
        end else begin
          carry_valid[slot] <= enter_valid[slot - 1] && slot_full[slot - 1];
        end
      end

      always_ff @(posedge clk) begin
        if (slot_take[slot - 1]) begin
          carry_norm[slot] <= slot_norm[slot - 1];
          carry_block[slot] <= slot_block[slot - 1];
        end else begin
          carry_norm[slot] <= enter_norm[slot - 1];
          carry_block[slot] <= enter_block[slot - 1];
        end
      end
    end

    // Ties go to the lower block. A displaced norm can meet an equal one
    // from a later block further down, so the block number is part of the key.
    assign slot_take[slot] = enter_valid[slot]
                          && (!slot_full[slot] || ({enter_norm[slot], ~enter_block[slot]} > {slot_norm[slot], ~slot_block[slot]}));

    always_ff @(posedge clk) begin
      if (state == IDLE) begin
        slot_full[slot] <= 1'b0;
      end else if (slot_take[slot]) begin
        slot_full[slot] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_take[slot]) begin
        slot_norm[slot] <= enter_norm[slot];
        slot_block[slot] <= enter_block[slot];
      end
    end

  end

  // Largest blocks, read one slot ahead
  assign rank = count[RANK_BITS-1:0];

  always_ff @(posedge clk) begin
    if (state == MASK) begin
      largest_block <= slot_block[0];
    end else if ((state == LARGEST) && (count != 7'(SELECT_LARGEST))) begin
      largest_block <= slot_block[rank];
    end
  end

  // Selection mask
  // The mask is filled as the largest blocks go out, with one decoder instead
  // of one per slot.
  always_ff @(posedge clk) begin
    if (state == MASK) begin
      mask <= '0;
    end else if (state == LARGEST) begin
      mask[largest_block] <= 1'b1;
    end
  end

  // Rotation scan
  // The mask bit of the next block is looked up a cycle early. During the
  // largest phase the block being sent is not in the mask yet, so it is
  // compared directly.
  always_ff @(posedge clk) begin
    if (state == MASK) begin
      scan <= pointer[owner];
      scan_next <= pointer[owner] + 7'd1;
    end else if (state == ROTATE) begin
      scan <= scan_next;
      scan_next <= scan_next + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LARGEST) begin
      scan_masked <= mask[scan] || (scan == largest_block);
    end else begin
      scan_masked <= mask[scan_next];
    end
  end

  // Rotation pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int part = 0; part < 4; part++) begin
        pointer[part] <= 7'd0;
      end
    end else if (send_last) begin
      pointer[owner] <= scan_next;
    end
  end

  // Selection beat
  assign send = (state == LARGEST) || ((state == ROTATE) && !scan_masked);
  assign send_last = (state == ROTATE) && !scan_masked && (sent == SENT_BITS'(SELECT_ROTATING - 1));
  assign send_index = (state == LARGEST) ? largest_block : scan;

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_grant <= 4'd0;
      sel_valid <= 4'd0;
      sel_last <= 4'd0;
      sel_index <= 28'd0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        norm_grant[part] <= (state == IDLE) && winner_found && (winner == 2'(part));
        sel_valid[part] <= send && (owner == 2'(part));
        sel_last[part] <= send_last && (owner == 2'(part));
        if (send && (owner == 2'(part))) begin
          sel_index[7*part +: 7] <= send_index;
        end
      end
    end
  end

endmodule
