// The tap predicts the echo in each bin from its coefficient and reference
// bin and subtracts it from the receive bin. Edge 4 registers each 16x12
// product as three partial products, one per 4-bit digit of the reference.
// Edge 5 adds them into the rounded prediction, and the output register at
// edge 6 subtracts it from x and saturates. The reference, coefficient and
// bin controls ride along for the update.

module ec_tap (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Bin in the input register
  input  logic               keep_p1,
  input  logic [10:0]        index_p1,
  input  logic [31:0]        x_p1,
  input  logic [23:0]        r_p1,
  input  logic               adapt_p1,
  input  logic [5:1]         drop_after,

  // Coefficient from the bank output register
  input  logic [31:0]        coef_p3,

  // Canceled bin
  output logic               out_valid,
  output logic [31:0]        out_data,

  // Reference magnitude for the block statistics
  output logic               keep_p3,
  output logic [3:0]         offset_p3,
  output logic [11:0]        magnitude_r_p3,
  output logic               keep_p4,
  output logic [3:0]         offset_p4,

  // Bin handed to the update
  output logic               keep_p6,
  output logic [10:0]        index_p6,
  output logic [23:0]        r_p6,
  output logic [31:0]        w_p6,
  output logic               adapt_p6,
  output logic [3:0]         bin_exponent_p6
);

  logic        valid_p2;
  logic        valid_p3;
  logic        valid_p4;
  logic        valid_p5;
  logic        keep_p2;
  logic        keep_p5;
  logic        tap_clk;

  logic [31:0] x_p2;
  logic [10:0] index_p2;
  logic [23:0] r_p2;
  logic        adapt_p2;

  logic [31:0] x_p3;
  logic [10:0] index_p3;
  logic [23:0] r_p3;
  logic        adapt_p3;
  logic [11:0] abs_r_i_p2;
  logic [11:0] abs_r_q_p2;
  logic [31:0] w_p3;

  logic [31:0] x_p4;
  logic [23:0] r_p4;
  logic [31:0] w_p4;
  logic [10:0] index_p4;
  logic        adapt_p4;
  logic [3:0]  bin_exponent_p4;
  logic signed [19:0] partial_ii_p4 [3];
  logic signed [19:0] partial_qq_p4 [3];
  logic signed [19:0] partial_iq_p4 [3];
  logic signed [19:0] partial_qi_p4 [3];

  logic [31:0] x_p5;
  logic [23:0] r_p5;
  logic [31:0] w_p5;
  logic [10:0] index_p5;
  logic        adapt_p5;
  logic [3:0]  bin_exponent_p5;
  logic signed [16:0] prediction_i_p5;
  logic signed [16:0] prediction_q_p5;

  logic signed [15:0] w_i_p3;
  logic signed [15:0] w_q_p3;
  logic signed [4:0]  r_i_digit_p3 [3];
  logic signed [4:0]  r_q_digit_p3 [3];

  // Bits 11:0 of the sums only carry into the prediction
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [28:0] sum_i_p4;
  logic signed [28:0] sum_q_p4;
  /* verilator lint_on UNUSEDSIGNAL */

  logic signed [17:0] difference_i_p5;
  logic signed [17:0] difference_q_p5;

  function automatic logic [11:0] absolute12(input logic [11:0] value);
    return value[11] ? 12'(-value) : value;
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

  function automatic logic [15:0] saturate18(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end
    return value[17] ? 16'h8000 : 16'h7FFF;
  endfunction

  // Bin controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_p2 <= 1'b0;
      valid_p3 <= 1'b0;
      valid_p4 <= 1'b0;
      valid_p5 <= 1'b0;
      out_valid <= 1'b0;
      keep_p2 <= 1'b0;
      keep_p3 <= 1'b0;
      keep_p4 <= 1'b0;
      keep_p5 <= 1'b0;
      keep_p6 <= 1'b0;
    end else begin
      valid_p2 <= keep_p1;
      valid_p3 <= valid_p2;
      valid_p4 <= valid_p3;
      valid_p5 <= valid_p4;
      out_valid <= valid_p5;
      keep_p2 <= keep_p1 && !drop_after[1];
      keep_p3 <= keep_p2 && !drop_after[2];
      keep_p4 <= keep_p3 && !drop_after[3];
      keep_p5 <= keep_p4 && !drop_after[4];
      keep_p6 <= keep_p5 && !drop_after[5];
    end
  end

  // The datapath clock runs only while a bin is moving through it
  ec_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (keep_p1 || valid_p2 || valid_p3 || valid_p4 || valid_p5),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  // Edge 2
  always_ff @(posedge tap_clk) begin
    x_p2 <= x_p1;
    r_p2 <= r_p1;
    index_p2 <= index_p1;
    adapt_p2 <= adapt_p1;
    abs_r_i_p2 <= absolute12(r_p1[23:12]);
    abs_r_q_p2 <= absolute12(r_p1[11:0]);
  end

  // Edge 3
  always_ff @(posedge tap_clk) begin
    x_p3 <= x_p2;
    r_p3 <= r_p2;
    index_p3 <= index_p2;
    adapt_p3 <= adapt_p2;
    if (abs_r_i_p2 > abs_r_q_p2) begin
      magnitude_r_p3 <= abs_r_i_p2 + (abs_r_q_p2 >> 1);
    end else begin
      magnitude_r_p3 <= abs_r_q_p2 + (abs_r_i_p2 >> 1);
    end
  end

  assign offset_p3 = index_p3[3:0];
  assign offset_p4 = index_p4[3:0];

  assign w_p3 = coef_p3;
  assign w_i_p3 = w_p3[31:16];
  assign w_q_p3 = w_p3[15:0];

  // Reference digits, only the top one signed
  assign r_i_digit_p3[0] = {1'b0, r_p3[15:12]};
  assign r_i_digit_p3[1] = {1'b0, r_p3[19:16]};
  assign r_i_digit_p3[2] = {r_p3[23], r_p3[23:20]};
  assign r_q_digit_p3[0] = {1'b0, r_p3[3:0]};
  assign r_q_digit_p3[1] = {1'b0, r_p3[7:4]};
  assign r_q_digit_p3[2] = {r_p3[11], r_p3[11:8]};

  // Edge 4, tap stage 1
  always_ff @(posedge tap_clk) begin
    x_p4 <= x_p3;
    r_p4 <= r_p3;
    w_p4 <= w_p3;
    index_p4 <= index_p3;
    adapt_p4 <= adapt_p3;
    bin_exponent_p4 <= bit_length12(magnitude_r_p3);
    for (int digit = 0; digit < 3; digit++) begin
      partial_ii_p4[digit] <= 20'(w_i_p3) * 20'(r_i_digit_p3[digit]);
      partial_qq_p4[digit] <= 20'(w_q_p3) * 20'(r_q_digit_p3[digit]);
      partial_iq_p4[digit] <= 20'(w_i_p3) * 20'(r_q_digit_p3[digit]);
      partial_qi_p4[digit] <= 20'(w_q_p3) * 20'(r_i_digit_p3[digit]);
    end
  end

  // Prediction rounded half up
  assign sum_i_p4 = 29'sd2048
                  + 29'(partial_ii_p4[0]) + (29'(partial_ii_p4[1]) <<< 4) + (29'(partial_ii_p4[2]) <<< 8)
                  - 29'(partial_qq_p4[0]) - (29'(partial_qq_p4[1]) <<< 4) - (29'(partial_qq_p4[2]) <<< 8);
  assign sum_q_p4 = 29'sd2048
                  + 29'(partial_iq_p4[0]) + (29'(partial_iq_p4[1]) <<< 4) + (29'(partial_iq_p4[2]) <<< 8)
                  + 29'(partial_qi_p4[0]) + (29'(partial_qi_p4[1]) <<< 4) + (29'(partial_qi_p4[2]) <<< 8);

  // Edge 5, tap stage 2
  always_ff @(posedge tap_clk) begin
    x_p5 <= x_p4;
    r_p5 <= r_p4;
    w_p5 <= w_p4;
    index_p5 <= index_p4;
    adapt_p5 <= adapt_p4;
    bin_exponent_p5 <= bin_exponent_p4;
    prediction_i_p5 <= sum_i_p4[28:12];
    prediction_q_p5 <= sum_q_p4[28:12];
  end

  // The difference needs 18 bits before saturation
  assign difference_i_p5 = 18'(signed'(x_p5[31:16])) - 18'(prediction_i_p5);
  assign difference_q_p5 = 18'(signed'(x_p5[15:0])) - 18'(prediction_q_p5);

  // Edge 6, output register
  always_ff @(posedge tap_clk) begin
    r_p6 <= r_p5;
    w_p6 <= w_p5;
    index_p6 <= index_p5;
    adapt_p6 <= adapt_p5;
    bin_exponent_p6 <= bin_exponent_p5;
    out_data <= {saturate18(difference_i_p5), saturate18(difference_q_p5)};
  end

endmodule
