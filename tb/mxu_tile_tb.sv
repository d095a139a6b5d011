// ---------------------------------------------------------------------------
// mxu_tile_tb.sv
// Self-checking testbench of one tile
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module mxu_tile_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int COLUMNS = 8;
  localparam int INPUTS  = 32;
  localparam int GROUPS  = 4;
  localparam int BITS    = 256;

  // Plane sideband
  localparam int PLANE_VALID = 0;
  localparam int PLANE_FIRST = 1;
  localparam int PLANE_LAST  = 2;
  localparam int PLANE_GROUP = 3;
  localparam int PLANE_CLEAR = 5;
  localparam int PLANE_FINAL = 6;
  localparam int PLANE_SWAP  = 7;

  // Activation sideband
  localparam int ACT_VALID = 0;
  localparam int ACT_HOP   = 1;

  // Result sideband
  localparam int RES_SLOT  = 0;
  localparam int RES_FULL  = 1;
  localparam int RES_HOP   = 2;
  localparam int RES_GROUP = 5;
  localparam int RES_LAST  = 7;

  // Minimum rst_n length in clk cycles
  localparam int RESET_CYCLES = 16;

  // A slot that enters this many edges after a group's last plane sees its result
  localparam int SLOT_DELAY = 4;

  localparam longint INT32_MAX  = 64'sd2147483647;
  localparam longint INT32_MIN  = -64'sd2147483648;
  localparam int     MAX_ERRORS = 20;

  // The longest run, general, takes about 35,000 cycles
  localparam int WATCHDOG_CYCLES = 200000;

  // ===========================================================================
  // Tile
  // ===========================================================================

  logic            clk;
  logic            rst_n;
  logic [BITS-1:0] w_plane;
  logic [7:0]      w_plane_ctl;
  logic [BITS-1:0] w_act;
  logic [3:0]      w_act_ctl;
  logic [BITS-1:0] w_res;
  logic [7:0]      w_res_ctl;
  logic [BITS-1:0] e_plane;
  logic [7:0]      e_plane_ctl;
  logic [BITS-1:0] e_act;
  logic [3:0]      e_act_ctl;
  logic [BITS-1:0] e_res;
  logic [7:0]      e_res_ctl;
  logic            test_mode;
  logic [7:0]      scan_out;

  mxu_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .w_plane     (w_plane),
    .w_plane_ctl (w_plane_ctl),
    .w_act       (w_act),
    .w_act_ctl   (w_act_ctl),
    .w_res       (w_res),
    .w_res_ctl   (w_res_ctl),
    .e_plane     (e_plane),
    .e_plane_ctl (e_plane_ctl),
    .e_act       (e_act),
    .e_act_ctl   (e_act_ctl),
    .e_res       (e_res),
    .e_res_ctl   (e_res_ctl),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Run settings and bookkeeping
  // ===========================================================================

  string       test_name;
  int          errors;
  int          edges;

  // Counters that show a test reached what it set out to check
  int slots_filled;
  int slots_checked;
  int words_taken;
  int words_passed;
  int invalid_words;
  int reset_edges_busy;
  int gap_cycles;

  // ===========================================================================
  // Utilities
  // ===========================================================================

  // Own generator, so that a run repeats whatever seeds the simulator's
  class random_source;
    int unsigned state;

    function new(int seed);
      state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
      if (state == 0) state = 1;
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(word() % (high - low + 1));
    endfunction

    function logic [BITS-1:0] bits();
      logic [BITS-1:0] value;
      for (int i = 0; i < BITS / 32; i++) value[32*i +: 32] = word();
      return value;
    endfunction

    // Activations lean on both ends of the INT8 range
    function logic [BITS-1:0] activations();
      logic [BITS-1:0] value;
      for (int i = 0; i < INPUTS; i++) begin
        case (range(0, 7))
          0:       value[8*i +: 8] = 8'h80;
          1:       value[8*i +: 8] = 8'h7F;
          default: value[8*i +: 8] = 8'(word());
        endcase
      end
      return value;
    endfunction
  endclass

  random_source rng;

  function automatic longint saturate(longint value);
    if (value > INT32_MAX) return INT32_MAX;
    if (value < INT32_MIN) return INT32_MIN;
    return value;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s, edge %0d: %s", test_name, edges, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: %0d errors, run stopped", test_name, errors);
      $finish;
    end
  endfunction

  // ===========================================================================
  // Reference model
  // ===========================================================================

  // Tile reset register, and whether a reset has acted since power-up
  logic reset_register;
  bit   reset_register_known;
  bit   armed;

  // Expected outputs after the last edge, with a mask of the checked bits
  logic [7:0]      expect_plane_ctl;
  logic [7:0]      mask_plane_ctl;
  logic [BITS-1:0] expect_plane;
  bit              known_plane;
  logic [3:0]      expect_act_ctl;
  logic [3:0]      mask_act_ctl;
  logic [BITS-1:0] expect_act;
  bit              known_act;
  logic [7:0]      expect_res_ctl;
  logic [7:0]      mask_res_ctl;
  logic [BITS-1:0] expect_res;
  bit              known_res;

  // Activation buffers
  logic signed [7:0] shadow [INPUTS];
  logic signed [7:0] active [INPUTS];
  bit                known_shadow;
  bit                known_active;

  // Shift-accumulators, accumulators and result store
  longint shift_acc [COLUMNS];
  bit     known_shift_acc;
  longint accumulator [GROUPS][COLUMNS];
  bit     known_accumulator [GROUPS];
  longint store [GROUPS][COLUMNS];
  bit     known_store [GROUPS];
  int     store_ready [GROUPS];

  function automatic void forget_state();
    expect_plane_ctl = '0;
    mask_plane_ctl   = 8'(1 << PLANE_VALID);
    known_plane      = 0;
    expect_act_ctl   = '0;
    mask_act_ctl     = 4'(1 << ACT_VALID);
    known_act        = 0;
    expect_res_ctl   = '0;
    mask_res_ctl     = 8'(1 << RES_SLOT);
    known_res        = 0;
    known_shadow     = 0;
    known_active     = 0;
    known_shift_acc  = 0;
    for (int g = 0; g < GROUPS; g++) begin
      known_accumulator[g] = 0;
      known_store[g]       = 0;
      store_ready[g]       = 0;
    end
  endfunction

  function automatic void column_step(logic [BITS-1:0] plane, logic [7:0] ctl);
    int     group = int'(ctl[PLANE_GROUP +: 2]);
    longint value;
    longint sum [COLUMNS];
    bit     known;

    // Swap plane computes with the words taken before it
    if (ctl[PLANE_SWAP]) begin
      active       = shadow;
      known_active = known_shadow;
    end

    // Shift-accumulator
    known_shift_acc = ctl[PLANE_FIRST] ? known_active : (known_shift_acc && known_active);
    for (int c = 0; c < COLUMNS; c++) sum[c] = 0;
    for (int bit_index = 0; bit_index < BITS; bit_index++) begin
      if (plane[bit_index]) sum[bit_index / INPUTS] += longint'(active[bit_index % INPUTS]);
    end
    for (int c = 0; c < COLUMNS; c++) begin
      shift_acc[c] = ctl[PLANE_FIRST] ? -sum[c] : 2 * shift_acc[c] + sum[c];
    end
    if (!ctl[PLANE_LAST]) return;

    // Group end
    known = known_shift_acc && (ctl[PLANE_CLEAR] || known_accumulator[group]);
    for (int c = 0; c < COLUMNS; c++) begin
      value = ctl[PLANE_CLEAR] ? shift_acc[c] : saturate(accumulator[group][c] + shift_acc[c]);
      if (ctl[PLANE_FINAL]) store[group][c] = value;
      else                  accumulator[group][c] = value;
    end
    if (ctl[PLANE_FINAL]) begin
      known_store[group] = known;
      store_ready[group] = edges + SLOT_DELAY;
    end else begin
      known_accumulator[group] = known;
    end
  endfunction

  function automatic void plane_chain();
    expect_plane_ctl = w_plane_ctl;
    mask_plane_ctl   = 8'hFF;
    if (!w_plane_ctl[PLANE_VALID]) return;
    expect_plane = w_plane;
    known_plane  = 1;
    column_step(w_plane, w_plane_ctl);
  endfunction

  function automatic void act_chain();
    logic [2:0] hop = w_act_ctl[ACT_HOP +: 3];

    // The hop of a taken word and of an invalid word at hop 0 are not stated
    expect_act_ctl = {hop - 3'd1, 1'b0};
    mask_act_ctl   = (hop != 0) ? 4'hF : 4'(1 << ACT_VALID);
    if (!w_act_ctl[ACT_VALID]) begin
      invalid_words++;
      return;
    end
    if (hop != 0) begin
      expect_act_ctl[ACT_VALID] = 1;
      expect_act = w_act;
      known_act  = 1;
      words_passed++;
      return;
    end
    for (int i = 0; i < INPUTS; i++) shadow[i] = w_act[8*i +: 8];
    known_shadow = 1;
    words_taken++;
  endfunction

  function automatic void result_chain();
    logic [2:0] hop   = w_res_ctl[RES_HOP +: 3];
    int         group = int'(w_res_ctl[RES_GROUP +: 2]);

    expect_res_ctl = w_res_ctl;
    mask_res_ctl   = 8'hFF;
    if (!w_res_ctl[RES_SLOT]) return;
    expect_res = w_res;
    known_res  = 1;
    if (w_res_ctl[RES_FULL]) begin
      expect_res_ctl[RES_HOP +: 3] = hop + 3'd1;
    end else if (hop != 0) begin
      expect_res_ctl[RES_HOP +: 3] = hop - 3'd1;
    end else begin
      expect_res_ctl[RES_FULL] = 1;
      if (edges < store_ready[group]) fail($sformatf("bench drains group %0d too early", group));
      for (int c = 0; c < COLUMNS; c++) expect_res[32*c +: 32] = store[group][c][31:0];
      known_res = known_store[group];
      slots_filled++;
      if (known_res) slots_checked++;
    end
  endfunction

  // One rising edge, from the inputs the bench drove since the last falling edge
  function automatic void model_edge();
    bit in_reset = test_mode ? !rst_n : !reset_register;
    bit known    = test_mode || reset_register_known;

    // The register's value before its first edge is its power-up one
    reset_register       = rst_n;
    reset_register_known = 1;
    if (!known) return;
    if (in_reset) begin
      if (w_plane_ctl[PLANE_VALID] || w_act_ctl[ACT_VALID] || w_res_ctl[RES_SLOT]) begin
        reset_edges_busy++;
      end
      forget_state();
      armed = 1;
      return;
    end
    if (!armed) return;
    result_chain();
    plane_chain();
    act_chain();
  endfunction

  function automatic string word_difference(logic [BITS-1:0] seen, logic [BITS-1:0] wanted);
    string text = "";
    for (int c = 0; c < COLUMNS; c++) begin
      if (seen[32*c +: 32] !== wanted[32*c +: 32]) begin
        text = {text, $sformatf(" [%0d] %0d, expected %0d", c,
                                $signed(seen[32*c +: 32]), $signed(wanted[32*c +: 32]))};
      end
    end
    return text;
  endfunction

  function automatic void check_outputs();
    if (!armed) return;
    if ((e_plane_ctl & mask_plane_ctl) !== (expect_plane_ctl & mask_plane_ctl)) begin
      fail($sformatf("e_plane_ctl %h, expected %h (mask %h)", e_plane_ctl, expect_plane_ctl,
                     mask_plane_ctl));
    end
    if (known_plane && e_plane !== expect_plane) fail("e_plane differs from the last valid plane");
    if ((e_act_ctl & mask_act_ctl) !== (expect_act_ctl & mask_act_ctl)) begin
      fail($sformatf("e_act_ctl %h, expected %h (mask %h)", e_act_ctl, expect_act_ctl, mask_act_ctl));
    end
    if (known_act && e_act !== expect_act) fail("e_act differs from the last word passed on");
    if ((e_res_ctl & mask_res_ctl) !== (expect_res_ctl & mask_res_ctl)) begin
      fail($sformatf("e_res_ctl %h, expected %h (mask %h)", e_res_ctl, expect_res_ctl, mask_res_ctl));
    end
    if (known_res && e_res !== expect_res) begin
      fail($sformatf("e_res:%s", word_difference(e_res, expect_res)));
    end
  endfunction

  // Model at each rising edge, check at each falling one, where the bench also drives
  always @(posedge clk) begin
    edges = edges + 1;
    model_edge();
  end

  always @(negedge clk) check_outputs();

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  typedef struct packed {
    logic [BITS-1:0] data;
    logic [7:0]      ctl;
    int              not_before;
  } beat_t;

  beat_t act_queue [$];
  beat_t res_queue [$];

  // rst_n is low for the edges from reset_from to reset_to - 1
  int reset_from;
  int reset_to;

  // Weights of the next group and idle cycles before each of its planes
  logic signed [7:0] weights [COLUMNS][INPUTS];
  int                gaps_before [8];

  function automatic void push_act(logic [BITS-1:0] data, bit valid, int hop, int not_before = 0);
    beat_t beat;
    beat.data       = data;
    beat.ctl        = {4'h0, 3'(hop), valid};
    beat.not_before = not_before;
    act_queue.push_back(beat);
  endfunction

  function automatic void push_res(logic [BITS-1:0] data, logic [7:0] ctl, int not_before = 0);
    beat_t beat;
    beat.data       = data;
    beat.ctl        = ctl;
    beat.not_before = not_before;
    res_queue.push_back(beat);
  endfunction

  function automatic logic [7:0] slot_ctl(bit full, int hop, int group, bit last);
    logic [7:0] ctl = '0;
    ctl[RES_SLOT]        = 1;
    ctl[RES_FULL]        = full;
    ctl[RES_HOP +: 3]    = 3'(hop);
    ctl[RES_GROUP +: 2]  = 2'(group);
    ctl[RES_LAST]        = last;
    return ctl;
  endfunction

  // Empty slot for this tile, timed after the last group's end
  function automatic void drain(int group, bit last = 0);
    push_res(rng.bits(), slot_ctl(0, 0, group, last), edges + SLOT_DELAY);
  endfunction

  function automatic void idle_plane();
    w_plane     = rng.bits();
    w_plane_ctl = 8'(rng.word()) & ~8'(1 << PLANE_VALID);
  endfunction

  // Inputs for the next edge, driven by one process so that the tests stay small
  event            drive;
  bit              plane_given;
  logic [BITS-1:0] given_plane;
  logic [7:0]      given_plane_ctl;

  always @(drive) begin
    int    next;
    beat_t beat;

    next = edges + 1;
    if (plane_given) begin
      w_plane     = given_plane;
      w_plane_ctl = given_plane_ctl;
    end else begin
      idle_plane();
    end
    if (act_queue.size() > 0 && act_queue[0].not_before <= next) begin
      beat      = act_queue.pop_front();
      w_act     = beat.data;
      w_act_ctl = beat.ctl[3:0];
    end else begin
      w_act     = rng.bits();
      w_act_ctl = 4'(rng.word()) & ~4'(1 << ACT_VALID);
    end
    if (res_queue.size() > 0 && res_queue[0].not_before <= next) begin
      beat      = res_queue.pop_front();
      w_res     = beat.data;
      w_res_ctl = beat.ctl;
    end else begin
      w_res     = rng.bits();
      w_res_ctl = 8'(rng.word()) & ~8'(1 << RES_SLOT);
    end
    rst_n = !(next >= reset_from && next < reset_to);
  end

  task automatic tick();
    -> drive;
    @(posedge clk);
    @(negedge clk);
  endtask

  task automatic idle(int cycles);
    plane_given = 0;
    repeat (cycles) tick();
  endtask

  task automatic wait_queues();
    while (act_queue.size() > 0 || res_queue.size() > 0) idle(1);
  endtask

  task automatic wait_act();
    while (act_queue.size() > 0) idle(1);
  endtask

  function automatic void random_weights(int width);
    int span = 1 << width;
    for (int index = 0; index < COLUMNS * INPUTS; index++) begin
      case (rng.range(0, 5))
        0:       weights[index / INPUTS][index % INPUTS] = 8'(-span / 2);
        1:       weights[index / INPUTS][index % INPUTS] = 8'(span / 2 - 1);
        default: weights[index / INPUTS][index % INPUTS] = 8'(rng.range(0, span - 1) - span / 2);
      endcase
    end
  endfunction

  function automatic void uniform_weights(int first_half, int second_half);
    for (int bit_index = 0; bit_index < COLUMNS * INPUTS; bit_index++) begin
      weights[bit_index / INPUTS][bit_index % INPUTS] =
        8'(bit_index / INPUTS < COLUMNS / 2 ? first_half : second_half);
    end
  endfunction

  // Planes of one group, sign plane first
  task automatic run_group(int width, int group, bit clear, bit final_, bit swap);
    logic [BITS-1:0] plane;
    logic [7:0]      ctl;

    for (int p = 0; p < width; p++) begin
      if (p > 0) begin
        gap_cycles += gaps_before[p];
        idle(gaps_before[p]);
      end
      for (int bit_index = 0; bit_index < BITS; bit_index++) begin
        plane[bit_index] = weights[bit_index / INPUTS][bit_index % INPUTS][width - 1 - p];
      end
      ctl                  = '0;
      ctl[PLANE_VALID]     = 1;
      ctl[PLANE_FIRST]     = (p == 0);
      ctl[PLANE_LAST]      = (p == width - 1);
      ctl[PLANE_GROUP +: 2] = 2'(group);
      ctl[PLANE_CLEAR]     = clear;
      ctl[PLANE_FINAL]     = final_;
      ctl[PLANE_SWAP]      = swap && (p == 0);
      plane_given     = 1;
      given_plane     = plane;
      given_plane_ctl = ctl;
      tick();
      plane_given     = 0;
    end
    for (int p = 0; p < 8; p++) gaps_before[p] = 0;
  endtask

  // New activations into the shadow buffer ahead of the next swap
  task automatic load_activations();
    push_act(rng.activations(), 1, 0);
    wait_act();
  endtask

  // Reset at the stated minimum length, with idle chains around it
  task automatic reset_tile();
    reset_from = edges + 1;
    reset_to   = reset_from + RESET_CYCLES;
    idle(RESET_CYCLES + 2);
  endtask

  function automatic void expect_at_least(int count, int minimum, string what);
    if (count < minimum) fail($sformatf("only %0d %s, at least %0d expected", count, what, minimum));
  endfunction

  // ===========================================================================
  // Tests
  // ===========================================================================

  // Valid and invalid words at every hop while planes flow
  task automatic test_activations();
    int              checked;
    logic [BITS-1:0] junk;

    reset_tile();
    load_activations();
    random_weights(4);
    run_group(4, 0, 1, 1, 1);
    drain(0);

    // The shadow word goes first, the invalid words at hop 0 after it must not replace it
    push_act(rng.activations(), 1, 0);
    for (int round = 0; round < 3; round++) begin
      for (int hop = 0; hop < 8; hop++) begin
        push_act(rng.bits(), 0, hop);
        if (hop != 0) push_act(rng.bits(), 1, hop);
        push_act(rng.bits(), 0, 0);
      end
    end

    // Groups on the old active words while the chain runs
    while (act_queue.size() > 0) begin
      random_weights(3);
      run_group(3, 1, 1, 1, 0);
    end
    drain(1);
    expect_at_least(invalid_words, 48, "invalid words");
    expect_at_least(words_passed, 21, "words passed on");

    // Swap to the new words
    random_weights(5);
    run_group(5, 2, 1, 1, 1);
    drain(2);
    wait_queues();

    // A word that arrives with the swap plane waits for the next swap
    push_act(rng.activations(), 1, 0, edges + 1);
    random_weights(2);
    run_group(2, 3, 1, 1, 1);
    drain(3);
    random_weights(6);
    run_group(6, 0, 1, 1, 1);
    drain(0);
    wait_queues();

    // Valid words every cycle, invalid ones with junk between them
    for (int round = 0; round < 4; round++) begin
      for (int hop = 7; hop >= 0; hop--) push_act(rng.activations(), 1, hop);
      for (int hop = 1; hop < 8; hop++) push_act(rng.bits(), 0, hop);
    end
    junk = rng.bits();
    push_act(junk, 0, 0);
    for (int g = 0; g < GROUPS; g++) begin
      random_weights(8);
      run_group(8, g, 1, 1, g == 0);
      drain(g);
    end
    wait_queues();
    random_weights(7);
    run_group(7, 1, 1, 1, 1);
    drain(1);
    wait_queues();

    expect_at_least(words_taken, 7, "words taken");
    expect_at_least(slots_checked, 9, "slots checked");
  endtask

  // Busy chains through a reset: planes of long groups, words and slots every cycle
  task automatic busy_through_reset(int start, bit test);
    int length = start + RESET_CYCLES + 12;

    test_mode  = test;
    reset_from = edges + start;
    reset_to   = reset_from + RESET_CYCLES;
    for (int n = 0; n < length; n++) begin
      push_act(rng.activations(), 1, rng.range(0, 7));
      case (n < SLOT_DELAY ? 3 : rng.range(0, 3))
        0:       push_res(rng.bits(), slot_ctl(0, 0, rng.range(0, 3), rng.range(0, 1)));
        1:       push_res(rng.bits(), slot_ctl(0, rng.range(1, 7), rng.range(0, 3), 0));
        default: push_res(rng.bits(), slot_ctl(1, rng.range(0, 6), rng.range(0, 3), 1));
      endcase
    end
    while (act_queue.size() > 0) begin
      random_weights(8);
      run_group(8, rng.range(0, 3), rng.range(0, 1), 0, rng.range(0, 1));
    end
    wait_queues();
    test_mode = 0;
  endtask

  // After a reset: fresh words, every channel group cleared, accumulated and drained
  task automatic clean_start();
    int checked_before = slots_checked;

    load_activations();
    for (int g = 0; g < GROUPS; g++) begin
      random_weights(g + 2);
      run_group(g + 2, g, 1, 0, g == 0);
    end
    load_activations();
    for (int g = 0; g < GROUPS; g++) begin
      random_weights(8 - g);
      run_group(8 - g, g, 0, 1, g == 0);
      drain(g, g == GROUPS - 1);
    end
    wait_queues();
    expect_at_least(slots_checked - checked_before, GROUPS, "slots checked after the reset");
  endtask

  task automatic test_reset();
    reset_tile();
    clean_start();

    // Reset in the middle of a group
    busy_through_reset(5, 0);
    clean_start();

    // Reset just after a group end with final, while its result is written
    load_activations();
    random_weights(3);
    run_group(3, 2, 1, 1, 1);
    busy_through_reset(1, 0);
    clean_start();

    // Test mode takes rst_n without the register
    busy_through_reset(7, 1);
    clean_start();

    expect_at_least(reset_edges_busy, 3 * RESET_CYCLES, "reset edges with valid inputs");
  endtask

  // Gaps after the first plane, between middle planes and before the last plane
  task automatic test_gaps();
    int group = 0;
    int groups_run = 0;

    reset_tile();
    for (int width = 2; width <= 8; width++) begin
      for (int position = 1; position < width; position++) begin
        load_activations();
        random_weights(width);
        gaps_before[position] = 1 + (position + width) % 3;
        run_group(width, group, 1, 1, 1);
        drain(group);
        group = (group + 1) % GROUPS;
        groups_run++;
      end

      // A gap before every plane, accumulated onto a group without gaps
      random_weights(width);
      run_group(width, group, 1, 0, 0);
      random_weights(width);
      for (int p = 1; p < width; p++) gaps_before[p] = 1;
      run_group(width, group, 0, 1, 0);
      drain(group);
      group = (group + 1) % GROUPS;
      groups_run++;
    end
    wait_queues();
    expect_at_least(slots_checked, groups_run, "slots checked");
    expect_at_least(gap_cycles, 60, "gap cycles");
  endtask

  // Random slots and words that pass the tile while groups run
  function automatic void passing_traffic(int count);
    for (int n = 0; n < count; n++) begin
      case (rng.range(0, 3))
        0:       push_act(rng.activations(), 1, rng.range(1, 7));
        1:       push_act(rng.bits(), 0, rng.range(0, 7));
        default: ;
      endcase
      case (rng.range(0, 3))
        0:       push_res(rng.bits(), slot_ctl(1, rng.range(0, 6), rng.range(0, 3),
                                                  rng.range(0, 1)));
        1:       push_res(rng.bits(), slot_ctl(0, rng.range(1, 7), rng.range(0, 3), 0));
        default: ;
      endcase
    end
  endfunction

  // Jobs of one pixel: CLEAR, accumulate, DRAIN, with K-blocks of C groups
  task automatic run_pixel(int channel_groups);
    int jobs = rng.range(1, 3);

    for (int job = 0; job < jobs; job++) begin
      int k_blocks = rng.range(1, 3);
      for (int k = 0; k < k_blocks; k++) begin
        bit clear  = (job == 0) && (k == 0);
        bit final_ = (job == jobs - 1) && (k == k_blocks - 1);
        if (final_) begin
          while (res_queue.size() > 0) idle(1);
        end
        load_activations();
        passing_traffic(rng.range(2, 10));
        for (int g = 0; g < channel_groups; g++) begin
          int width = rng.range(1, 8);
          random_weights(width);
          if (width > 1 && rng.range(0, 3) == 0) gaps_before[rng.range(1, width - 1)] = 1;
          run_group(width, g, clear, final_, g == 0);
        end
      end
    end
    for (int g = 0; g < channel_groups; g++) drain(g, g == channel_groups - 1);
  endtask

  // Channel group 3 reaches INT32_MAX in columns 0 to 3 and INT32_MIN in 4 to 7
  task automatic saturation();
    logic [BITS-1:0] minimum = {INPUTS{8'h80}};

    push_act(minimum, 1, 0);
    wait_act();
    uniform_weights(-128, 127);
    run_group(8, 3, 1, 0, 1);
    repeat (2100) run_group(8, 3, 0, 0, 0);
    run_group(8, 3, 0, 1, 0);
    drain(3);
    wait_queues();
    repeat (2100) run_group(8, 3, 0, 0, 0);
    run_group(8, 3, 0, 1, 0);
    drain(3);
    wait_queues();
    for (int c = 0; c < COLUMNS; c++) begin
      if (store[3][c] != (c < 4 ? INT32_MAX : INT32_MIN)) fail("saturation not reached");
    end

    // Later K-blocks add to the bound
    uniform_weights(127, -128);
    run_group(8, 3, 0, 1, 0);
    drain(3);
    wait_queues();
  endtask

  task automatic test_general();
    reset_tile();
    for (int pixel = 0; pixel < 12; pixel++) begin
      run_pixel(pixel % GROUPS + 1);
    end
    wait_queues();

    // Same channel group back to back, a wide group then a narrow one
    load_activations();
    random_weights(8);
    run_group(8, 0, 1, 0, 1);
    random_weights(1);
    run_group(1, 0, 0, 0, 0);
    random_weights(8);
    run_group(8, 0, 0, 0, 0);
    random_weights(1);
    run_group(1, 0, 0, 1, 0);
    drain(0);
    wait_queues();

    saturation();
    expect_at_least(slots_checked, 30, "slots checked");
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  realtime period_ns;

  initial begin
    clk = 0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(WATCHDOG_CYCLES * period_ns);
        $display("BENCH FAIL watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES);
        $finish;
      end
    join
  end

  initial begin
    int seed;

    reset_register       = 1;
    reset_register_known = 0;
    armed                = 0;
    errors         = 0;
    edges          = 0;
    reset_from     = 0;
    reset_to       = 0;
    test_mode      = 0;
    rst_n          = 1;
    slots_filled   = 0;
    slots_checked  = 0;
    words_taken    = 0;
    words_passed   = 0;
    invalid_words  = 0;
    reset_edges_busy = 0;
    gap_cycles     = 0;
    for (int p = 0; p < 8; p++) gaps_before[p] = 0;
    forget_state();

    if (!$value$plusargs("test=%s", test_name)) test_name = "general";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(seed);

    plane_given = 0;
    idle_plane();
    @(negedge clk);
    case (test_name)
      "activations": test_activations();
      "reset":       test_reset();
      "gaps":        test_gaps();
      "general":     test_general();
      default:       fail({"unknown test ", test_name});
    endcase

    $display("%s: %0d edges, %0d slots filled, %0d checked, %0d words taken, %0d passed on",
             test_name, edges, slots_filled, slots_checked, words_taken, words_passed);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
