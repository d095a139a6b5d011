// ---------------------------------------------------------------------------
// mxu_act_writer.sv
// Activation stream into the ping-pong activation banks
// ---------------------------------------------------------------------------

module mxu_act_writer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         abort,

  // Job
  input  logic         job_start,
  input  logic [3:0]   job_k_blocks,
  input  logic [15:0]  job_pixel_sets,

  // Activation stream
  input  logic         act_valid,
  input  logic [255:0] act_data,
  output logic         writer_ready,

  // Activation SRAM write
  output logic         asram_enable,
  output logic         asram_bank,
  output logic [7:0]   asram_address,
  output logic [255:0] asram_data,

  // Bank handover with the sequencer
  output logic [1:0]   bank_full,
  input  logic [1:0]   bank_release
);

  logic        active;
  logic        ready;
  logic        bank;
  logic [5:0]  address;
  logic [5:0]  last_address;
  logic [15:0] sets_left;
  logic        last_set;
  logic        take_open;
  logic        beat_take;
  logic        last_word;

  // act_valid arrives late in the cycle, so each register that it steers
  // has its next value prepared for both cases, and act_valid only selects.
  assign writer_ready = ready & ~abort;
  assign take_open    = ready & ~abort & reset_n & ~job_start;
  assign beat_take    = act_valid & take_open;
  assign last_word    = (address == last_address);

  // ===========================================================================
  // Set and bank state
  // ===========================================================================

  logic        active_held;
  logic        ready_held;
  logic        bank_held;
  logic [1:0]  full_held;
  logic [5:0]  address_held;
  logic [15:0] sets_left_held;
  logic        last_set_held;
  logic        active_taken;
  logic        ready_taken;
  logic        bank_taken;
  logic [1:0]  full_taken;
  logic [5:0]  address_taken;
  logic [15:0] sets_left_taken;
  logic        last_set_taken;
  logic [1:0]  full_kept;

  assign full_kept = bank_full & ~bank_release;

  // Without a beat
  always_comb begin
    active_held    = active;
    ready_held     = active & ~full_kept[bank];
    bank_held      = bank;
    full_held      = full_kept;
    address_held   = address;
    sets_left_held = sets_left;
    last_set_held  = last_set;
    if (job_start) begin
      active_held    = 1'b1;
      ready_held     = ~full_kept[0];
      bank_held      = 1'b0;
      address_held   = 6'd0;
      sets_left_held = job_pixel_sets;
      last_set_held  = (job_pixel_sets == 16'd1);
    end
    if (!reset_n || abort) begin
      active_held = 1'b0;
      ready_held  = 1'b0;
      bank_held   = 1'b0;
      full_held   = 2'b00;
    end
  end

  // With a beat
  // bank_full rises with the set's last word in the SRAM write registers, one
  // edge before the SRAM stores it, so a sequencer read issued from a
  // register reaches the SRAM after the write.
  always_comb begin
    active_taken    = active;
    ready_taken     = active & ~full_kept[bank];
    bank_taken      = bank;
    full_taken      = full_kept;
    address_taken   = address + 6'd1;
    sets_left_taken = sets_left;
    last_set_taken  = last_set;
    if (last_word) begin
      active_taken     = ~last_set;
      ready_taken      = ~last_set & ~full_kept[~bank];
      bank_taken       = ~bank;
      full_taken[bank] = 1'b1;
      address_taken    = 6'd0;
      sets_left_taken  = sets_left - 16'd1;
      last_set_taken   = (sets_left == 16'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      active    <= active_taken;
      ready     <= ready_taken;
      bank      <= bank_taken;
      bank_full <= full_taken;
      address   <= address_taken;
      sets_left <= sets_left_taken;
      last_set  <= last_set_taken;
    end else begin
      active    <= active_held;
      ready     <= ready_held;
      bank      <= bank_held;
      bank_full <= full_held;
      address   <= address_held;
      sets_left <= sets_left_held;
      last_set  <= last_set_held;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      last_address <= 6'({job_k_blocks, 3'b000} - 7'd1);
    end
  end

  // ===========================================================================
  // SRAM write registers
  // ===========================================================================

  logic data_clk;

  mxu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    asram_data <= act_data;
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      asram_bank    <= bank;
      asram_address <= {2'b00, address};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || abort) begin
      asram_enable <= 1'b0;
    end else begin
      asram_enable <= beat_take;
    end
  end

endmodule
