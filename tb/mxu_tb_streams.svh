// ---------------------------------------------------------------------------
// mxu_tb_streams.svh
// Weight and activation sources, result sink
// ---------------------------------------------------------------------------

  // ===========================================================================
  // State
  // ===========================================================================

  // Case data
  logic [127:0] weight_memory     [WEIGHT_DEPTH];
  logic [255:0] activation_memory [ACTIVATION_DEPTH];
  logic [255:0] result_memory     [RESULT_DEPTH];
  logic         last_memory       [RESULT_DEPTH];

  // Weight source: ranges of weight_memory, offered in order
  int     weight_range_offset [$];
  int     weight_range_length [$];
  int     weight_range_position;
  bit     weight_presenting;
  int     weight_gap_percent;
  longint weight_taken;
  longint weight_allowed;
  bit     weight_flush_request;
  bit     weight_timing_check;
  bit     weight_continuous;
  longint weight_last_beat_cycle;

  // Activation source
  int     activation_range_offset [$];
  int     activation_range_length [$];
  int     activation_range_set_beats [$];
  int     activation_range_position;
  bit     activation_presenting;
  int     activation_gap_percent;
  longint activation_taken;
  longint activation_allowed;
  bit     activation_flush_request;
  bit     activation_timing_check;
  bit     activation_continuous;
  longint activation_last_beat_cycle;

  // Result sink: ranges of result_memory, expected in order
  localparam int READY_HIGH      = 0;
  localparam int READY_RANDOM    = 1;
  localparam int READY_STRETCHES = 2;
  localparam int READY_LOW       = 3;

  int     result_range_offset [$];
  int     result_range_length [$];
  int     result_range_groups [$];
  longint result_range_serial [$];
  int     result_range_position;
  int     result_ready_mode;
  int     result_ready_percent;
  int     result_stretch_left;
  bit     result_stretch_level;
  int     result_stretch_low_max;
  int     result_stretch_high_max;
  longint result_received;
  longint result_last_cycle;
  longint set_end_cycle [$];
  longint set_end_serial [$];

  task automatic initialize_streams();
    weight_range_offset.delete();
    weight_range_length.delete();
    weight_range_position    = 0;
    weight_presenting        = 1'b0;
    weight_gap_percent       = 0;
    weight_taken             = 0;
    weight_allowed           = 0;
    weight_flush_request     = 1'b0;
    weight_timing_check      = 1'b0;
    weight_continuous        = 1'b0;
    weight_last_beat_cycle   = 0;

    activation_range_offset.delete();
    activation_range_length.delete();
    activation_range_set_beats.delete();
    activation_range_position  = 0;
    activation_presenting      = 1'b0;
    activation_gap_percent     = 0;
    activation_taken           = 0;
    activation_allowed         = 0;
    activation_flush_request   = 1'b0;
    activation_timing_check    = 1'b0;
    activation_continuous      = 1'b0;
    activation_last_beat_cycle = 0;

    result_range_offset.delete();
    result_range_length.delete();
    result_range_groups.delete();
    result_range_serial.delete();
    result_range_position   = 0;
    result_ready_mode       = READY_HIGH;
    result_ready_percent    = 50;
    result_stretch_left     = 0;
    result_stretch_level    = 1'b1;
    result_stretch_low_max  = 400;
    result_stretch_high_max = 150;
    result_received         = 0;
    result_last_cycle       = 0;
    set_end_cycle.delete();
    set_end_serial.delete();
  endtask

  // ===========================================================================
  // Sampling and per-edge work
  // ===========================================================================

  task automatic clk_sample();
    sampled_rst_n     = rst_n;
    sampled_aresetn   = aresetn;
    sampled_wt_valid  = wt_valid;
    sampled_wt_ready  = wt_ready;
    sampled_act_valid = act_valid;
    sampled_act_ready = act_ready;
    sampled_res_valid = res_valid;
    sampled_res_ready = res_ready;
    sampled_res_data  = res_data;
    sampled_res_last  = res_last;
  endtask

  task automatic clk_edge_work();
    check_clk_ports();
    weight_source_step();
    activation_source_step();
    result_sink_step();
    previous_rst_n     = sampled_rst_n;
    previous_res_valid = sampled_res_valid;
    previous_res_ready = sampled_res_ready;
    previous_res_data  = sampled_res_data;
    previous_res_last  = sampled_res_last;
  endtask

  // ===========================================================================
  // Port rules on clk
  // ===========================================================================

  task automatic check_clk_ports();
    if (sampled_aresetn === 1'b0) begin
      aresetn_low_clk_edges++;
    end else begin
      aresetn_low_clk_edges = 0;
    end

    // Ready and valid are gated from the edge that samples rst_n low
    if (sampled_rst_n === 1'b0) begin
      if (sampled_wt_ready !== 1'b0 || sampled_act_ready !== 1'b0 || sampled_res_valid !== 1'b0) begin
        fail($sformatf("port active at a clk edge with rst_n asserted: wt_ready %b act_ready %b res_valid %b",
                       sampled_wt_ready, sampled_act_ready, sampled_res_valid));
      end
      clk_reset_edges++;
      if (clk_reset_edges >= 3) begin
        clk_checks_on = 1'b1;
      end
      return;
    end
    if (!clk_checks_on) begin
      return;
    end

    if ($isunknown({sampled_wt_ready, sampled_act_ready, sampled_res_valid})) begin
      fail($sformatf("unknown clk port control: wt_ready %b act_ready %b res_valid %b",
                     sampled_wt_ready, sampled_act_ready, sampled_res_valid));
    end
    if (sampled_res_valid && $isunknown(sampled_res_last)) begin
      fail("res_last unknown while res_valid is 1");
    end

    // A result word stays until it is taken
    if (previous_rst_n === 1'b1 && previous_res_valid && !previous_res_ready) begin
      if (sampled_res_valid !== 1'b1) begin
        fail("res_valid fell before the word was taken");
      end
      if (sampled_res_data !== previous_res_data || sampled_res_last !== previous_res_last) begin
        fail("res_data or res_last changed before the word was taken");
      end
    end

    // The clk side sees aresetn within 3 clk cycles and stops taking beats
    if (aresetn_low_clk_edges >= 4 && (sampled_wt_ready !== 1'b0 || sampled_act_ready !== 1'b0)) begin
      fail($sformatf("wt_ready %b act_ready %b at the clk edge %0d after aresetn was asserted",
                     sampled_wt_ready, sampled_act_ready, aresetn_low_clk_edges));
    end
  endtask

  // ===========================================================================
  // Weight source
  // ===========================================================================

  task automatic weight_source_step();
    longint idle;

    if (sampled_wt_valid && sampled_wt_ready && sampled_rst_n) begin
      if (weight_taken >= weight_allowed) begin
        fail($sformatf("weight beat taken with no load to take it (%0d beats taken, %0d allowed)",
                       weight_taken, weight_allowed));
      end
      if (!weight_presenting || weight_range_offset.size() == 0) begin
        fail("weight beat taken while the bench offered none");
      end

      // Full-rate loads: no gap inside a group, at most 9 cycles between groups
      if (weight_timing_check && weight_continuous && weight_range_position > 0) begin
        idle = clk_cycle - weight_last_beat_cycle - 1;
        if (weight_range_position % WEIGHT_BEATS != 0 && idle != 0) begin
          fail($sformatf("wt_ready fell for %0d cycles inside a group (beat %0d of the load)",
                         idle, weight_range_position));
        end
        if (weight_range_position % WEIGHT_BEATS == 0 && idle > 9) begin
          fail($sformatf("wt_ready low for %0d cycles between groups, over 9 (beat %0d of the load)",
                         idle, weight_range_position));
        end
      end
      weight_last_beat_cycle = clk_cycle;
      weight_continuous      = 1'b1;

      weight_taken++;
      weight_range_position++;
      weight_presenting = 1'b0;
      if (weight_range_position == weight_range_length[0]) begin
        void'(weight_range_offset.pop_front());
        void'(weight_range_length.pop_front());
        weight_range_position = 0;
        weight_continuous     = 1'b0;
      end
    end else if (sampled_wt_valid !== 1'b1) begin
      weight_continuous = 1'b0;
    end

    if (weight_flush_request) begin
      weight_range_offset.delete();
      weight_range_length.delete();
      weight_range_position = 0;
      weight_presenting     = 1'b0;
      weight_continuous     = 1'b0;
      weight_allowed        = weight_taken;
      weight_flush_request  = 1'b0;
    end

    if (!weight_presenting) begin
      if (weight_range_offset.size() != 0 && !random_percent(weight_gap_percent)) begin
        wt_valid          = 1'b1;
        wt_data           = weight_memory[weight_range_offset[0] + weight_range_position];
        weight_presenting = 1'b1;
      end else begin
        wt_valid = 1'b0;
        wt_data  = random_wide();
      end
    end
  endtask

  // ===========================================================================
  // Activation source
  // ===========================================================================

  task automatic activation_source_step();
    longint idle;

    if (sampled_act_valid && sampled_act_ready && sampled_rst_n) begin
      if (activation_taken >= activation_allowed) begin
        fail($sformatf("activation beat taken with no job to take it (%0d beats taken, %0d allowed)",
                       activation_taken, activation_allowed));
      end
      if (!activation_presenting || activation_range_offset.size() == 0) begin
        fail("activation beat taken while the bench offered none");
      end

      // Both banks are empty at job start, so the first two sets pass without a gap
      if (activation_timing_check && activation_continuous && activation_range_position > 0
          && activation_range_position < 2 * activation_range_set_beats[0]) begin
        idle = clk_cycle - activation_last_beat_cycle - 1;
        if (idle != 0) begin
          fail($sformatf("act_ready fell for %0d cycles in the first two pixel sets (beat %0d of the job)",
                         idle, activation_range_position));
        end
      end
      activation_last_beat_cycle = clk_cycle;
      activation_continuous      = 1'b1;

      activation_taken++;
      activation_range_position++;
      activation_presenting = 1'b0;
      if (activation_range_position == activation_range_length[0]) begin
        void'(activation_range_offset.pop_front());
        void'(activation_range_length.pop_front());
        void'(activation_range_set_beats.pop_front());
        activation_range_position = 0;
        activation_continuous     = 1'b0;
      end
    end else if (sampled_act_valid !== 1'b1) begin
      activation_continuous = 1'b0;
    end

    if (activation_flush_request) begin
      activation_range_offset.delete();
      activation_range_length.delete();
      activation_range_set_beats.delete();
      activation_range_position = 0;
      activation_presenting     = 1'b0;
      activation_continuous     = 1'b0;
      activation_allowed        = activation_taken;
      activation_flush_request  = 1'b0;
    end

    if (!activation_presenting) begin
      if (activation_range_offset.size() != 0 && !random_percent(activation_gap_percent)) begin
        act_valid             = 1'b1;
        act_data              = activation_memory[activation_range_offset[0] + activation_range_position];
        activation_presenting = 1'b1;
      end else begin
        act_valid = 1'b0;
        act_data  = random_wide();
      end
    end
  endtask

  // Full pixel sets of the head range taken so far
  function automatic int activation_sets_fed();
    if (activation_range_offset.size() == 0) begin
      return 0;
    end
    return activation_range_position / activation_range_set_beats[0];
  endfunction

  // ===========================================================================
  // Result sink
  // ===========================================================================

  function automatic string describe_result(int index, logic [255:0] data, logic last);
    int    word;
    int    groups;
    int    words_per_set;
    string text;

    word          = result_range_position;
    groups        = result_range_groups[0];
    words_per_set = TILES * groups;
    text = $sformatf("result word %0d of job %0d (set %0d, pixel %0d, channel group %0d, case word %0d):",
                     word, result_range_serial[0], word / words_per_set,
                     (word % words_per_set) / groups, word % groups, index);
    for (int column = 0; column < COLUMNS; column++) begin
      if (data[32 * column +: 32] !== result_memory[index][32 * column +: 32]) begin
        text = {text, $sformatf(" column %0d got %0d (%h) expected %0d;", column,
                                $signed(data[32 * column +: 32]), data[32 * column +: 32],
                                $signed(result_memory[index][32 * column +: 32]))};
      end
    end
    if (last !== last_memory[index]) begin
      text = {text, $sformatf(" res_last %b expected %b", last, last_memory[index])};
    end
    return text;
  endfunction

  task automatic result_sink_step();
    int index;

    if (sampled_res_valid && sampled_res_ready && sampled_rst_n) begin
      if (result_range_offset.size() == 0) begin
        fail($sformatf("result word with none expected (res_last %b, data %h)", sampled_res_last, sampled_res_data));
      end
      index = result_range_offset[0] + result_range_position;
      if (sampled_res_data !== result_memory[index] || sampled_res_last !== last_memory[index]) begin
        fail(describe_result(index, sampled_res_data, sampled_res_last));
      end
      result_received++;
      result_last_cycle = clk_cycle;
      if (sampled_res_last) begin
        set_end_cycle.push_back(clk_cycle);
        set_end_serial.push_back(result_range_serial[0]);
      end
      result_range_position++;
      if (result_range_position == result_range_length[0]) begin
        job_last_word_cycle[result_range_serial[0] % JOB_DEPTH] = clk_cycle;
        void'(result_range_offset.pop_front());
        void'(result_range_length.pop_front());
        void'(result_range_groups.pop_front());
        void'(result_range_serial.pop_front());
        result_range_position = 0;
      end
    end

    case (result_ready_mode)
      READY_HIGH: begin
        res_ready = 1'b1;
      end
      READY_RANDOM: begin
        res_ready = random_percent(result_ready_percent);
      end
      READY_STRETCHES: begin
        if (result_stretch_left <= 0) begin
          result_stretch_level = ~result_stretch_level;
          result_stretch_left  = result_stretch_level ? random_range(1, result_stretch_high_max)
                                                      : random_range(result_stretch_low_max / 4, result_stretch_low_max);
        end
        result_stretch_left--;
        res_ready = result_stretch_level;
      end
      default: begin
        res_ready = 1'b0;
      end
    endcase
  endtask

  // Expected words still owed by the engine
  function automatic int results_pending();
    int total;
    total = 0;
    foreach (result_range_length[i]) begin
      total += result_range_length[i];
    end
    return total - result_range_position;
  endfunction
