// ---------------------------------------------------------------------------
// mxu_launch.sv
// Launch registers at the west end of the chains
// ---------------------------------------------------------------------------

module mxu_launch
  import mxu_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  // Sideband from the sequencer, aligned with the read data
  input  logic [PLANE_CTL_WIDTH-1:0] plane_ctl,
  input  logic                       weight_bank,
  input  logic [ACT_CTL_WIDTH-1:0]   act_ctl,
  input  logic                       act_bank,
  input  logic [RES_CTL_WIDTH-1:0]   res_ctl,

  // SRAM read data
  input  logic [CHAIN_WIDTH-1:0]     weight0_read_data,
  input  logic [CHAIN_WIDTH-1:0]     weight1_read_data,
  input  logic [CHAIN_WIDTH-1:0]     act0_read_data,
  input  logic [CHAIN_WIDTH-1:0]     act1_read_data,

  // Tile 0
  output logic [CHAIN_WIDTH-1:0]     w_plane,
  output logic [PLANE_CTL_WIDTH-1:0] w_plane_ctl,
  output logic [CHAIN_WIDTH-1:0]     w_act,
  output logic [ACT_CTL_WIDTH-1:0]   w_act_ctl,
  output logic [CHAIN_WIDTH-1:0]     w_res,
  output logic [RES_CTL_WIDTH-1:0]   w_res_ctl
);

  // -------------------------------------------------------------------------
  // Sideband
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      w_plane_ctl <= '0;
      w_act_ctl   <= '0;
      w_res_ctl   <= '0;
    end else begin
      w_plane_ctl <= plane_ctl;
      w_act_ctl   <= act_ctl;
      w_res_ctl   <= res_ctl;
    end
  end

  // -------------------------------------------------------------------------
  // Plane data
  // -------------------------------------------------------------------------

  logic plane_clk;

  mxu_clock_gate u_plane_gate (
    .clk         (clk),
    .enable      (plane_ctl[PLANE_VALID]),
    .test_enable (scan_en),
    .gated_clk   (plane_clk)
  );

  always_ff @(posedge plane_clk) begin
    w_plane <= weight_bank ? weight1_read_data : weight0_read_data;
  end

  // -------------------------------------------------------------------------
  // Activation data
  // -------------------------------------------------------------------------

  logic act_clk;

  mxu_clock_gate u_act_gate (
    .clk         (clk),
    .enable      (act_ctl[ACT_VALID]),
    .test_enable (scan_en),
    .gated_clk   (act_clk)
  );

  always_ff @(posedge act_clk) begin
    w_act <= act_bank ? act1_read_data : act0_read_data;
  end

  // Slots leave empty, and each tile fills its own.
  assign w_res = '0;

endmodule
