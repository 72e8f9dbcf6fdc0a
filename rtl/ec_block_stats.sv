// The block statistics keep one word per block of 16 bins: coefficient norm,
// error floor, bound and reference level. A block's word is read when its
// first bin is in the input register and rewritten 28 cycles later from the
// sums of this symbol's reference, error and coefficient magnitudes. After a
// full burst the 128 norms are read out to the selector in the cycles the
// burst traffic leaves the single port free.

module ec_block_stats (
  input  logic        clk,
  input  logic        rst_n,

  // Block reads from the input register
  input  logic        stats_read_p1,
  input  logic [6:0]  block_p1,

  // Bin positions along the pipeline
  input  logic        keep_p3,
  input  logic [3:0]  offset_p3,
  input  logic [11:0] magnitude_r_p3,
  input  logic        keep_p4,
  input  logic [3:0]  offset_p4,
  input  logic        keep_p6,
  input  logic [3:0]  offset_p6,
  input  logic        keep_p8,
  input  logic [3:0]  offset_p8,
  input  logic [15:0] magnitude_e_p8,
  input  logic        keep_p9,
  input  logic [3:0]  offset_p9,
  input  logic        keep_p11,
  input  logic [10:0] index_p11,
  input  logic [15:0] abs_w_i_p11,
  input  logic [15:0] abs_w_q_p11,
  input  logic [13:11] drop_after,

  // Configuration
  input  logic [3:0]  bound_gain,
  input  logic [15:0] bound_floor,
  input  logic [15:0] bound_ceiling,

  // Sweep
  input  logic        sweep_active,
  input  logic [6:0]  sweep_address,

  // Block values for the update
  output logic [15:0] block_bound,
  output logic [3:0]  block_exponent,

  // Norm readout
  input  logic        norm_grant,
  output logic        norm_req,
  output logic        norm_valid,
  output logic [15:0] norm_data,
  output logic        norm_raised
);

  logic        stats_read_p2;
  logic [63:0] read_data;
  logic [47:0] stats_word_p3;

  logic [15:0] sum_r;
  logic [15:0] level_previous;
  logic [15:0] level_next;
  logic [15:0] floor_previous;
  logic [19:0] sum_e;
  logic [15:0] floor_next;
  logic [17:0] bound_raw;
  logic [15:0] bound_next;

  logic        keep_p12;
  logic        keep_p13;
  logic [10:0] index_p12;
  logic [10:0] index_p13;
  logic [15:0] magnitude_w_p12;
  logic [19:0] sum_w;

  logic        write_valid;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        write_last_block;
  logic        write_now;
  logic        block_done_p13;

  logic        norm_grant_p1;
  logic        norm_active;
  logic        norm_pending;
  logic [6:0]  norm_block;
  logic        norm_read;
  logic        norm_read_p2;
  logic        readout_ending;
  logic        request_trigger;

  logic [15:0] reference_level;
  logic [17:0] level_step;
  logic [15:0] error_mean;
  logic [17:0] floor_step;
  logic [15:0] ceiling_limited;

  function automatic logic [15:0] magnitude_of_absolute(input logic [15:0] abs_a, input logic [15:0] abs_b);
    logic [15:0] larger;
    logic [15:0] smaller;
    larger = (abs_a > abs_b) ? abs_a : abs_b;
    smaller = (abs_a > abs_b) ? abs_b : abs_a;
    return larger + (smaller >> 1);
  endfunction

  function automatic logic [3:0] bit_length12(input logic [11:0] value);
    logic [3:0] length;
    length = 4'd0;
    for (int position = 0; position < 12; position++) begin
      if (value[position]) begin
        length = 4'(position + 1);
      end
    end
    return length;
  endfunction

  // Block word from the burst read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stats_read_p2 <= 1'b0;
    end else begin
      stats_read_p2 <= stats_read_p1;
    end
  end

  always_ff @(posedge clk) begin
    if (stats_read_p2) begin
      stats_word_p3 <= read_data[47:0];
    end
  end

  // Reference level with fast attack
  always_ff @(posedge clk) begin
    if (keep_p3) begin
      if (offset_p3 == 4'd0) begin
        sum_r <= 16'(magnitude_r_p3);
      end else begin
        sum_r <= sum_r + 16'(magnitude_r_p3);
      end
    end
  end

  // The block word is replaced by the next block's after its last bin
  // leaves edge 3, so the old level and floor are kept here.
  always_ff @(posedge clk) begin
    if (keep_p3 && (offset_p3 == 4'd15)) begin
      level_previous <= stats_word_p3[15:0];
      floor_previous <= stats_word_p3[47:32];
    end
  end

  assign reference_level = {sum_r[15:4], 4'd0};
  assign level_step = 18'(signed'({2'b00, reference_level} - {2'b00, level_previous}) >>> 3);

  always_ff @(posedge clk) begin
    if (keep_p4 && (offset_p4 == 4'd15)) begin
      if (reference_level > level_previous) begin
        level_next <= reference_level;
      end else begin
        level_next <= 16'(18'(level_previous) + level_step);
      end
    end
  end

  // Bound and exponent for the update
  always_ff @(posedge clk) begin
    if (keep_p6 && (offset_p6 == 4'd0)) begin
      block_bound <= stats_word_p3[31:16];
      block_exponent <= bit_length12(stats_word_p3[15:4]);
    end
  end

  // Error floor
  always_ff @(posedge clk) begin
    if (keep_p8) begin
      if (offset_p8 == 4'd0) begin
        sum_e <= 20'(magnitude_e_p8);
      end else begin
        sum_e <= sum_e + 20'(magnitude_e_p8);
      end
    end
  end

  assign error_mean = sum_e[19:4];
  assign floor_step = 18'(signed'({2'b00, error_mean} - {2'b00, floor_previous}) >>> 3);

  always_ff @(posedge clk) begin
    if (keep_p9 && (offset_p9 == 4'd15)) begin
      floor_next <= 16'(18'(floor_previous) + floor_step);
    end
  end

  // The bound follows the floor within the block time, so these two stages
  // load every cycle without an enable.
  assign ceiling_limited = (bound_raw > 18'(bound_ceiling)) ? bound_ceiling : bound_raw[15:0];

  always_ff @(posedge clk) begin
    bound_raw <= 18'((20'(floor_next) * 20'(bound_gain)) >> 2);
    bound_next <= (ceiling_limited > bound_floor) ? ceiling_limited : bound_floor;
  end

  // Coefficient norm
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_p12 <= 1'b0;
      keep_p13 <= 1'b0;
    end else begin
      keep_p12 <= keep_p11 && !drop_after[11];
      keep_p13 <= keep_p12 && !drop_after[12];
    end
  end

  always_ff @(posedge clk) begin
    index_p12 <= index_p11;
    index_p13 <= index_p12;
    magnitude_w_p12 <= magnitude_of_absolute(abs_w_i_p11, abs_w_q_p11);
    if (keep_p12) begin
      if (index_p12[3:0] == 4'd0) begin
        sum_w <= 20'(magnitude_w_p12);
      end else begin
        sum_w <= sum_w + 20'(magnitude_w_p12);
      end
    end
  end

  // Write holding register
  assign block_done_p13 = keep_p13 && (index_p13[3:0] == 4'd15) && !drop_after[13];
  assign write_now = write_valid && !stats_read_p1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= sweep_active || block_done_p13 || (write_valid && stats_read_p1);
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      write_address <= sweep_address;
      write_data <= '0;
      write_last_block <= 1'b0;
    end else if (block_done_p13) begin
      write_address <= index_p13[10:4];
      write_data <= {sum_w[19:4], floor_next, bound_next, level_next};
      write_last_block <= index_p13[10:4] == 7'd127;
    end
  end

  // Single port: burst read, then the waiting write, then the readout
  assign norm_read = norm_active && !stats_read_p1 && !write_valid;

  ec_sram_128x64 u_stats (
    .clk     (clk),
    .ce_in   (stats_read_p1 || write_valid || norm_read),
    .we_in   (write_now),
    .addr_in (stats_read_p1 ? block_p1 : (write_valid ? write_address : norm_block)),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // Norm request and grant
  assign request_trigger = write_now && write_last_block;
  assign readout_ending = norm_read && (norm_block == 7'd127);
  assign norm_raised = (request_trigger && !norm_req && !norm_active) || (norm_pending && readout_ending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_grant_p1 <= 1'b0;
      norm_req <= 1'b0;
      norm_pending <= 1'b0;
      norm_active <= 1'b0;
      norm_block <= 7'd0;
    end else begin
      norm_grant_p1 <= norm_grant;

      if (norm_req && norm_grant_p1) begin
        norm_req <= 1'b0;
      end else if (norm_raised) begin
        norm_req <= 1'b1;
      end

      if (request_trigger && (norm_req || norm_active)) begin
        norm_pending <= 1'b1;
      end else if (readout_ending) begin
        norm_pending <= 1'b0;
      end

      if (norm_req && norm_grant_p1) begin
        norm_active <= 1'b1;
        norm_block <= 7'd0;
      end else if (norm_read) begin
        norm_block <= norm_block + 7'd1;
        if (norm_block == 7'd127) begin
          norm_active <= 1'b0;
        end
      end
    end
  end

  // Norm beats, two cycles after their read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_read_p2 <= 1'b0;
      norm_valid <= 1'b0;
    end else begin
      norm_read_p2 <= norm_read;
      norm_valid <= norm_read_p2;
    end
  end

  always_ff @(posedge clk) begin
    if (norm_read_p2) begin
      norm_data <= read_data[63:48];
    end
  end

endmodule
