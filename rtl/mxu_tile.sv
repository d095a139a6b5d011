// ---------------------------------------------------------------------------
// mxu_tile.sv
// One pixel's chains, activations and columns
// ---------------------------------------------------------------------------

module mxu_tile
  import mxu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [CHAIN_WIDTH-1:0]      w_plane,
  input  logic [PLANE_CTL_WIDTH-1:0]  w_plane_ctl,
  input  logic [CHAIN_WIDTH-1:0]      w_act,
  input  logic [ACT_CTL_WIDTH-1:0]    w_act_ctl,
  input  logic [CHAIN_WIDTH-1:0]      w_res,
  input  logic [RES_CTL_WIDTH-1:0]    w_res_ctl,

  output logic [CHAIN_WIDTH-1:0]      e_plane,
  output logic [PLANE_CTL_WIDTH-1:0]  e_plane_ctl,
  output logic [CHAIN_WIDTH-1:0]      e_act,
  output logic [ACT_CTL_WIDTH-1:0]    e_act_ctl,
  output logic [CHAIN_WIDTH-1:0]      e_res,
  output logic [RES_CTL_WIDTH-1:0]    e_res_ctl,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // -------------------------------------------------------------------------
  // Tile reset
  // -------------------------------------------------------------------------

  logic rst_n_q;
  logic reset_n;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : rst_n_q;

  // -------------------------------------------------------------------------
  // Plane chain
  // -------------------------------------------------------------------------

  logic [PLANE_CTL_WIDTH-1:0] plane_ctl_q;
  logic [PLANE_WIDTH-1:0]     plane_q;
  logic                       plane_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plane_ctl_q <= '0;
    end else begin
      plane_ctl_q <= w_plane_ctl;
    end
  end

  mxu_clock_gate u_plane_gate (
    .clk         (clk),
    .enable      (w_plane_ctl[PLANE_VALID]),
    .test_enable (scan_en),
    .gated_clk   (plane_clk)
  );

  always_ff @(posedge plane_clk) begin
    plane_q <= w_plane[PLANE_WIDTH-1:0];
  end

  assign e_plane     = CHAIN_WIDTH'(plane_q);
  assign e_plane_ctl = plane_ctl_q;

  // -------------------------------------------------------------------------
  // Activation chain
  // -------------------------------------------------------------------------

  logic [2:0]               act_hop;
  logic                     act_take;
  logic                     act_forward;
  logic [ACT_CTL_WIDTH-1:0] act_ctl_next;
  logic [ACT_CTL_WIDTH-1:0] act_ctl_q;
  logic [CHAIN_WIDTH-1:0]   act_q;
  logic                     act_clk;

  assign act_hop     = w_act_ctl[ACT_HOP_MSB:ACT_HOP_LSB];
  assign act_take    = w_act_ctl[ACT_VALID] && (act_hop == 3'd0);
  assign act_forward = w_act_ctl[ACT_VALID] && (act_hop != 3'd0);

  always_comb begin
    act_ctl_next                          = w_act_ctl;
    act_ctl_next[ACT_VALID]               = act_forward;
    act_ctl_next[ACT_HOP_MSB:ACT_HOP_LSB] = act_hop - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      act_ctl_q <= '0;
    end else begin
      act_ctl_q <= act_ctl_next;
    end
  end

  // The word that this tile takes is not clocked into the chain register,
  // because it leaves the tile as invalid.
  mxu_clock_gate u_act_gate (
    .clk         (clk),
    .enable      (act_forward),
    .test_enable (scan_en),
    .gated_clk   (act_clk)
  );

  always_ff @(posedge act_clk) begin
    act_q <= w_act;
  end

  assign e_act     = act_q;
  assign e_act_ctl = act_ctl_q;

  // -------------------------------------------------------------------------
  // Activation buffers
  // -------------------------------------------------------------------------

  // On an edge that loads the shadow and swaps, the active buffer takes the
  // old shadow, so a word that arrives with the swap plane is kept for the
  // next K-block.
  logic [CHAIN_WIDTH-1:0] shadow;
  logic [CHAIN_WIDTH-1:0] active;
  logic                   swap;
  logic                   shadow_clk;
  logic                   active_clk;

  assign swap = w_plane_ctl[PLANE_VALID] && w_plane_ctl[PLANE_SWAP];

  mxu_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (act_take),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  mxu_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= w_act;
  end

  always_ff @(posedge active_clk) begin
    active <= shadow;
  end

  // -------------------------------------------------------------------------
  // Column flags
  // -------------------------------------------------------------------------

  // Flags beside the carry-save rows
  logic       stage1_valid;
  logic       stage1_first;
  logic       stage1_last;
  logic [1:0] stage1_group;
  logic       stage1_clear;
  logic       stage1_final;

  // Flags beside the shift-accumulator
  logic       stage2_done;
  logic [1:0] stage2_group;
  logic       stage2_clear;
  logic       stage2_final;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last  <= 1'b0;
      stage1_group <= 2'd0;
      stage1_clear <= 1'b0;
      stage1_final <= 1'b0;
      stage2_done  <= 1'b0;
      stage2_group <= 2'd0;
      stage2_clear <= 1'b0;
      stage2_final <= 1'b0;
    end else begin
      stage1_valid <= plane_ctl_q[PLANE_VALID];
      stage1_first <= plane_ctl_q[PLANE_FIRST];
      stage1_last  <= plane_ctl_q[PLANE_LAST];
      stage1_group <= plane_ctl_q[PLANE_GROUP_MSB:PLANE_GROUP_LSB];
      stage1_clear <= plane_ctl_q[PLANE_CLEAR];
      stage1_final <= plane_ctl_q[PLANE_FINAL];
      stage2_done  <= stage1_valid && stage1_last;
      stage2_group <= stage1_group;
      stage2_clear <= stage1_clear;
      stage2_final <= stage1_final;
    end
  end

  // -------------------------------------------------------------------------
  // Accumulator and result store gates
  // -------------------------------------------------------------------------

  logic [CHANNEL_GROUPS-1:0] accumulator_clk;
  logic [CHANNEL_GROUPS-1:0] store_clk;

  for (genvar g = 0; g < CHANNEL_GROUPS; g++) begin : g_group_gate
    logic group_done;
    logic accumulator_write;
    logic store_write;

    assign group_done        = stage2_done && (stage2_group == g[1:0]);
    assign accumulator_write = group_done && !stage2_final;
    assign store_write       = group_done && stage2_final;

    mxu_clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (accumulator_write),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk[g])
    );

    mxu_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_write),
      .test_enable (scan_en),
      .gated_clk   (store_clk[g])
    );
  end

  // -------------------------------------------------------------------------
  // Columns
  // -------------------------------------------------------------------------

  logic [1:0]              read_group;
  logic [RESULT_WIDTH-1:0] store_word;

  assign read_group = w_res_ctl[RES_GROUP_MSB:RES_GROUP_LSB];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    mxu_column u_column (
      .clk             (clk),
      .accumulator_clk (accumulator_clk),
      .store_clk       (store_clk),
      .plane_bits      (plane_q[INPUTS*c +: INPUTS]),
      .activations     (active),
      .shift_enable    (stage1_valid),
      .shift_first     (stage1_first),
      .add_group       (stage2_group),
      .add_clear       (stage2_clear),
      .read_group      (read_group),
      .read_word       (store_word[32*c +: 32])
    );
  end

  // -------------------------------------------------------------------------
  // Result chain
  // -------------------------------------------------------------------------

  logic [2:0]               res_hop;
  logic                     res_slot;
  logic                     res_full;
  logic                     res_fill;
  logic [RES_CTL_WIDTH-1:0] res_ctl_next;
  logic [RES_CTL_WIDTH-1:0] res_ctl_q;
  logic [RESULT_WIDTH-1:0]  res_q;
  logic                     res_clk;

  assign res_hop  = w_res_ctl[RES_HOP_MSB:RES_HOP_LSB];
  assign res_slot = w_res_ctl[RES_SLOT];
  assign res_full = w_res_ctl[RES_FULL];
  assign res_fill = res_slot && !res_full && (res_hop == 3'd0);

  // Empty slots count down to their tile, full slots count up, so a full
  // slot's hop tells how many tiles it has passed.
  always_comb begin
    res_ctl_next = w_res_ctl;
    if (res_fill) begin
      res_ctl_next[RES_FULL] = 1'b1;
    end else if (res_slot && !res_full) begin
      res_ctl_next[RES_HOP_MSB:RES_HOP_LSB] = res_hop - 3'd1;
    end else if (res_slot) begin
      res_ctl_next[RES_HOP_MSB:RES_HOP_LSB] = res_hop + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_ctl_q <= '0;
    end else begin
      res_ctl_q <= res_ctl_next;
    end
  end

  mxu_clock_gate u_res_gate (
    .clk         (clk),
    .enable      (res_slot),
    .test_enable (scan_en),
    .gated_clk   (res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_q <= res_fill ? store_word : w_res[RESULT_WIDTH-1:0];
  end

  assign e_res     = CHAIN_WIDTH'(res_q);
  assign e_res_ctl = res_ctl_q;

  // -------------------------------------------------------------------------
  // Scan
  // -------------------------------------------------------------------------

  // The chains are stitched after placement.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

  // Chain bits above the columns
  if (PLANE_WIDTH < CHAIN_WIDTH) begin : g_unused_bits
    logic unused_chain_bits;

    assign unused_chain_bits = ^{w_plane[CHAIN_WIDTH-1:PLANE_WIDTH], w_res[CHAIN_WIDTH-1:RESULT_WIDTH]};
  end

endmodule
