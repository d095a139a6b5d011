// ---------------------------------------------------------------------------
// mxu_loader.sv
// Weight loader with width detection and bit-plane writes
// ---------------------------------------------------------------------------

module mxu_loader (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         abort,

  // Load command
  input  logic         load_start,
  input  logic         load_bank,
  input  logic [5:0]   load_groups,

  // Weight stream
  input  logic         wt_valid,
  input  logic [127:0] wt_data,
  output logic         loader_ready,

  // Weight SRAM write
  output logic         wsram_enable,
  output logic         wsram_bank,
  output logic [7:0]   wsram_address,
  output logic [255:0] wsram_data,

  // Group widths and completion
  output logic [191:0] widths,
  output logic         load_done
);

  localparam int BEATS       = mxu_pkg::WEIGHT_BEATS;
  localparam int PLANE_WIDTH = mxu_pkg::PLANE_WIDTH;
  localparam int BEAT_BITS   = $clog2(BEATS);
  localparam int WEIGHTS     = 16;

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    WIDTH,
    WRITE
  } state_t;

  state_t               state;
  logic                 ready;
  logic [BEAT_BITS-1:0] beat;
  logic [4:0]           group;
  logic [4:0]           last_group;
  logic                 bank;
  logic                 take_open;
  logic                 beat_take;
  logic                 last_beat;
  logic                 last_plane;

  // wt_valid arrives late in the cycle, so each register that it steers
  // has its next value prepared for both cases, and wt_valid only selects.
  assign loader_ready = ready & ~abort;
  assign take_open    = ready & ~abort & reset_n & ~load_start;
  assign beat_take    = wt_valid & take_open;
  assign last_beat    = (beat == BEAT_BITS'(BEATS - 1));

  // ===========================================================================
  // Plane buffer
  // ===========================================================================

  // Beat b holds inputs 16*(b%2) to 16*(b%2)+15 of channel b/2, which are
  // plane bits 16*b to 16*b+15, so each beat fills one 16-bit slice of all
  // eight planes. Each slice has its own clock gate.
  logic [7:0][WEIGHTS-1:0] slice [BEATS];

  for (genvar b = 0; b < BEATS; b++) begin : g_slice
    logic                    slice_open;
    logic                    slice_clk;
    logic [7:0][WEIGHTS-1:0] slice_bits;

    assign slice_open = take_open & (beat == BEAT_BITS'(b));

    mxu_clock_gate u_gate (
      .clk         (clk),
      .enable      (wt_valid & slice_open),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      for (int q = 0; q < 8; q++) begin
        for (int j = 0; j < WEIGHTS; j++) begin
          slice_bits[q][j] <= wt_data[8*j+q];
        end
      end
    end

    assign slice[b] = slice_bits;
  end

  // Planes by bit position
  logic [7:0][PLANE_WIDTH-1:0] plane;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      for (int b = 0; b < BEATS; b++) begin
        plane[q][WEIGHTS*b +: WEIGHTS] = slice[b][q];
      end
    end
  end

  // ===========================================================================
  // Width
  // ===========================================================================

  // Bit r of differs is set when some weight's bit r differs from its sign
  // bit, so w - 1 is the highest such r plus one, or 0 when none is set.
  // Each beat's bits are registered first and gathered in the next cycle,
  // which keeps the weight inputs one OR tree away from a register.
  logic [6:0] beat_differs;
  logic [6:0] beat_differs_q;
  logic [6:0] differs;
  logic [6:0] group_differs;
  logic [2:0] width_minus_one;

  always_comb begin
    beat_differs = 7'd0;
    for (int j = 0; j < WEIGHTS; j++) begin
      for (int r = 0; r < 7; r++) begin
        beat_differs[r] = beat_differs[r] | (wt_data[8*j+r] ^ wt_data[8*j+7]);
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_differs_q <= beat_take ? beat_differs : 7'd0;
  end

  assign group_differs = differs | beat_differs_q;

  always_ff @(posedge clk) begin
    if (load_start || state == WIDTH) begin
      differs <= 7'd0;
    end else begin
      differs <= group_differs;
    end
  end

  always_comb begin
    width_minus_one = 3'd0;
    for (int r = 0; r < 7; r++) begin
      if (group_differs[r]) begin
        width_minus_one = 3'(r + 1);
      end
    end
  end

  // Bit position of the plane written next, and its number from the sign plane
  logic [2:0] bit_position;
  logic [2:0] plane_number;

  // Widths in flops, w - 1 for each group of each bank, stored with the
  // group's sign plane
  logic [2:0] width_store [2][32];

  always_ff @(posedge clk) begin
    if (state == WRITE && plane_number == 3'd0) begin
      width_store[bank][group] <= bit_position;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int g = 0; g < 32; g++) begin
        widths[(b*32+g)*3 +: 3] = width_store[b][g];
      end
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  state_t               state_held;
  logic                 ready_held;
  logic [BEAT_BITS-1:0] beat_held;
  state_t               state_taken;
  logic                 ready_taken;
  logic [BEAT_BITS-1:0] beat_taken;

  // Without a beat
  always_comb begin
    state_held = state;
    ready_held = ready;
    beat_held  = beat;
    case (state)
      WIDTH: begin
        state_held = WRITE;
      end
      WRITE: begin
        if (last_plane) begin
          if (group == last_group) begin
            state_held = IDLE;
          end else begin
            state_held = COLLECT;
            ready_held = 1'b1;
          end
        end
      end
      default: begin
      end
    endcase
    if (load_start) begin
      state_held = COLLECT;
      ready_held = 1'b1;
      beat_held  = '0;
    end
    if (!reset_n || abort) begin
      state_held = IDLE;
      ready_held = 1'b0;
    end
  end

  // With a beat, which is taken only in COLLECT
  always_comb begin
    if (last_beat) begin
      state_taken = WIDTH;
      ready_taken = 1'b0;
      beat_taken  = '0;
    end else begin
      state_taken = COLLECT;
      ready_taken = 1'b1;
      beat_taken  = beat + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      state <= state_taken;
      ready <= ready_taken;
      beat  <= beat_taken;
    end else begin
      state <= state_held;
      ready <= ready_held;
      beat  <= beat_held;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      bank       <= load_bank;
      last_group <= 5'(load_groups - 6'd1);
      group      <= 5'd0;
    end else if (state == WRITE && last_plane) begin
      group <= group + 5'd1;
    end
  end

  // last_plane has a register of its own, because bit_position also drives
  // the select of the 256-bit plane multiplexer.
  always_ff @(posedge clk) begin
    if (state == WIDTH) begin
      bit_position <= width_minus_one;
      plane_number <= 3'd0;
      last_plane   <= (width_minus_one == 3'd0);
    end else if (state == WRITE) begin
      bit_position <= bit_position - 3'd1;
      plane_number <= plane_number + 3'd1;
      last_plane   <= (bit_position == 3'd1);
    end
  end

  // ===========================================================================
  // SRAM write registers
  // ===========================================================================

  logic write_cycle;
  logic write_clk;

  assign write_cycle = (state == WRITE);

  mxu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_cycle),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wsram_data <= 256'(plane[bit_position]);
  end

  always_ff @(posedge clk) begin
    if (write_cycle) begin
      wsram_bank    <= bank;
      wsram_address <= {group, plane_number};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || abort) begin
      wsram_enable <= 1'b0;
      load_done    <= 1'b0;
    end else begin
      wsram_enable <= write_cycle;
      load_done    <= write_cycle && last_plane && (group == last_group);
    end
  end

endmodule
