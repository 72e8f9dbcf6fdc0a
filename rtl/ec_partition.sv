// One channel of the echo canceller: framer, tap, update, coefficient store,
// block statistics and ring node. Registers carry a suffix _pN for the
// pipeline edge N that loads them, counted from the top's receive station,
// so a bin in the input register is at edge 1 and its canceled value leaves
// the output register at edge 6.

module ec_partition (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,

  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic        ref_valid,
  input  logic [23:0] ref_data,
  output logic        out_valid,
  output logic [31:0] out_data,

  output logic        norm_req,
  input  logic        norm_grant,
  output logic        norm_valid,
  output logic [15:0] norm_data,
  input  logic        sel_valid,
  input  logic [6:0]  sel_index,
  input  logic        sel_last,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]  scan_out
);

  // Resets
  logic core_reset_n;
  logic core_config_reset_n;
  logic ring_reset_n;
  logic ring_config_reset_n;

  // Configuration
  logic        adapt_enable;
  logic [3:0]  mu_shift;
  logic [3:0]  bound_gain;
  logic [15:0] bound_floor;
  logic [15:0] bound_ceiling;

  // Framer
  logic        keep_p1;
  logic [10:0] index_p1;
  logic [31:0] x_p1;
  logic [23:0] r_p1;
  logic        adapt_p1;
  logic [3:0]  coef_read_p1;
  logic        stats_read_p1;
  logic [13:1] drop_after;
  logic        sweep_active;
  logic [7:0]  sweep_address;
  logic        ready;
  logic        count_symbol;
  logic        count_short;
  logic        count_long;
  logic        count_mismatch;
  logic        count_late;
  logic        norm_raised;

  // Tap
  logic [31:0] coef_p3;
  logic        keep_p3;
  logic [3:0]  offset_p3;
  logic [11:0] magnitude_r_p3;
  logic        keep_p4;
  logic [3:0]  offset_p4;
  logic        keep_p6;
  logic [10:0] index_p6;
  logic [23:0] r_p6;
  logic [31:0] w_p6;
  logic        adapt_p6;
  logic [3:0]  bin_exponent_p6;

  // Update
  logic [15:0] block_bound;
  logic [3:0]  block_exponent;
  logic        keep_p8;
  logic [3:0]  offset_p8;
  logic [15:0] magnitude_e_p8;
  logic        keep_p9;
  logic [3:0]  offset_p9;
  logic        keep_p11;
  logic [10:0] index_p11;
  logic [31:0] w_new_p11;
  logic [15:0] abs_w_i_p11;
  logic [15:0] abs_w_q_p11;

  // Scan chains are stitched after placement
  assign scan_out = 3'b000;

  // Reset synchronizers
  ec_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n && core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_reset_n)
  );

  ec_reset_sync u_core_config_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_config_reset_n)
  );

  ec_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (rst_n && ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_reset_n)
  );

  ec_reset_sync u_ring_config_reset (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_config_reset_n)
  );

  ec_framer u_framer (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .ref_valid      (ref_valid),
    .ref_data       (ref_data),
    .sel_valid      (sel_valid),
    .sel_index      (sel_index),
    .sel_last       (sel_last),
    .adapt_enable   (adapt_enable),
    .norm_raised    (norm_raised),
    .keep_p1        (keep_p1),
    .index_p1       (index_p1),
    .x_p1           (x_p1),
    .r_p1           (r_p1),
    .adapt_p1       (adapt_p1),
    .coef_read_p1   (coef_read_p1),
    .stats_read_p1  (stats_read_p1),
    .drop_after     (drop_after),
    .sweep_active   (sweep_active),
    .sweep_address  (sweep_address),
    .ready          (ready),
    .count_symbol   (count_symbol),
    .count_short    (count_short),
    .count_long     (count_long),
    .count_mismatch (count_mismatch),
    .count_late     (count_late)
  );

  ec_tap u_tap (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .keep_p1         (keep_p1),
    .index_p1        (index_p1),
    .x_p1            (x_p1),
    .r_p1            (r_p1),
    .adapt_p1        (adapt_p1),
    .drop_after      (drop_after[5:1]),
    .coef_p3         (coef_p3),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .keep_p3         (keep_p3),
    .offset_p3       (offset_p3),
    .magnitude_r_p3  (magnitude_r_p3),
    .keep_p4         (keep_p4),
    .offset_p4       (offset_p4),
    .keep_p6         (keep_p6),
    .index_p6        (index_p6),
    .r_p6            (r_p6),
    .w_p6            (w_p6),
    .adapt_p6        (adapt_p6),
    .bin_exponent_p6 (bin_exponent_p6)
  );

  ec_update u_update (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .keep_p6         (keep_p6),
    .index_p6        (index_p6),
    .e_p6            (out_data),
    .r_p6            (r_p6),
    .w_p6            (w_p6),
    .adapt_p6        (adapt_p6),
    .bin_exponent_p6 (bin_exponent_p6),
    .drop_after      (drop_after[10:6]),
    .block_bound     (block_bound),
    .block_exponent  (block_exponent),
    .mu_shift        (mu_shift),
    .keep_p8         (keep_p8),
    .offset_p8       (offset_p8),
    .magnitude_e_p8  (magnitude_e_p8),
    .keep_p9         (keep_p9),
    .offset_p9       (offset_p9),
    .keep_p11        (keep_p11),
    .index_p11       (index_p11),
    .w_new_p11       (w_new_p11),
    .abs_w_i_p11     (abs_w_i_p11),
    .abs_w_q_p11     (abs_w_q_p11)
  );

  ec_coef_store u_coef_store (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .coef_read_p1  (coef_read_p1),
    .word_p1       (index_p1[10:1]),
    .keep_p11      (keep_p11),
    .index_p11     (index_p11),
    .w_new_p11     (w_new_p11),
    .drop_after_11 (drop_after[11]),
    .sweep_active  (sweep_active),
    .sweep_address (sweep_address),
    .coef_p3       (coef_p3)
  );

  ec_block_stats u_block_stats (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .stats_read_p1  (stats_read_p1),
    .block_p1       (index_p1[10:4]),
    .keep_p3        (keep_p3),
    .offset_p3      (offset_p3),
    .magnitude_r_p3 (magnitude_r_p3),
    .keep_p4        (keep_p4),
    .offset_p4      (offset_p4),
    .keep_p6        (keep_p6),
    .offset_p6      (index_p6[3:0]),
    .keep_p8        (keep_p8),
    .offset_p8      (offset_p8),
    .magnitude_e_p8 (magnitude_e_p8),
    .keep_p9        (keep_p9),
    .offset_p9      (offset_p9),
    .keep_p11       (keep_p11),
    .index_p11      (index_p11),
    .abs_w_i_p11    (abs_w_i_p11),
    .abs_w_q_p11    (abs_w_q_p11),
    .drop_after     (drop_after[13:11]),
    .bound_gain     (bound_gain),
    .bound_floor    (bound_floor),
    .bound_ceiling  (bound_ceiling),
    .sweep_active   (sweep_active),
    .sweep_address  (sweep_address[6:0]),
    .block_bound    (block_bound),
    .block_exponent (block_exponent),
    .norm_grant     (norm_grant),
    .norm_req       (norm_req),
    .norm_valid     (norm_valid),
    .norm_data      (norm_data),
    .norm_raised    (norm_raised)
  );

  ec_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .ring_config_rst_n (ring_config_reset_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .core_config_rst_n (core_config_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .adapt_enable      (adapt_enable),
    .mu_shift          (mu_shift),
    .bound_gain        (bound_gain),
    .bound_floor       (bound_floor),
    .bound_ceiling     (bound_ceiling),
    .ready             (ready),
    .count_symbol      (count_symbol),
    .count_short       (count_short),
    .count_long        (count_long),
    .count_mismatch    (count_mismatch),
    .count_late        (count_late)
  );

endmodule
