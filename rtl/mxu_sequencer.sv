// ---------------------------------------------------------------------------
// mxu_sequencer.sv
// Job loops, plane, activation and slot issue
// ---------------------------------------------------------------------------

module mxu_sequencer
  import mxu_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           abort,

  // Job
  input  logic                           job_start,
  input  logic [3:0]                     job_k_blocks,
  input  logic [2:0]                     job_channel_groups,
  input  logic                           job_bank,
  input  logic                           job_clear,
  input  logic                           job_drain,
  input  logic [15:0]                    job_pixel_sets,
  output logic                           job_done,
  output logic                           engine_idle,

  // Loader and activation writer
  input  logic [2*BANK_GROUPS*3-1:0]     widths,
  input  logic [1:0]                     bank_full,
  output logic [1:0]                     bank_release,

  // Weight SRAM read
  output logic                           wsram_read_enable,
  output logic                           wsram_read_bank,
  output logic [SRAM_ADDR-1:0]           wsram_read_address,

  // Activation SRAM read
  output logic                           asram_read_enable,
  output logic                           asram_read_bank,
  output logic [SRAM_ADDR-1:0]           asram_read_address,

  // Launch sideband, one cycle after the reads
  output logic [PLANE_CTL_WIDTH-1:0]     launch_plane_ctl,
  output logic                           launch_weight_bank,
  output logic [ACT_CTL_WIDTH-1:0]       launch_act_ctl,
  output logic                           launch_act_bank,
  output logic [RES_CTL_WIDTH-1:0]       launch_res_ctl,

  // Output stage events
  input  logic                           region_freed,
  input  logic                           set_written
);

  localparam int REGIONS      = 8;
  localparam int SLOT_DELAY   = 6;
  localparam int FLUSH_CYCLES = 15;

  // One group of the loop, with its width looked up ahead of use
  typedef struct packed {
    logic [4:0] group;
    logic [2:0] k_block;
    logic [1:0] channel;
    logic       channel_last;
    logic       k_last;
    logic [2:0] width_minus_one;
  } group_entry_t;

  // -------------------------------------------------------------------------
  // Job parameters
  // -------------------------------------------------------------------------

  logic [3:0]  k_blocks_q;
  logic [2:0]  k_last_q;
  logic [1:0]  channel_last_q;
  logic        bank_q;
  logic        clear_q;
  logic        drain_q;
  logic [15:0] pixel_sets_q;
  logic        job_accept;

  always_ff @(posedge clk) begin
    if (job_accept) begin
      k_blocks_q     <= job_k_blocks;
      k_last_q       <= 3'(job_k_blocks - 4'd1);
      channel_last_q <= 2'(job_channel_groups - 3'd1);
      bank_q         <= job_bank;
      clear_q        <= job_clear;
      drain_q        <= job_drain;
      pixel_sets_q   <= job_pixel_sets;
    end
  end

  // Widths of the job's bank
  logic [BANK_GROUPS*3-1:0] bank_widths;

  assign bank_widths = bank_q ? widths[2*BANK_GROUPS*3-1:BANK_GROUPS*3] : widths[BANK_GROUPS*3-1:0];

  // -------------------------------------------------------------------------
  // Job state
  // -------------------------------------------------------------------------

  logic job_running;
  logic job_init;
  logic job_prime;
  logic planes_done;
  logic aborting;
  logic abort_cut;
  logic tail_busy;
  logic finish;

  logic       plane_active;
  logic       plane_go;
  logic       swap_now;
  logic [3:0] flush_count;
  logic       slot_owed;
  logic [3:0] sets_unwritten;

  assign job_accept = job_start && !job_running && !aborting && !abort;
  assign abort_cut  = abort && job_running;
  assign tail_busy  = (flush_count != 4'd0) || slot_owed || (sets_unwritten != 4'd0);
  assign finish     = job_running && !abort && planes_done && !tail_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_running <= 1'b0;
      job_init    <= 1'b0;
      job_prime   <= 1'b0;
      job_done    <= 1'b0;
      aborting    <= 1'b0;
    end else begin
      job_init  <= job_accept;
      job_prime <= job_init && !abort;
      job_done  <= finish;
      if (job_accept) begin
        job_running <= 1'b1;
      end else if (finish || abort_cut) begin
        job_running <= 1'b0;
      end
      if (abort_cut) begin
        aborting <= 1'b1;
      end else if (!tail_busy) begin
        aborting <= 1'b0;
      end
    end
  end

  // The clk side counts as idle except while an aborted job's tail drains.
  assign engine_idle = !aborting;

  // -------------------------------------------------------------------------
  // Group lookahead
  // -------------------------------------------------------------------------

  group_entry_t current;
  group_entry_t upcoming;
  group_entry_t following;
  group_entry_t first_entry;
  logic [2:0]   plane;

  // Entry after the upcoming one, so a new group can start every cycle
  always_comb begin
    following = upcoming;
    if (upcoming.channel_last) begin
      following.channel = 2'd0;
      if (upcoming.k_last) begin
        following.k_block = 3'd0;
        following.group   = 5'd0;
      end else begin
        following.k_block = upcoming.k_block + 3'd1;
        following.group   = upcoming.group + 5'd1;
      end
    end else begin
      following.channel = upcoming.channel + 2'd1;
      following.group   = upcoming.group + 5'd1;
    end
    following.channel_last    = (following.channel == channel_last_q);
    following.k_last          = (following.k_block == k_last_q);
    following.width_minus_one = bank_widths[3*following.group +: 3];
  end

  always_comb begin
    first_entry                 = '0;
    first_entry.channel_last    = (channel_last_q == 2'd0);
    first_entry.k_last          = (k_last_q == 3'd0);
    first_entry.width_minus_one = bank_widths[2:0];
  end

  // -------------------------------------------------------------------------
  // Plane issue
  // -------------------------------------------------------------------------

  logic        block_start;
  logic        final_block;
  logic        group_end;
  logic        set_end;
  logic        block_ready;
  logic        act_words_ready;
  logic [3:0]  region_credit;
  logic        region_held;
  logic [15:0] plane_sets_left;

  assign block_start = (current.channel == 2'd0) && (plane == 3'd0);
  assign final_block = drain_q && current.k_last;
  assign group_end   = (plane == current.width_minus_one);
  assign set_end     = group_end && current.channel_last && current.k_last;

  // A K-block starts once its activation words are out. A final K-block also
  // needs a free output region and every slot of the previous set issued.
  assign block_ready = act_words_ready && (!final_block || ((region_credit != 4'd0) && !slot_owed));
  assign plane_go    = plane_active && !abort && (!block_start || block_ready);
  assign swap_now    = plane_go && block_start;

  always_ff @(posedge clk) begin
    if (job_init) begin
      upcoming <= first_entry;
    end else if (job_prime || (plane_go && group_end)) begin
      current  <= upcoming;
      upcoming <= following;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plane_active    <= 1'b0;
      planes_done     <= 1'b0;
      plane           <= 3'd0;
      plane_sets_left <= 16'd0;
    end else if (abort_cut) begin
      plane_active <= 1'b0;
      planes_done  <= 1'b0;
    end else if (job_prime) begin
      plane_active    <= 1'b1;
      planes_done     <= 1'b0;
      plane           <= 3'd0;
      plane_sets_left <= pixel_sets_q;
    end else if (plane_go) begin
      if (group_end) begin
        plane <= 3'd0;
      end else begin
        plane <= plane + 3'd1;
      end
      if (set_end) begin
        plane_sets_left <= plane_sets_left - 16'd1;
        if (plane_sets_left == 16'd1) begin
          plane_active <= 1'b0;
          planes_done  <= 1'b1;
        end
      end
    end else if (finish) begin
      planes_done <= 1'b0;
    end
  end

  // Weight read and plane sideband
  logic [PLANE_CTL_WIDTH-1:0] plane_ctl_next;
  logic [PLANE_CTL_WIDTH-1:0] plane_ctl_issue;
  logic                       weight_bank_issue;

  always_comb begin
    plane_ctl_next                                  = '0;
    plane_ctl_next[PLANE_VALID]                     = 1'b1;
    plane_ctl_next[PLANE_FIRST]                     = (plane == 3'd0);
    plane_ctl_next[PLANE_LAST]                      = group_end;
    plane_ctl_next[PLANE_GROUP_MSB:PLANE_GROUP_LSB] = current.channel;
    plane_ctl_next[PLANE_CLEAR]                     = clear_q && (current.k_block == 3'd0);
    plane_ctl_next[PLANE_FINAL]                     = final_block;
    plane_ctl_next[PLANE_SWAP]                      = block_start;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wsram_read_enable <= 1'b0;
      plane_ctl_issue   <= '0;
    end else begin
      wsram_read_enable <= plane_go;
      plane_ctl_issue   <= plane_go ? plane_ctl_next : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (plane_go) begin
      wsram_read_bank    <= bank_q;
      wsram_read_address <= {current.group, plane};
      weight_bank_issue  <= bank_q;
    end
  end

  // -------------------------------------------------------------------------
  // Activation issue
  // -------------------------------------------------------------------------

  // Words of K-block n+1 leave from the cycle of K-block n's swap plane up to
  // the cycle before K-block n+1's swap plane, so each tile's shadow buffer is
  // loaded only after the previous swap has copied it.
  logic        act_has_block;
  logic        act_permit;
  logic        act_go;
  logic [2:0]  act_tile;
  logic [2:0]  act_k_block;
  logic [7:0]  act_address;
  logic        act_parity;
  logic [15:0] act_sets_left;
  logic        act_block_end;
  logic        act_set_end;

  assign act_go        = act_has_block && !abort && (act_permit || swap_now) && bank_full[act_parity];
  assign act_block_end = (act_tile == 3'd7);
  assign act_set_end   = act_block_end && (act_k_block == k_last_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      act_has_block   <= 1'b0;
      act_permit      <= 1'b0;
      act_words_ready <= 1'b0;
      act_tile        <= 3'd0;
      act_k_block     <= 3'd0;
      act_address     <= 8'd0;
      act_parity      <= 1'b0;
      act_sets_left   <= 16'd0;
    end else if (abort_cut) begin
      act_has_block   <= 1'b0;
      act_permit      <= 1'b0;
      act_words_ready <= 1'b0;
    end else if (job_init) begin
      act_has_block   <= 1'b1;
      act_permit      <= 1'b1;
      act_words_ready <= 1'b0;
      act_tile        <= 3'd0;
      act_k_block     <= 3'd0;
      act_address     <= 8'd0;
      act_parity      <= 1'b0;
      act_sets_left   <= pixel_sets_q;
    end else begin
      if (act_go && act_block_end) begin
        act_words_ready <= 1'b1;
      end else if (swap_now) begin
        act_words_ready <= 1'b0;
      end
      if (act_go) begin
        if (act_block_end) begin
          act_permit      <= 1'b0;
          act_tile        <= 3'd0;
          if (act_set_end) begin
            act_k_block   <= 3'd0;
            act_address   <= 8'd0;
            act_parity    <= !act_parity;
            act_sets_left <= act_sets_left - 16'd1;
            if (act_sets_left == 16'd1) begin
              act_has_block <= 1'b0;
            end
          end else begin
            act_k_block <= act_k_block + 3'd1;
            act_address <= 8'(act_k_block + 3'd1);
          end
        end else begin
          act_permit  <= 1'b1;
          act_tile    <= act_tile + 3'd1;
          act_address <= act_address + 8'(k_blocks_q);
        end
      end else if (swap_now) begin
        act_permit <= act_has_block;
      end
    end
  end

  // Activation read and sideband
  logic [ACT_CTL_WIDTH-1:0] act_ctl_issue;
  logic                     act_bank_issue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      asram_read_enable <= 1'b0;
      act_ctl_issue     <= '0;
    end else begin
      asram_read_enable                      <= act_go;
      act_ctl_issue[ACT_VALID]               <= act_go;
      act_ctl_issue[ACT_HOP_MSB:ACT_HOP_LSB] <= act_go ? act_tile : 3'd0;
    end
  end

  // The bank is released in the cycle that issues its last read, one cycle
  // ahead of the read itself. The writer's own ready and write registers put
  // its first write into the bank at least one cycle after that read, and the
  // early release keeps sets of 64 planes free of stalls.
  assign bank_release[0] = act_go && act_set_end && !act_parity;
  assign bank_release[1] = act_go && act_set_end && act_parity;

  always_ff @(posedge clk) begin
    if (act_go) begin
      asram_read_bank    <= act_parity;
      asram_read_address <= act_address;
      act_bank_issue     <= act_parity;
    end
  end

  // -------------------------------------------------------------------------
  // Output regions
  // -------------------------------------------------------------------------

  // A region is held from the start of a set's final K-block until the output
  // stage has read the set. An abort inside the final K-block owes no slots,
  // so its region is given back. The set's last plane ends the hold even in
  // the cycle that reserves, because a one-plane final K-block does both at
  // once and is then fully issued.
  logic region_reserve;
  logic region_return;

  assign region_reserve = swap_now && final_block;
  assign region_return  = abort_cut && region_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      region_credit <= 4'(REGIONS);
      region_held   <= 1'b0;
    end else begin
      region_credit <= region_credit - 4'(region_reserve) + 4'(region_freed) + 4'(region_return);
      if (plane_go && set_end) begin
        region_held <= 1'b0;
      end else if (region_reserve) begin
        region_held <= 1'b1;
      end else if (abort_cut) begin
        region_held <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Result slots
  // -------------------------------------------------------------------------

  logic                     slot_start;
  logic                     slot_go;
  logic                     slot_last;
  logic [2:0]               slot_wait;
  logic [2:0]               slot_tile;
  logic [1:0]               slot_channel;
  logic [RES_CTL_WIDTH-1:0] slot_ctl_next;
  logic [RES_CTL_WIDTH-1:0] res_ctl_issue;

  // The first slot follows the set's last plane by SLOT_DELAY cycles, so each
  // tile's result store is written before the slot passes it.
  assign slot_start = plane_go && set_end && drain_q;
  assign slot_go    = slot_owed && (slot_wait == 3'd0);
  assign slot_last  = (slot_tile == 3'd7) && (slot_channel == channel_last_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_owed    <= 1'b0;
      slot_wait    <= 3'd0;
      slot_tile    <= 3'd0;
      slot_channel <= 2'd0;
    end else if (slot_start) begin
      slot_owed    <= 1'b1;
      slot_wait    <= 3'(SLOT_DELAY - 1);
      slot_tile    <= 3'd0;
      slot_channel <= 2'd0;
    end else if (slot_owed) begin
      if (slot_wait != 3'd0) begin
        slot_wait <= slot_wait - 3'd1;
      end else if (slot_channel == channel_last_q) begin
        slot_channel <= 2'd0;
        slot_tile    <= slot_tile + 3'd1;
        if (slot_tile == 3'd7) begin
          slot_owed <= 1'b0;
        end
      end else begin
        slot_channel <= slot_channel + 2'd1;
      end
    end
  end

  always_comb begin
    slot_ctl_next                              = '0;
    slot_ctl_next[RES_SLOT]                    = 1'b1;
    slot_ctl_next[RES_HOP_MSB:RES_HOP_LSB]     = slot_tile;
    slot_ctl_next[RES_GROUP_MSB:RES_GROUP_LSB] = slot_channel;
    slot_ctl_next[RES_LAST]                    = slot_last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_ctl_issue <= '0;
    end else begin
      res_ctl_issue <= slot_go ? slot_ctl_next : '0;
    end
  end

  // Sets whose slots are owed or on their way to the output buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sets_unwritten <= 4'd0;
    end else begin
      sets_unwritten <= sets_unwritten + 4'(slot_start) - 4'(set_written);
    end
  end

  // Planes on their way through the tiles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_count <= 4'd0;
    end else if (plane_go) begin
      flush_count <= 4'(FLUSH_CYCLES);
    end else if (flush_count != 4'd0) begin
      flush_count <= flush_count - 4'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Launch sideband
  // -------------------------------------------------------------------------

  // One cycle later, so the sideband meets the SRAM read data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      launch_plane_ctl <= '0;
      launch_act_ctl   <= '0;
      launch_res_ctl   <= '0;
    end else begin
      launch_plane_ctl <= plane_ctl_issue;
      launch_act_ctl   <= act_ctl_issue;
      launch_res_ctl   <= res_ctl_issue;
    end
  end

  always_ff @(posedge clk) begin
    launch_weight_bank <= weight_bank_issue;
    launch_act_bank    <= act_bank_issue;
  end

endmodule
