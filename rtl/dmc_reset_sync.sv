// Reset synchronizer
module dmc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic release_n;

  dmc_sync u_release (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (release_n)
  );

  // Bypass in test mode
  // Pass the reset pin straight through in test mode, so that scan controls it.
  assign rst_sync_n = test_mode ? rst_n : release_n;

endmodule
