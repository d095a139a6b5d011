// ---------------------------------------------------------------------------
// mxu_output.sv
// Result capture, output buffer control and result port
// ---------------------------------------------------------------------------

module mxu_output
  import mxu_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  // Tile 7
  input  logic [CHAIN_WIDTH-1:0]   res_in,
  input  logic [RES_CTL_WIDTH-1:0] res_ctl_in,

  // Output buffer SRAM pair
  output logic                     sram_enable,
  output logic                     sram_write,
  output logic [SRAM_ADDR-1:0]     sram_address,
  output logic [CHAIN_WIDTH-1:0]   sram_write_data,
  input  logic [CHAIN_WIDTH-1:0]   sram_read_data,

  // Result port
  output logic                     output_valid,
  input  logic                     res_ready,
  output logic [CHAIN_WIDTH-1:0]   res_data,
  output logic                     res_last,

  // Events for the sequencer
  output logic                     region_freed,
  output logic                     set_written
);

  localparam int REGIONS = 8;

  // -------------------------------------------------------------------------
  // Capture
  // -------------------------------------------------------------------------

  logic                   capture_enable;
  logic                   capture_full;
  logic                   capture_last;
  logic [2:0]             capture_hop;
  logic [1:0]             capture_group;
  logic [CHAIN_WIDTH-1:0] capture_data;
  logic                   capture_clk;

  assign capture_enable = res_ctl_in[RES_SLOT] && res_ctl_in[RES_FULL];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_full <= 1'b0;
    end else begin
      capture_full <= capture_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_enable) begin
      capture_last  <= res_ctl_in[RES_LAST];
      capture_hop   <= res_ctl_in[RES_HOP_MSB:RES_HOP_LSB];
      capture_group <= res_ctl_in[RES_GROUP_MSB:RES_GROUP_LSB];
    end
  end

  mxu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= res_in;
  end

  // -------------------------------------------------------------------------
  // Buffer regions
  // -------------------------------------------------------------------------

  // Each set takes the next region. A full slot from tile t leaves tile 7
  // with hop 7 - t, which is the bitwise inverse of t.
  logic [2:0]         write_region;
  logic [2:0]         write_tile;
  logic [REGIONS-1:0] set_complete;
  logic [1:0]         set_channel_last [REGIONS];

  assign write_tile = ~capture_hop;

  logic       read_go;
  logic       read_last_word;
  logic [2:0] read_region;
  logic [2:0] read_tile;
  logic [1:0] read_channel;

  assign read_last_word = (read_tile == 3'd7) && (read_channel == set_channel_last[read_region]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_region <= 3'd0;
      set_written  <= 1'b0;
    end else begin
      set_written <= capture_full && capture_last;
      if (capture_full && capture_last) begin
        write_region <= write_region + 3'd1;
      end
    end
  end

  // Regions filled and emptied this cycle, never the same one
  logic [REGIONS-1:0] region_filled;
  logic [REGIONS-1:0] region_emptied;

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      region_filled[r]  = capture_full && capture_last && (write_region == 3'(r));
      region_emptied[r] = read_last_word && (read_region == 3'(r));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      set_complete <= '0;
    end else if (read_go) begin
      set_complete <= (set_complete | region_filled) & ~region_emptied;
    end else begin
      set_complete <= set_complete | region_filled;
    end
  end

  // The set's channel-group count is the group of its last slot plus one.
  always_ff @(posedge clk) begin
    for (int r = 0; r < REGIONS; r++) begin
      if (region_filled[r]) begin
        set_channel_last[r] <= capture_group;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Port reads
  // -------------------------------------------------------------------------

  // Chain writes take the cycle, because the result chain cannot stall. A
  // read goes ahead only when the skid buffer has room for it after this
  // cycle's pop, which is what lets the port run at one word a cycle.
  // res_ready arrives late in the cycle, so the read and the buffer loads are
  // formed from registers for both of its values and it selects last.
  logic       inflight;
  logic       inflight_last;
  logic       entry0_valid;
  logic       entry1_valid;
  logic       pop;
  logic [1:0] held;
  logic       read_possible;
  logic       read_if_held;
  logic       read_if_taken;

  assign pop           = entry0_valid && res_ready;
  assign held          = 2'(entry0_valid) + 2'(entry1_valid) + 2'(inflight);
  assign read_possible = !capture_full && set_complete[read_region];
  assign read_if_held  = read_possible && (held <= 2'd1);
  assign read_if_taken = read_possible && entry0_valid && (held <= 2'd2);
  assign read_go       = read_if_held || (res_ready && read_if_taken);

  // Next word of the region
  logic [2:0] read_region_next;
  logic [2:0] read_tile_next;
  logic [1:0] read_channel_next;

  always_comb begin
    read_region_next  = read_region;
    read_tile_next    = read_tile;
    read_channel_next = read_channel + 2'd1;
    if (read_channel == set_channel_last[read_region]) begin
      read_channel_next = 2'd0;
      read_tile_next    = read_tile + 3'd1;
      if (read_tile == 3'd7) begin
        read_region_next = read_region + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_region  <= 3'd0;
      read_tile    <= 3'd0;
      read_channel <= 2'd0;
      region_freed <= 1'b0;
      inflight     <= 1'b0;
    end else begin
      region_freed <= read_go && read_last_word;
      inflight     <= read_go;
      if (read_go) begin
        read_region  <= read_region_next;
        read_tile    <= read_tile_next;
        read_channel <= read_channel_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      inflight_last <= read_last_word;
    end
  end

  // -------------------------------------------------------------------------
  // SRAM port
  // -------------------------------------------------------------------------

  assign sram_enable     = capture_full || read_go;
  assign sram_write      = capture_full;
  assign sram_address    = capture_full ? {write_region, write_tile, capture_group} : {read_region, read_tile, read_channel};
  assign sram_write_data = capture_data;

  // -------------------------------------------------------------------------
  // Skid buffer
  // -------------------------------------------------------------------------

  // Entry 0 drives the port and changes only when it is empty or taken. It
  // takes entry 1 whenever entry 1 holds a word, because entry 1 is filled
  // only behind a waiting entry 0.
  logic                   entry0_load;
  logic                   entry1_load;
  logic                   entry0_last;
  logic                   entry1_last;
  logic [CHAIN_WIDTH-1:0] entry0_data;
  logic [CHAIN_WIDTH-1:0] entry1_data;
  logic                   entry0_clk;
  logic                   entry1_clk;

  assign entry0_load = (inflight && !entry0_valid) || (res_ready && entry0_valid && (entry1_valid || inflight));
  assign entry1_load = inflight && entry0_valid && (entry1_valid || !res_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry0_valid <= 1'b0;
      entry1_valid <= 1'b0;
    end else if (pop) begin
      entry0_valid <= entry1_valid || inflight;
      entry1_valid <= entry1_valid && inflight;
    end else begin
      entry0_valid <= entry0_valid || inflight;
      entry1_valid <= entry1_valid || (entry0_valid && inflight);
    end
  end

  mxu_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry0_load),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  mxu_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry1_load),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    if (entry1_valid) begin
      entry0_data <= entry1_data;
    end else begin
      entry0_data <= sram_read_data;
    end
  end

  always_ff @(posedge entry1_clk) begin
    entry1_data <= sram_read_data;
  end

  // Last flags follow their words on the free-running clock, with a reset so
  // that res_last is known from reset on.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry0_last <= 1'b0;
      entry1_last <= 1'b0;
    end else begin
      if (entry0_load) begin
        entry0_last <= entry1_valid ? entry1_last : inflight_last;
      end
      if (entry1_load) begin
        entry1_last <= inflight_last;
      end
    end
  end

  assign output_valid = entry0_valid;
  assign res_data     = entry0_data;
  assign res_last     = entry0_last;

endmodule
