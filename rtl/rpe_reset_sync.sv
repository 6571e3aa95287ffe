// Reset synchronizer

module rpe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  // Assert at once, release after two clock edges
  rpe_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk     (clk),
    .rst_n   (rst_in_n),
    .data_in (1'b1),
    .data_out(released)
  );

  // Hand the reset to the pin in test mode so that scan controls it
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
