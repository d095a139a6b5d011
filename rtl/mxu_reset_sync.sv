// ---------------------------------------------------------------------------
// mxu_reset_sync.sv
// Reset synchronizer for one clock domain
// ---------------------------------------------------------------------------

module mxu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n
);

  // Assertion and release both pass the synchronizer, because no scan flop
  // has an asynchronous reset. There is no test bypass: a multiplexer from
  // the raw pin gives it a path into every register of the domain that case
  // analysis cannot always cut. Both stages are scan flops, so scan sets the
  // reset in test mode.
  mxu_sync u_sync (
    .clk (clk),
    .d   (reset_n_in),
    .q   (reset_n)
  );

endmodule
