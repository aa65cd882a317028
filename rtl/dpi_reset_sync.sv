// Reset synchronizer

module dpi_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic sampled_n;

  dpi_sync sync (
    .clk (clk),
    .d   (rst_n),
    .q   (sampled_n)
  );

  // Pass the port straight through in test mode so that the tester
  // controls the reset of every scan flop.
  assign rst_sync_n = scan_mode ? rst_n : sampled_n;

endmodule
