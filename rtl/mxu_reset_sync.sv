// ---------------------------------------------------------------------------
// mxu_reset_sync.sv
// Reset synchronizer with scan bypass
// ---------------------------------------------------------------------------

module mxu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n
);

  logic reset_n_sync;

  // Assertion and release both pass the synchronizer, because no scan flop
  // has an asynchronous reset. In test mode the pin drives the reset directly.
  mxu_sync u_sync (
    .clk (clk),
    .d   (reset_n_in),
    .q   (reset_n_sync)
  );

  assign reset_n = test_mode ? reset_n_in : reset_n_sync;

endmodule
