// ---------------------------------------------------------------------------
// mxu_sync.sv
// Two-stage synchronizer for single-bit levels
// ---------------------------------------------------------------------------

module mxu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // No reset: each stage only follows its source, and the source is held at
  // its reset value for longer than two cycles of this clock.
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
