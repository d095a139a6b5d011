// ---------------------------------------------------------------------------
// mxu_top.sv
// Monteria-MXU engine
// ---------------------------------------------------------------------------

module mxu_top
  import mxu_pkg::*;
(
  // Clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   aclk,
  input  logic                   aresetn,

  // Weight stream
  input  logic                   wt_valid,
  output logic                   wt_ready,
  input  logic [127:0]           wt_data,

  // Activation stream
  input  logic                   act_valid,
  output logic                   act_ready,
  input  logic [255:0]           act_data,

  // Result stream
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [255:0]           res_data,
  output logic                   res_last,

  // AXI4-Lite
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [7:0]             s_axi_awaddr,
  input  logic [2:0]             s_axi_awprot,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [7:0]             s_axi_araddr,
  input  logic [2:0]             s_axi_arprot,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   irq,

  // Scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // -------------------------------------------------------------------------
  // Reset synchronizers
  // -------------------------------------------------------------------------

  logic clk_reset_n;
  logic aclk_reset_n;

  mxu_reset_sync u_clk_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_n    (clk_reset_n)
  );

  mxu_reset_sync u_aclk_reset_sync (
    .clk        (aclk),
    .reset_n_in (aresetn),
    .reset_n    (aclk_reset_n)
  );

  // -------------------------------------------------------------------------
  // Registers and handshakes
  // -------------------------------------------------------------------------

  logic        job_start;
  logic [3:0]  job_k_blocks;
  logic [2:0]  job_channel_groups;
  logic        job_bank;
  logic        job_clear;
  logic        job_drain;
  logic [15:0] job_pixel_sets;
  logic        job_done;
  logic        engine_idle;
  logic        load_start;
  logic        load_bank;
  logic [5:0]  load_groups;
  logic        load_done;
  logic        abort;

  mxu_control u_control (
    .aclk               (aclk),
    .aresetn            (aresetn),
    .aclk_reset_n       (aclk_reset_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awprot       (s_axi_awprot),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arprot       (s_axi_arprot),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .irq                (irq),
    .clk                (clk),
    .clk_reset_n        (clk_reset_n),
    .job_start          (job_start),
    .job_k_blocks       (job_k_blocks),
    .job_channel_groups (job_channel_groups),
    .job_bank           (job_bank),
    .job_clear          (job_clear),
    .job_drain          (job_drain),
    .job_pixel_sets     (job_pixel_sets),
    .load_start         (load_start),
    .load_bank          (load_bank),
    .load_groups        (load_groups),
    .abort              (abort),
    .job_done           (job_done),
    .load_done          (load_done),
    .engine_idle        (engine_idle)
  );

  // -------------------------------------------------------------------------
  // Weight loader
  // -------------------------------------------------------------------------

  logic                       loader_ready;
  logic                       wsram_enable;
  logic                       wsram_bank;
  logic [SRAM_ADDR-1:0]       wsram_address;
  logic [CHAIN_WIDTH-1:0]     wsram_data;
  logic [2*BANK_GROUPS*3-1:0] widths;

  mxu_loader u_loader (
    .clk           (clk),
    .reset_n       (clk_reset_n),
    .scan_en       (scan_en),
    .abort         (abort),
    .load_start    (load_start),
    .load_bank     (load_bank),
    .load_groups   (load_groups),
    .wt_valid      (wt_valid),
    .wt_data       (wt_data),
    .loader_ready  (loader_ready),
    .wsram_enable  (wsram_enable),
    .wsram_bank    (wsram_bank),
    .wsram_address (wsram_address),
    .wsram_data    (wsram_data),
    .widths        (widths),
    .load_done     (load_done)
  );

  // -------------------------------------------------------------------------
  // Activation writer
  // -------------------------------------------------------------------------

  logic                   writer_ready;
  logic                   asram_enable;
  logic                   asram_bank;
  logic [SRAM_ADDR-1:0]   asram_address;
  logic [CHAIN_WIDTH-1:0] asram_data;
  logic [1:0]             bank_full;
  logic [1:0]             bank_release;

  mxu_act_writer u_act_writer (
    .clk            (clk),
    .reset_n        (clk_reset_n),
    .scan_en        (scan_en),
    .abort          (abort),
    .job_start      (job_start),
    .job_k_blocks   (job_k_blocks),
    .job_pixel_sets (job_pixel_sets),
    .act_valid      (act_valid),
    .act_data       (act_data),
    .writer_ready   (writer_ready),
    .asram_enable   (asram_enable),
    .asram_bank     (asram_bank),
    .asram_address  (asram_address),
    .asram_data     (asram_data),
    .bank_full      (bank_full),
    .bank_release   (bank_release)
  );

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------

  logic                       wsram_read_enable;
  logic                       wsram_read_bank;
  logic [SRAM_ADDR-1:0]       wsram_read_address;
  logic                       asram_read_enable;
  logic                       asram_read_bank;
  logic [SRAM_ADDR-1:0]       asram_read_address;
  logic [PLANE_CTL_WIDTH-1:0] launch_plane_ctl;
  logic                       launch_weight_bank;
  logic [ACT_CTL_WIDTH-1:0]   launch_act_ctl;
  logic                       launch_act_bank;
  logic [RES_CTL_WIDTH-1:0]   launch_res_ctl;
  logic                       region_freed_west;
  logic                       set_written_west;

  mxu_sequencer u_sequencer (
    .clk                (clk),
    .reset_n            (clk_reset_n),
    .abort              (abort),
    .job_start          (job_start),
    .job_k_blocks       (job_k_blocks),
    .job_channel_groups (job_channel_groups),
    .job_bank           (job_bank),
    .job_clear          (job_clear),
    .job_drain          (job_drain),
    .job_pixel_sets     (job_pixel_sets),
    .job_done           (job_done),
    .engine_idle        (engine_idle),
    .widths             (widths),
    .bank_full          (bank_full),
    .bank_release       (bank_release),
    .wsram_read_enable  (wsram_read_enable),
    .wsram_read_bank    (wsram_read_bank),
    .wsram_read_address (wsram_read_address),
    .asram_read_enable  (asram_read_enable),
    .asram_read_bank    (asram_read_bank),
    .asram_read_address (asram_read_address),
    .launch_plane_ctl   (launch_plane_ctl),
    .launch_weight_bank (launch_weight_bank),
    .launch_act_ctl     (launch_act_ctl),
    .launch_act_bank    (launch_act_bank),
    .launch_res_ctl     (launch_res_ctl),
    .region_freed       (region_freed_west),
    .set_written        (set_written_west)
  );

  // -------------------------------------------------------------------------
  // Weight and activation SRAMs
  // -------------------------------------------------------------------------

  // The loader writes only the bank it loads and a job reads only the other,
  // so each bank's port serves one of them at a time. The same holds for the
  // activation writer and the sequencer's activation reads.
  logic [1:0]                 weight_write;
  logic [1:0]                 weight_enable;
  logic [SRAM_ADDR-1:0]       weight_address [2];
  logic [CHAIN_WIDTH-1:0]     weight_read_data [2];
  logic [1:0]                 act_write;
  logic [1:0]                 act_enable;
  logic [SRAM_ADDR-1:0]       act_address [2];
  logic [CHAIN_WIDTH-1:0]     act_read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank_port
    assign weight_write[b]   = wsram_enable && (wsram_bank == 1'(b));
    assign weight_enable[b]  = weight_write[b] || (wsram_read_enable && (wsram_read_bank == 1'(b)));
    assign weight_address[b] = weight_write[b] ? wsram_address : wsram_read_address;
    assign act_write[b]      = asram_enable && (asram_bank == 1'(b));
    assign act_enable[b]     = act_write[b] || (asram_read_enable && (asram_read_bank == 1'(b)));
    assign act_address[b]    = act_write[b] ? asram_address : asram_read_address;
  end

  mxu_sram u_weight_sram0_lo (
    .clk        (clk),
    .enable     (weight_enable[0]),
    .write      (weight_write[0]),
    .address    (weight_address[0]),
    .write_data (wsram_data[SRAM_WIDTH-1:0]),
    .read_data  (weight_read_data[0][SRAM_WIDTH-1:0])
  );

  mxu_sram u_weight_sram0_hi (
    .clk        (clk),
    .enable     (weight_enable[0]),
    .write      (weight_write[0]),
    .address    (weight_address[0]),
    .write_data (wsram_data[2*SRAM_WIDTH-1:SRAM_WIDTH]),
    .read_data  (weight_read_data[0][2*SRAM_WIDTH-1:SRAM_WIDTH])
  );

  mxu_sram u_weight_sram1_lo (
    .clk        (clk),
    .enable     (weight_enable[1]),
    .write      (weight_write[1]),
    .address    (weight_address[1]),
    .write_data (wsram_data[SRAM_WIDTH-1:0]),
    .read_data  (weight_read_data[1][SRAM_WIDTH-1:0])
  );

  mxu_sram u_weight_sram1_hi (
    .clk        (clk),
    .enable     (weight_enable[1]),
    .write      (weight_write[1]),
    .address    (weight_address[1]),
    .write_data (wsram_data[2*SRAM_WIDTH-1:SRAM_WIDTH]),
    .read_data  (weight_read_data[1][2*SRAM_WIDTH-1:SRAM_WIDTH])
  );

  mxu_sram u_act_sram0_lo (
    .clk        (clk),
    .enable     (act_enable[0]),
    .write      (act_write[0]),
    .address    (act_address[0]),
    .write_data (asram_data[SRAM_WIDTH-1:0]),
    .read_data  (act_read_data[0][SRAM_WIDTH-1:0])
  );

  mxu_sram u_act_sram0_hi (
    .clk        (clk),
    .enable     (act_enable[0]),
    .write      (act_write[0]),
    .address    (act_address[0]),
    .write_data (asram_data[2*SRAM_WIDTH-1:SRAM_WIDTH]),
    .read_data  (act_read_data[0][2*SRAM_WIDTH-1:SRAM_WIDTH])
  );

  mxu_sram u_act_sram1_lo (
    .clk        (clk),
    .enable     (act_enable[1]),
    .write      (act_write[1]),
    .address    (act_address[1]),
    .write_data (asram_data[SRAM_WIDTH-1:0]),
    .read_data  (act_read_data[1][SRAM_WIDTH-1:0])
  );

  mxu_sram u_act_sram1_hi (
    .clk        (clk),
    .enable     (act_enable[1]),
    .write      (act_write[1]),
    .address    (act_address[1]),
    .write_data (asram_data[2*SRAM_WIDTH-1:SRAM_WIDTH]),
    .read_data  (act_read_data[1][2*SRAM_WIDTH-1:SRAM_WIDTH])
  );

  // -------------------------------------------------------------------------
  // Launch and tile row
  // -------------------------------------------------------------------------

  // Index t is tile t's west side, index t+1 its east side.
  logic [CHAIN_WIDTH-1:0]     plane_chain     [TILES+1];
  logic [PLANE_CTL_WIDTH-1:0] plane_ctl_chain [TILES+1];
  logic [CHAIN_WIDTH-1:0]     act_chain       [TILES+1];
  logic [ACT_CTL_WIDTH-1:0]   act_ctl_chain   [TILES+1];
  logic [CHAIN_WIDTH-1:0]     res_chain       [TILES+1];
  logic [RES_CTL_WIDTH-1:0]   res_ctl_chain   [TILES+1];

  mxu_launch u_launch (
    .clk               (clk),
    .reset_n           (clk_reset_n),
    .scan_en           (scan_en),
    .plane_ctl         (launch_plane_ctl),
    .weight_bank       (launch_weight_bank),
    .act_ctl           (launch_act_ctl),
    .act_bank          (launch_act_bank),
    .res_ctl           (launch_res_ctl),
    .weight0_read_data (weight_read_data[0]),
    .weight1_read_data (weight_read_data[1]),
    .act0_read_data    (act_read_data[0]),
    .act1_read_data    (act_read_data[1]),
    .w_plane           (plane_chain[0]),
    .w_plane_ctl       (plane_ctl_chain[0]),
    .w_act             (act_chain[0]),
    .w_act_ctl         (act_ctl_chain[0]),
    .w_res             (res_chain[0]),
    .w_res_ctl         (res_ctl_chain[0])
  );

  // The scan chains through the tiles are stitched after placement.
  logic [TILE_SCAN_CHAINS-1:0] unused_tile_scan_out [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    mxu_tile u_tile (
      .clk         (clk),
      .rst_n       (clk_reset_n),
      .w_plane     (plane_chain[t]),
      .w_plane_ctl (plane_ctl_chain[t]),
      .w_act       (act_chain[t]),
      .w_act_ctl   (act_ctl_chain[t]),
      .w_res       (res_chain[t]),
      .w_res_ctl   (res_ctl_chain[t]),
      .e_plane     (plane_chain[t+1]),
      .e_plane_ctl (plane_ctl_chain[t+1]),
      .e_act       (act_chain[t+1]),
      .e_act_ctl   (act_ctl_chain[t+1]),
      .e_res       (res_chain[t+1]),
      .e_res_ctl   (res_ctl_chain[t+1]),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     ('0),
      .scan_out    (unused_tile_scan_out[t])
    );
  end

  // Planes and activations end at tile 7.
  logic unused_chain_end;

  assign unused_chain_end = ^{plane_chain[TILES], plane_ctl_chain[TILES], act_chain[TILES], act_ctl_chain[TILES]};

  // -------------------------------------------------------------------------
  // Output buffer and result port
  // -------------------------------------------------------------------------

  logic                   output_sram_enable;
  logic                   output_sram_write;
  logic [SRAM_ADDR-1:0]   output_sram_address;
  logic [CHAIN_WIDTH-1:0] output_sram_write_data;
  logic [CHAIN_WIDTH-1:0] output_sram_read_data;
  logic                   output_valid;
  logic                   region_freed_east;
  logic                   set_written_east;

  mxu_output u_output (
    .clk             (clk),
    .reset_n         (clk_reset_n),
    .scan_en         (scan_en),
    .res_in          (res_chain[TILES]),
    .res_ctl_in      (res_ctl_chain[TILES]),
    .sram_enable     (output_sram_enable),
    .sram_write      (output_sram_write),
    .sram_address    (output_sram_address),
    .sram_write_data (output_sram_write_data),
    .sram_read_data  (output_sram_read_data),
    .output_valid    (output_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .res_last        (res_last),
    .region_freed    (region_freed_east),
    .set_written     (set_written_east)
  );

  mxu_sram u_output_sram_lo (
    .clk        (clk),
    .enable     (output_sram_enable),
    .write      (output_sram_write),
    .address    (output_sram_address),
    .write_data (output_sram_write_data[SRAM_WIDTH-1:0]),
    .read_data  (output_sram_read_data[SRAM_WIDTH-1:0])
  );

  mxu_sram u_output_sram_hi (
    .clk        (clk),
    .enable     (output_sram_enable),
    .write      (output_sram_write),
    .address    (output_sram_address),
    .write_data (output_sram_write_data[2*SRAM_WIDTH-1:SRAM_WIDTH]),
    .read_data  (output_sram_read_data[2*SRAM_WIDTH-1:SRAM_WIDTH])
  );

  mxu_row_pipe u_row_pipe (
    .clk               (clk),
    .reset_n           (clk_reset_n),
    .region_freed_east (region_freed_east),
    .set_written_east  (set_written_east),
    .region_freed_west (region_freed_west),
    .set_written_west  (set_written_west)
  );

  // -------------------------------------------------------------------------
  // Port gating
  // -------------------------------------------------------------------------

  // The synchronized reset alone gates the stream handshakes, so that they
  // change only after clk edges. The raw rst_n would reach the partners
  // between edges.
  assign wt_ready  = clk_reset_n && loader_ready;
  assign act_ready = clk_reset_n && writer_ready;
  assign res_valid = clk_reset_n && output_valid;

  // -------------------------------------------------------------------------
  // Scan
  // -------------------------------------------------------------------------

  // The chains are stitched after placement.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

endmodule
