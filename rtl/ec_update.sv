// The update adapts one coefficient per bin with a set-membership NLMS step.
// It forms e times conj(r) from partial products, one per 4-bit digit of r
// (edge 7), and their sums (edge 8). Edge 9 adds the two products of each
// component and shifts the result right by an amount set by the larger of
// the block and bin exponents, edge 10 adds it to w, and edge 11 saturates.
// The new value is kept only when the bin's block is selected and the error
// magnitude is above the block bound.

module ec_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Bin from the tap's output register
  input  logic        keep_p6,
  input  logic [10:0] index_p6,
  input  logic [31:0] e_p6,
  input  logic [23:0] r_p6,
  input  logic [31:0] w_p6,
  input  logic        adapt_p6,
  input  logic [3:0]  bin_exponent_p6,
  input  logic [10:6] drop_after,

  // Block values, valid while the block's bins are at edge 7
  input  logic [15:0] block_bound,
  input  logic [3:0]  block_exponent,
  input  logic [3:0]  mu_shift,

  // Error magnitude for the block statistics
  output logic        keep_p8,
  output logic [3:0]  offset_p8,
  output logic [15:0] magnitude_e_p8,
  output logic        keep_p9,
  output logic [3:0]  offset_p9,

  // Updated coefficient
  output logic        keep_p11,
  output logic [10:0] index_p11,
  output logic [31:0] w_new_p11,
  output logic [15:0] abs_w_i_p11,
  output logic [15:0] abs_w_q_p11
);

  logic        keep_p7;
  logic        keep_p10;
  logic        update_clk;

  logic [31:0] w_p7;
  logic [10:0] index_p7;
  logic        adapt_p7;
  logic [3:0]  bin_exponent_p7;
  logic [15:0] abs_e_i_p7;
  logic [15:0] abs_e_q_p7;
  logic signed [19:0] partial_ii_p7 [3];
  logic signed [19:0] partial_qq_p7 [3];
  logic signed [19:0] partial_qi_p7 [3];
  logic signed [19:0] partial_iq_p7 [3];

  logic [31:0] w_p8;
  logic [10:0] index_p8;
  logic        adapt_p8;
  logic [15:0] bound_p8;
  logic [4:0]  shift_p8;
  logic signed [27:0] product_ii_p8;
  logic signed [27:0] product_qq_p8;
  logic signed [27:0] product_qi_p8;
  logic signed [27:0] product_iq_p8;
  logic signed [28:0] gradient_i_p8;
  logic signed [28:0] gradient_q_p8;

  logic [31:0] w_p9;
  logic [10:0] index_p9;
  logic        update_p9;
  logic signed [28:0] step_i_p9;
  logic signed [28:0] step_q_p9;

  logic [31:0] w_p10;
  logic [10:0] index_p10;
  logic        update_p10;
  logic signed [29:0] sum_i_p10;
  logic signed [29:0] sum_q_p10;

  logic signed [15:0] e_i_p6;
  logic signed [15:0] e_q_p6;
  logic signed [4:0]  r_i_digit_p6 [3];
  logic signed [4:0]  r_q_digit_p6 [3];
  logic [15:0] w_new_i_p10;
  logic [15:0] w_new_q_p10;
  logic [3:0]  exponent_p7;
  logic [5:0]  shift_total_p7;

  function automatic logic [15:0] absolute16(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  function automatic logic [15:0] saturate30(input logic [29:0] value);
    if (value[29:15] == 15'h0000 || value[29:15] == 15'h7FFF) begin
      return value[15:0];
    end
    return value[29] ? 16'h8000 : 16'h7FFF;
  endfunction

  // Bin controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_p7 <= 1'b0;
      keep_p8 <= 1'b0;
      keep_p9 <= 1'b0;
      keep_p10 <= 1'b0;
      keep_p11 <= 1'b0;
    end else begin
      keep_p7 <= keep_p6 && !drop_after[6];
      keep_p8 <= keep_p7 && !drop_after[7];
      keep_p9 <= keep_p8 && !drop_after[8];
      keep_p10 <= keep_p9 && !drop_after[9];
      keep_p11 <= keep_p10 && !drop_after[10];
    end
  end

  ec_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (keep_p6 || keep_p7 || keep_p8 || keep_p9 || keep_p10),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  assign e_i_p6 = e_p6[31:16];
  assign e_q_p6 = e_p6[15:0];

  // Reference digits, only the top one signed
  assign r_i_digit_p6[0] = {1'b0, r_p6[15:12]};
  assign r_i_digit_p6[1] = {1'b0, r_p6[19:16]};
  assign r_i_digit_p6[2] = {r_p6[23], r_p6[23:20]};
  assign r_q_digit_p6[0] = {1'b0, r_p6[3:0]};
  assign r_q_digit_p6[1] = {1'b0, r_p6[7:4]};
  assign r_q_digit_p6[2] = {r_p6[11], r_p6[11:8]};

  // Edge 7, partial products of e and conj(r)
  always_ff @(posedge update_clk) begin
    w_p7 <= w_p6;
    index_p7 <= index_p6;
    adapt_p7 <= adapt_p6;
    bin_exponent_p7 <= bin_exponent_p6;
    abs_e_i_p7 <= absolute16(e_p6[31:16]);
    abs_e_q_p7 <= absolute16(e_p6[15:0]);
    for (int digit = 0; digit < 3; digit++) begin
      partial_ii_p7[digit] <= 20'(e_i_p6) * 20'(r_i_digit_p6[digit]);
      partial_qq_p7[digit] <= 20'(e_q_p6) * 20'(r_q_digit_p6[digit]);
      partial_qi_p7[digit] <= 20'(e_q_p6) * 20'(r_i_digit_p6[digit]);
      partial_iq_p7[digit] <= 20'(e_i_p6) * 20'(r_q_digit_p6[digit]);
    end
  end

  // Step shift from k = max(k_block, k_bin)
  assign exponent_p7 = (block_exponent > bin_exponent_p7) ? block_exponent : bin_exponent_p7;
  assign shift_total_p7 = {exponent_p7, 1'b0} + 6'(mu_shift);

  // Edge 8, products, error magnitude and shift
  always_ff @(posedge update_clk) begin
    w_p8 <= w_p7;
    index_p8 <= index_p7;
    adapt_p8 <= adapt_p7;
    bound_p8 <= block_bound;
    shift_p8 <= (shift_total_p7 > 6'd12) ? 5'(shift_total_p7 - 6'd12) : 5'd0;
    product_ii_p8 <= 28'(partial_ii_p7[0]) + (28'(partial_ii_p7[1]) <<< 4) + (28'(partial_ii_p7[2]) <<< 8);
    product_qq_p8 <= 28'(partial_qq_p7[0]) + (28'(partial_qq_p7[1]) <<< 4) + (28'(partial_qq_p7[2]) <<< 8);
    product_qi_p8 <= 28'(partial_qi_p7[0]) + (28'(partial_qi_p7[1]) <<< 4) + (28'(partial_qi_p7[2]) <<< 8);
    product_iq_p8 <= 28'(partial_iq_p7[0]) + (28'(partial_iq_p7[1]) <<< 4) + (28'(partial_iq_p7[2]) <<< 8);
    if (abs_e_i_p7 > abs_e_q_p7) begin
      magnitude_e_p8 <= abs_e_i_p7 + (abs_e_q_p7 >> 1);
    end else begin
      magnitude_e_p8 <= abs_e_q_p7 + (abs_e_i_p7 >> 1);
    end
  end

  // Gradient e times conj(r)
  assign gradient_i_p8 = 29'(product_ii_p8) + 29'(product_qq_p8);
  assign gradient_q_p8 = 29'(product_qi_p8) - 29'(product_iq_p8);

  // Edge 9, normalised step and the bound test
  always_ff @(posedge update_clk) begin
    w_p9 <= w_p8;
    index_p9 <= index_p8;
    update_p9 <= adapt_p8 && (magnitude_e_p8 > bound_p8);
    step_i_p9 <= gradient_i_p8 >>> shift_p8;
    step_q_p9 <= gradient_q_p8 >>> shift_p8;
  end

  assign offset_p8 = index_p8[3:0];
  assign offset_p9 = index_p9[3:0];

  // Edge 10, add
  always_ff @(posedge update_clk) begin
    w_p10 <= w_p9;
    index_p10 <= index_p9;
    update_p10 <= update_p9;
    sum_i_p10 <= 30'(signed'(w_p9[31:16])) + 30'(step_i_p9);
    sum_q_p10 <= 30'(signed'(w_p9[15:0])) + 30'(step_q_p9);
  end

  // Edge 11, saturate and choose
  assign w_new_i_p10 = update_p10 ? saturate30(sum_i_p10) : w_p10[31:16];
  assign w_new_q_p10 = update_p10 ? saturate30(sum_q_p10) : w_p10[15:0];

  // The absolute values feed the block norm, which has no stage to spare
  always_ff @(posedge update_clk) begin
    index_p11 <= index_p10;
    w_new_p11 <= {w_new_i_p10, w_new_q_p10};
    abs_w_i_p11 <= absolute16(w_new_i_p10);
    abs_w_q_p11 <= absolute16(w_new_q_p10);
  end

endmodule
