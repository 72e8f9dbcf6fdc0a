// The coefficient store holds the 2,048 coefficients in four banks, two bins
// to a word, with word j in bank j mod 4. An even bin in the input register
// reads its word, the bank output register takes the even half, and the odd
// half follows one cycle later for the odd bin.
// Each updated word waits in its bank's holding register and is written in
// the first cycle that the bank has no read, which after a burst boundary may
// be one cycle late. The sweep clears every word through the same registers.

module ec_coef_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Reads from the input register
  input  logic [3:0]  coef_read_p1,
  input  logic [9:0]  word_p1,

  // Updated coefficients
  input  logic        keep_p11,
  input  logic [10:0] index_p11,
  input  logic [31:0] w_new_p11,
  input  logic        drop_after_11,

  // Sweep
  input  logic        sweep_active,
  input  logic [7:0]  sweep_address,

  // Bank output register
  output logic [31:0] coef_p3
);

  logic        read_valid_p2;
  logic [1:0]  read_bank_p2;
  logic [63:0] read_data [4];
  logic [31:0] odd_half_p3;

  logic [31:0] even_half_p12;
  logic [3:0]  hold_load;
  logic [3:0]  hold_valid;
  logic        word_ready_p11;

  // Bank output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_p2 <= 1'b0;
    end else begin
      read_valid_p2 <= |coef_read_p1;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_p2 <= word_p1[1:0];
    if (read_valid_p2) begin
      coef_p3 <= read_data[read_bank_p2][31:0];
      odd_half_p3 <= read_data[read_bank_p2][63:32];
    end else begin
      coef_p3 <= odd_half_p3;
    end
  end

  // Word assembly
  always_ff @(posedge clk) begin
    if (keep_p11 && !index_p11[0]) begin
      even_half_p12 <= w_new_p11;
    end
  end

  assign word_ready_p11 = keep_p11 && index_p11[0] && !drop_after_11;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    logic        hold_clk;
    logic [7:0]  hold_address;
    logic [63:0] hold_data;

    assign hold_load[bank] = sweep_active || (word_ready_p11 && (index_p11[2:1] == 2'(bank)));

    // A waiting write stays valid through the cycle of the read that blocked it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[bank] <= 1'b0;
      end else begin
        hold_valid[bank] <= hold_load[bank] || (hold_valid[bank] && coef_read_p1[bank]);
      end
    end

    ec_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_load[bank]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (sweep_active) begin
        hold_address <= sweep_address;
        hold_data <= '0;
      end else begin
        hold_address <= index_p11[10:3];
        hold_data <= {w_new_p11, even_half_p12};
      end
    end

    // The read always takes the bank
    ec_sram_256x64 u_bank (
      .clk     (clk),
      .ce_in   (coef_read_p1[bank] || hold_valid[bank]),
      .we_in   (hold_valid[bank] && !coef_read_p1[bank]),
      .addr_in (coef_read_p1[bank] ? word_p1[9:2] : hold_address),
      .wd_in   (hold_data),
      .rd_out  (read_data[bank])
    );

    // A new word never arrives while the previous one still waits
    assert property (@(posedge clk) disable iff (!rst_n) !(hold_load[bank] && hold_valid[bank] && coef_read_p1[bank]));

  end

endmodule
