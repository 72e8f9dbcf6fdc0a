// Reset synchronizer with a synchronous run request and test-mode bypass

module ec_reset_sync_run (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  // Asynchronous assertion from the pin alone
  // Every other cause of reset enters as run, which may change at any time,
  // so it passes both stages and asserts and releases on the second edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= run;
      second_stage <= first_stage;
    end
  end

  // Scan capture needs the reset straight from the pin
  assign sync_rst_n = test_mode ? rst_n : second_stage;

endmodule
