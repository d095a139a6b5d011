// ---------------------------------------------------------------------------
// mxu_row_pipe.sv
// East-to-west event pipeline across the tile row
// ---------------------------------------------------------------------------

module mxu_row_pipe #(
  parameter int STAGES = 4
) (
  input  logic clk,
  input  logic reset_n,

  // East end, from the output stage
  input  logic region_freed_east,
  input  logic set_written_east,

  // West end, to the sequencer
  output logic region_freed_west,
  output logic set_written_west
);

  // Each stage sits in a channel between tiles, so the events cross the row
  // in STAGES cycles.
  logic [STAGES:0] region_freed_stage;
  logic [STAGES:0] set_written_stage;

  assign region_freed_stage[0] = region_freed_east;
  assign set_written_stage[0]  = set_written_east;

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    logic region_freed_q;
    logic set_written_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        region_freed_q <= 1'b0;
        set_written_q  <= 1'b0;
      end else begin
        region_freed_q <= region_freed_stage[s-1];
        set_written_q  <= set_written_stage[s-1];
      end
    end

    assign region_freed_stage[s] = region_freed_q;
    assign set_written_stage[s]  = set_written_q;
  end

  assign region_freed_west = region_freed_stage[STAGES];
  assign set_written_west  = set_written_stage[STAGES];

endmodule
