// ---------------------------------------------------------------------------
// fakeram_256x128.v
// Behavioural SRAM model for local simulation
// ---------------------------------------------------------------------------

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [127:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [127:0] memory [0:255];

  // Read data is only held for one cycle after an enabled access
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
