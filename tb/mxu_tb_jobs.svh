// ---------------------------------------------------------------------------
// mxu_tb_jobs.svh
// Test cases, loads, jobs and resets
// ---------------------------------------------------------------------------

  // ===========================================================================
  // Case contents
  // ===========================================================================

  string       case_name;
  logic [31:0] op_memory    [OP_DEPTH];
  logic [31:0] count_memory [4];

  int          step_count;
  int          step_kind [OP_DEPTH];
  int          step_item [OP_DEPTH];
  localparam int STEP_LOAD = 1;
  localparam int STEP_JOB  = 2;

  int          load_count;
  int          load_bank   [LOAD_DEPTH];
  int          load_groups [LOAD_DEPTH];
  int          load_offset [LOAD_DEPTH];
  int          load_width  [LOAD_DEPTH][BANK_GROUPS];

  int          job_count;
  logic [31:0] job_register          [JOB_DEPTH];
  int          job_sets              [JOB_DEPTH];
  int          job_activation_offset [JOB_DEPTH];
  int          job_result_offset     [JOB_DEPTH];
  int          job_figure            [JOB_DEPTH];
  int          job_cycles            [JOB_DEPTH];
  int          job_set_cycles        [JOB_DEPTH];

  int          beats_per_group;
  int          weights_per_beat;

  // Engine state as the bench expects it
  int          bank_width  [2][BANK_GROUPS];
  int          bank_groups [2];
  bit          bank_ready  [2];

  // Offers on the streams not yet claimed by a LOAD or START
  int          weight_prepared_load;
  int          activation_prepared_job;

  // aresetn cut of a job: its words must be whole pixel sets that had all their activations
  bit          partial_active;
  longint      partial_serial;
  int          partial_sets_limit;

  // Full-rate streams, for the rate checks
  bit          full_rate;

  // Jobs of the last case run
  longint      case_serials [$];
  int          case_jobs [$];

  task automatic initialize_jobs();
    case_name               = "";
    beats_per_group         = WEIGHT_BEATS;
    weights_per_beat        = 16;
    step_count              = 0;
    load_count              = 0;
    job_count               = 0;
    weight_prepared_load    = -1;
    activation_prepared_job = -1;
    partial_active          = 1'b0;
    partial_serial          = 0;
    partial_sets_limit      = 0;
    full_rate               = 1'b0;
    for (int bank = 0; bank < 2; bank++) begin
      bank_groups[bank] = 0;
      bank_ready[bank]  = 1'b0;
      for (int group = 0; group < BANK_GROUPS; group++) begin
        bank_width[bank][group] = 0;
      end
    end
  endtask

  // ===========================================================================
  // Job fields
  // ===========================================================================

  function automatic int field_k_blocks(logic [31:0] value);
    return int'(value[2:0]) + 1;
  endfunction

  function automatic int field_groups(logic [31:0] value);
    return int'(value[5:4]) + 1;
  endfunction

  function automatic int job_k_blocks(int job);
    return field_k_blocks(job_register[job]);
  endfunction

  function automatic int job_groups(int job);
    return field_groups(job_register[job]);
  endfunction

  function automatic int job_bank(int job);
    return int'(job_register[job][8]);
  endfunction

  function automatic bit job_drain(int job);
    return job_register[job][13];
  endfunction

  function automatic int job_beats(int job);
    return job_sets[job] * TILES * job_k_blocks(job);
  endfunction

  function automatic int job_words(int job);
    return job_drain(job) ? job_sets[job] * TILES * job_groups(job) : 0;
  endfunction

  function automatic logic [31:0] job_value(int job, int bank);
    logic [31:0] value;
    value    = job_register[job];
    value[8] = bank[0];
    return value;
  endfunction

  // Smallest two's-complement width of one weight
  function automatic int weight_width(logic [7:0] weight);
    int magnitude;
    int width;
    magnitude = weight[7] ? int'(~weight) : int'(weight);
    width     = 1;
    while (magnitude >= (1 << (width - 1))) begin
      width++;
    end
    return width;
  endfunction

  // Width of the group whose first beat is weight_memory[first]; the bounds
  // are variables so that the loops are not unrolled at every caller
  function automatic int group_width(int first);
    int width;
    int weight;
    width = 1;
    for (int beat = first; beat < first + beats_per_group; beat++) begin
      for (int index = 0; index < weights_per_beat; index++) begin
        weight = weight_width(weight_memory[beat][8 * index +: 8]);
        if (weight > width) begin
          width = weight;
        end
      end
    end
    return width;
  endfunction

  // ===========================================================================
  // Case files
  // ===========================================================================

  task automatic read_case_files(string name);
    string       folder;
    int          position;
    int          weight_position;
    int          activation_position;
    int          result_position;
    int          figure;
    int          cycles;
    int          set_cycles;
    logic [31:0] op;

    case_name = name;
    folder    = {"tests/cases/", name, "/"};
    for (int i = 0; i < 4; i++) begin
      count_memory[i] = 'x;
    end
    $readmemh({folder, "counts.hex"}, count_memory);
    if ($isunknown(count_memory[0]) || count_memory[0] == 0) begin
      fail($sformatf("case %s: counts.hex is missing or empty", name));
    end
    if (count_memory[0] > OP_DEPTH || count_memory[1] > WEIGHT_DEPTH
        || count_memory[2] > ACTIVATION_DEPTH || count_memory[3] > RESULT_DEPTH) begin
      fail($sformatf("case %s is larger than the bench's memories", name));
    end
    $readmemh({folder, "ops.hex"}, op_memory, 0, count_memory[0] - 1);
    $readmemh({folder, "weights.hex"}, weight_memory, 0, count_memory[1] - 1);
    $readmemh({folder, "acts.hex"}, activation_memory, 0, count_memory[2] - 1);
    if (count_memory[3] > 0) begin
      $readmemh({folder, "results.hex"}, result_memory, 0, count_memory[3] - 1);
      $readmemh({folder, "last.hex"}, last_memory, 0, count_memory[3] - 1);
    end

    // Operations
    step_count          = 0;
    load_count          = 0;
    job_count           = 0;
    position            = 0;
    weight_position     = 0;
    activation_position = 0;
    result_position     = 0;
    figure              = -1;
    cycles              = -1;
    set_cycles          = -1;
    forever begin
      op = op_memory[position];
      position++;
      if (op == 32'h0) begin
        break;
      end
      case (op[31:28])
        4'h1: begin
          load_bank[load_count]   = int'(op[0]);
          load_groups[load_count] = int'(op[13:8]);
          load_offset[load_count] = weight_position;
          for (int group = 0; group < load_groups[load_count]; group++) begin
            load_width[load_count][group] = group_width(weight_position + WEIGHT_BEATS * group);
          end
          weight_position += WEIGHT_BEATS * load_groups[load_count];
          step_kind[step_count] = STEP_LOAD;
          step_item[step_count] = load_count;
          step_count++;
          load_count++;
        end
        4'h2: begin
          job_register[job_count]          = {18'h0, op[13:0]};
          job_sets[job_count]              = int'(op_memory[position]);
          position++;
          job_activation_offset[job_count] = activation_position;
          job_result_offset[job_count]     = result_position;
          job_figure[job_count]            = figure;
          job_cycles[job_count]            = cycles;
          job_set_cycles[job_count]        = set_cycles;
          figure                           = -1;
          cycles                           = -1;
          set_cycles                       = -1;
          activation_position += job_beats(job_count);
          result_position     += job_words(job_count);
          step_kind[step_count] = STEP_JOB;
          step_item[step_count] = job_count;
          step_count++;
          job_count++;
        end
        4'h3: begin
          figure = int'(op[27:0]);
        end
        4'h4: begin
          cycles = int'(op[27:0]);
        end
        4'h5: begin
          set_cycles = int'(op[27:0]);
        end
        default: begin
          fail($sformatf("case %s: unknown operation word %h", name, op));
        end
      endcase
      if (load_count >= LOAD_DEPTH || job_count >= JOB_DEPTH || position >= OP_DEPTH) begin
        fail($sformatf("case %s has more operations than the bench holds", name));
      end
    end
    if (position != count_memory[0] || weight_position != count_memory[1]
        || activation_position != count_memory[2] || result_position != count_memory[3]) begin
      fail($sformatf("case %s: operations use %0d/%0d/%0d/%0d words, counts.hex says %0d/%0d/%0d/%0d", name,
                     position, weight_position, activation_position, result_position,
                     count_memory[0], count_memory[1], count_memory[2], count_memory[3]));
    end
    note($sformatf("case %s: %0d loads, %0d jobs, %0d weight beats, %0d activation beats, %0d result words",
                   name, load_count, job_count, weight_position, activation_position, result_position));
  endtask

  // One process reads the case files
  bit    case_request;
  string case_request_name;

  initial begin : case_reader_process
    case_request = 1'b0;
    forever begin
      wait (case_request);
      read_case_files(case_request_name);
      case_request = 1'b0;
    end
  end

  task automatic read_case(string name);
    case_request_name = name;
    case_request      = 1'b1;
    wait (!case_request);
  endtask

  // ===========================================================================
  // Stream offers
  // ===========================================================================

  task automatic prepare_weights(int load);
    if (weight_prepared_load == load) begin
      return;
    end
    weight_range_offset.push_back(load_offset[load]);
    weight_range_length.push_back(WEIGHT_BEATS * load_groups[load]);
    weight_prepared_load = load;
  endtask

  task automatic prepare_activations(int job);
    if (activation_prepared_job == job) begin
      return;
    end
    activation_range_offset.push_back(job_activation_offset[job]);
    activation_range_length.push_back(job_beats(job));
    activation_range_set_beats.push_back(TILES * job_k_blocks(job));
    activation_prepared_job = job;
  endtask

  // ===========================================================================
  // Reports
  // ===========================================================================

  // Polls IRQ_STATUS until a bit of mask is set
  task automatic wait_report(logic [31:0] mask, int timeout_cycles, string what, output logic [31:0] value);
    longint deadline;
    deadline = clk_cycle + timeout_cycles;
    forever begin
      read_register(ADDR_IRQ_STATUS, value);
      if ((value & mask) != 0) begin
        return;
      end
      if (clk_cycle > deadline) begin
        fail($sformatf("%s: no report in IRQ_STATUS within %0d clk cycles (IRQ_STATUS %h)",
                       what, timeout_cycles, value));
      end
    end
  endtask

  task automatic check_status(logic [31:0] expected, logic [31:0] mask, string what);
    read_expect(ADDR_STATUS, expected, mask, {what, ": STATUS"});
  endtask

  function automatic logic [31:0] expected_bank_status();
    return {28'h0, bank_ready[1], bank_ready[0], 2'b00};
  endfunction

  function automatic logic [31:0] expected_bank_groups();
    return {18'h0, bank_ready[1] ? 6'(bank_groups[1]) : 6'h0, 2'b00, bank_ready[0] ? 6'(bank_groups[0]) : 6'h0};
  endfunction

  // ===========================================================================
  // Loads
  // ===========================================================================

  task automatic issue_load(int load, int bank, int offer_cycles, int expected, output int response);
    prepare_weights(load);
    if (offer_cycles > 0) begin
      clk_wait(offer_cycles);
    end
    load_hook_armed = 1'b1;
    load_hook_fired = 1'b0;
    load_hook_beats = WEIGHT_BEATS * load_groups[load];
    axi_write(ADDR_LOAD, {18'h0, 6'(load_groups[load]), 7'h0, bank[0]}, 4'hF, response);
    load_hook_armed = 1'b0;
    if (response == RESP_OKAY) begin
      loads_unreported++;
      weight_prepared_load = -1;
      bank_ready[bank]     = 1'b0;
    end else if (response == RESP_SLVERR && load_hook_fired) begin
      weight_allowed -= load_hook_beats;
      if (weight_taken > weight_allowed) begin
        fail("weight beats taken for a refused LOAD");
      end
    end
    if (expected != RESP_LOST && response != expected) begin
      fail($sformatf("LOAD of bank %0d with %0d groups gave %s, expected %s", bank, load_groups[load],
                     response_name(response), response_name(expected)));
    end
  endtask

  task automatic finish_load(int load, int bank);
    logic [31:0] value;
    wait_report(IRQ_LOAD_BITS, 2000 + 40 * WEIGHT_BEATS * load_groups[load], "load", value);
    if ((value & IRQ_LOAD_BITS) != IRQ_LOAD_DONE) begin
      fail($sformatf("load of bank %0d ended with IRQ_STATUS %h, expected LOAD_DONE alone", bank, value));
    end
    if (weight_taken != weight_allowed) begin
      fail($sformatf("LOAD_DONE with %0d of the load's weight beats not taken", weight_allowed - weight_taken));
    end
    write_expect(ADDR_IRQ_STATUS, IRQ_LOAD_DONE, RESP_OKAY, "clearing LOAD_DONE");
    loads_unreported--;
    bank_ready[bank]  = 1'b1;
    bank_groups[bank] = load_groups[load];
    for (int group = 0; group < BANK_GROUPS; group++) begin
      bank_width[bank][group] = (group < load_groups[load]) ? load_width[load][group] : 0;
    end
    check_status(32'h4 << bank, 32'h0000_0002 | (32'h4 << bank), "after LOAD_DONE");
    read_expect(ADDR_BANK_GROUPS, {18'h0, 6'(load_groups[load]), 2'b00, 6'(load_groups[load])},
                bank ? 32'h0000_3F00 : 32'h0000_003F, "after LOAD_DONE: BANK_GROUPS");
  endtask

  task automatic do_load(int load, int bank, int offer_cycles);
    int response;
    issue_load(load, bank, offer_cycles, RESP_OKAY, response);
    finish_load(load, bank);
  endtask

  // ===========================================================================
  // Jobs
  // ===========================================================================

  task automatic set_job_registers(int job, int bank);
    if (model_job != job_value(job, bank)) begin
      write_expect(ADDR_JOB, job_value(job, bank), RESP_OKAY, "JOB");
    end
    if (model_pixel_sets != job_sets[job]) begin
      write_expect(ADDR_PIXEL_SETS, job_sets[job], RESP_OKAY, "PIXEL_SETS");
    end
  endtask

  task automatic arm_start(int job);
    start_hook_armed         = 1'b1;
    start_hook_fired         = 1'b0;
    start_hook_beats         = job_beats(job);
    start_hook_result_offset = job_result_offset[job];
    start_hook_result_length = job_words(job);
    start_hook_groups        = job_groups(job);
    start_hook_job           = job;
  endtask

  // Bookkeeping after the response of a START that the hook saw
  task automatic settle_start(int job, int response);
    start_hook_armed = 1'b0;
    if (!start_hook_fired) begin
      return;
    end
    if (response == RESP_OKAY || response == RESP_LOST) begin
      job_serial = start_hook_serial;
      job_start_cycle[job_serial % JOB_DEPTH] = start_hook_clk_cycle;
      activation_prepared_job = -1;
      if (response == RESP_OKAY) begin
        jobs_unreported++;
      end
    end else begin
      activation_allowed -= start_hook_beats;
      if (start_hook_result_length > 0) begin
        void'(result_range_offset.pop_back());
        void'(result_range_length.pop_back());
        void'(result_range_groups.pop_back());
        void'(result_range_serial.pop_back());
      end
      if (activation_taken > activation_allowed) begin
        fail("activation beats taken for a refused START");
      end
    end
  endtask

  task automatic issue_start(int job, int bank, int offer_cycles, int expected, output int response);
    set_job_registers(job, bank);
    prepare_activations(job);
    if (offer_cycles > 0) begin
      clk_wait(offer_cycles);
    end
    arm_start(job);
    axi_write(ADDR_CONTROL, 32'h1, 4'hF, response);
    settle_start(job, response);
    if (expected != RESP_LOST && response != expected) begin
      fail($sformatf("START of case job %0d gave %s, expected %s", job, response_name(response),
                     response_name(expected)));
    end
  endtask

  // check_beats is 0 when a later START may already be running
  task automatic finish_job(int job, bit check_beats = 1'b1);
    logic [31:0] value;
    int          timeout;
    timeout = 4000 + 40 * job_sets[job] * (64 + TILES * job_k_blocks(job) + TILES * job_groups(job));
    wait_report(IRQ_JOB_BITS, timeout, $sformatf("job %0d", job_serial), value);
    if ((value & IRQ_JOB_BITS) != IRQ_JOB_DONE) begin
      fail($sformatf("job %0d ended with IRQ_STATUS %h, expected JOB_DONE alone", job_serial, value));
    end
    if (check_beats && activation_taken != activation_allowed) begin
      fail($sformatf("JOB_DONE with %0d of the job's activation beats not taken", activation_allowed - activation_taken));
    end
    write_expect(ADDR_IRQ_STATUS, IRQ_JOB_DONE, RESP_OKAY, "clearing JOB_DONE");
    jobs_unreported--;
    if (check_beats) begin
      check_status(32'h0, 32'h0000_0001, "after JOB_DONE");
    end
  endtask

  task automatic do_job(int job, int bank, int offer_cycles);
    int response;
    issue_start(job, bank, offer_cycles, RESP_OKAY, response);
    finish_job(job);
  endtask

  task automatic drain_results(int timeout_cycles, string what);
    longint deadline;
    clk_align();
    deadline = clk_cycle + timeout_cycles;
    while (results_pending() != 0) begin
      if (clk_cycle > deadline) begin
        fail($sformatf("%s: %0d result words not sent within %0d clk cycles", what, results_pending(), timeout_cycles));
      end
      @(clk_tick);
    end
  endtask

  // Planes of one pixel set, with K-blocks under 8 planes stretched to 8
  function automatic int stretched_set_cycles(int job, int bank);
    int total;
    int planes;
    total = 0;
    for (int block = 0; block < job_k_blocks(job); block++) begin
      planes = 0;
      for (int group = 0; group < job_groups(job); group++) begin
        planes += bank_width[bank][block * job_groups(job) + group];
      end
      total += (planes < 8) ? 8 : planes;
    end
    return total;
  endfunction

  function automatic int ideal_set_cycles(int job, int bank);
    int total;
    total = 0;
    for (int group = 0; group < job_k_blocks(job) * job_groups(job); group++) begin
      total += bank_width[bank][group];
    end
    return total;
  endfunction

  // With both streams at full rate, a set of 64 planes or more leaves every set-time
  task automatic check_set_rate(longint serial, int job, int bank);
    longint ends [$];
    int     set_cycles;
    longint span;
    longint bound;

    if (job_figure[job] >= 0 && job_figure[job] != ideal_set_cycles(job, bank) * job_sets[job]) begin
      fail($sformatf("case job %0d: ideal_cycles %0d differs from the widths of its weights (%0d)", job,
                     job_figure[job], ideal_set_cycles(job, bank) * job_sets[job]));
    end
    set_cycles = stretched_set_cycles(job, bank);
    if (!full_rate || !job_drain(job) || job_sets[job] < 4 || set_cycles < 64) begin
      return;
    end
    foreach (set_end_serial[i]) begin
      if (set_end_serial[i] == serial) begin
        ends.push_back(set_end_cycle[i]);
      end
    end
    if (ends.size() != job_sets[job]) begin
      fail($sformatf("job %0d: %0d words with res_last for %0d pixel sets", serial, ends.size(), job_sets[job]));
    end
    span  = ends[job_sets[job] - 1] - ends[1];
    bound = longint'(set_cycles) * (job_sets[job] - 2) + 16;
    note($sformatf("job %0d: pixel sets 1 to %0d ended %0d clk cycles apart, %0d planes a set",
                   serial, job_sets[job] - 1, span, set_cycles));
    if (span > bound) begin
      fail($sformatf("job %0d stalled: pixel sets 1 to %0d took %0d clk cycles, over %0d planes a set plus 16",
                     serial, job_sets[job] - 1, span, set_cycles));
    end
  endtask

  // Every LOAD and job of the case, in order
  task automatic run_case(int offer_cycles);
    int     item;
    int     banks [$];
    int     words;

    words = 0;
    case_serials.delete();
    case_jobs.delete();
    for (int step = 0; step < step_count; step++) begin
      item = step_item[step];
      if (step_kind[step] == STEP_LOAD) begin
        do_load(item, load_bank[item], offer_cycles);
      end else begin
        do_job(item, job_bank(item), offer_cycles);
        case_serials.push_back(job_serial);
        case_jobs.push_back(item);
        banks.push_back(job_bank(item));
        words += job_words(item);
      end
    end
    drain_results(20000 + 40 * results_pending(), {"case ", case_name});
    foreach (case_serials[i]) begin
      check_set_rate(case_serials[i], case_jobs[i], banks[i]);
      check_job_cycles(case_serials[i], case_jobs[i]);
    end
    note($sformatf("case %s passed: %0d jobs, %0d result words checked", case_name, case_jobs.size(), words));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // A point away from the sample and drive times of both clocks
  task automatic quiet_point();
    realtime clk_phase;
    realtime aclk_phase;
    forever begin
      clk_phase  = $realtime - clk_edge_time;
      aclk_phase = $realtime - aclk_edge_time;
      if (clk_phase > 0.25 * clk_period && clk_phase < 0.75 * clk_period
          && aclk_phase > 0.25 * aclk_period && aclk_phase < 0.75 * aclk_period) begin
        return;
      end
      #(0.017);
    end
  endtask

  task automatic on_clk_reset();
    // Words at the result port are lost, and no beat is taken from now on
    result_range_offset.delete();
    result_range_length.delete();
    result_range_groups.delete();
    result_range_serial.delete();
    result_range_position    = 0;
    partial_active           = 1'b0;
    activation_allowed       = activation_taken;
    weight_allowed           = weight_taken;
    activation_flush_request = 1'b1;
    weight_flush_request     = 1'b1;
    activation_prepared_job  = -1;
    weight_prepared_load     = -1;
    bank_ready[0]            = 1'b0;
    bank_ready[1]            = 1'b0;
  endtask

  task automatic on_aclk_reset();
    longint serial;
    model_job        = 32'h0;
    model_pixel_sets = 32'h1;
    model_load       = 32'h0;
    model_irq_enable = 32'h0;
    irq_enable_age   = 0;
    jobs_unreported  = 0;
    loads_unreported = 0;
    bank_ready[0]    = 1'b0;
    bank_ready[1]    = 1'b0;

    // Only the last job's words may stop short, at a whole pixel set
    partial_active = 1'b0;
    if (result_range_serial.size() != 0) begin
      serial = result_range_serial[result_range_serial.size() - 1];
      partial_active     = 1'b1;
      partial_serial     = serial;
      partial_sets_limit = 0;
      fork
        begin
          int job;
          repeat (3) @(clk_tick);
          job = serial_job[serial % JOB_DEPTH];
          partial_sets_limit = int'((activation_taken - serial_activation_base[serial % JOB_DEPTH])
                                    / (TILES * job_k_blocks(job)));
        end
      join_none
    end

    // The clk side stops taking beats within 3 clk cycles
    fork
      begin
        repeat (4) @(clk_tick);
        activation_flush_request = 1'b1;
        weight_flush_request     = 1'b1;
        activation_prepared_job  = -1;
        weight_prepared_load     = -1;
      end
    join_none
  endtask

  function automatic string reset_name(int kind);
    case (kind)
      RESET_CLK:  return "rst_n";
      RESET_ACLK: return "aresetn";
      default:    return "rst_n and aresetn";
    endcase
  endfunction

  task automatic assert_reset(int kind);
    quiet_point();
    if (kind & RESET_CLK) begin
      rst_n = 1'b0;
      clk_reset_assert_time = $realtime;
      on_clk_reset();
    end
    if (kind & RESET_ACLK) begin
      aresetn = 1'b0;
      aclk_reset_assert_time = $realtime;
      on_aclk_reset();
    end
    note({"reset asserted: ", reset_name(kind)});
  endtask

  // Each reset held for its length from one assertion
  task automatic release_resets(int kind, int clk_cycles, int aclk_cycles);
    fork
      begin
        if (kind & RESET_CLK) begin
          #(clk_cycles * clk_period);
          rst_n = 1'b1;
          clk_reset_release_time = $realtime;
        end
      end
      begin
        if (kind & RESET_ACLK) begin
          #(aclk_cycles * aclk_period);
          aresetn = 1'b1;
          aclk_reset_release_time = $realtime;
        end
      end
    join
  endtask

  task automatic pulse_reset(int kind, int clk_cycles, int aclk_cycles);
    assert_reset(kind);
    release_resets(kind, clk_cycles, aclk_cycles);
  endtask

  // Closes the words of a job cut off by aresetn
  task automatic close_partial_results();
    int words_per_set;
    int received;
    if (!partial_active) begin
      return;
    end
    partial_active = 1'b0;
    while (result_range_serial.size() != 0 && result_range_serial[0] != partial_serial) begin
      fail($sformatf("words of job %0d, finished before aresetn, were not all sent", result_range_serial[0]));
    end
    if (result_range_serial.size() == 0) begin
      return;
    end
    words_per_set = TILES * result_range_groups[0];
    received      = result_range_position;
    if (received % words_per_set != 0) begin
      fail($sformatf("job %0d cut off by aresetn sent %0d words, not whole pixel sets of %0d",
                     partial_serial, received, words_per_set));
    end
    if (received / words_per_set > partial_sets_limit) begin
      fail($sformatf("job %0d cut off by aresetn sent %0d pixel sets, but only %0d had all their activations",
                     partial_serial, received / words_per_set, partial_sets_limit));
    end
    note($sformatf("job %0d cut off by aresetn sent %0d whole pixel sets", partial_serial, received / words_per_set));
    void'(result_range_offset.pop_front());
    void'(result_range_length.pop_front());
    void'(result_range_groups.pop_front());
    void'(result_range_serial.pop_front());
    result_range_position = 0;
  endtask

  // ===========================================================================
  // Power-up and end of run
  // ===========================================================================

  // Both resets from time 0, each released at or near its minimum length
  task automatic check_idle_ports(int cycles, string what);
    clk_align();
    repeat (cycles) begin
      @(clk_tick);
      if (sampled_wt_ready !== 1'b0 || sampled_act_ready !== 1'b0 || sampled_res_valid !== 1'b0) begin
        fail($sformatf("%s: wt_ready %b act_ready %b res_valid %b with no load or job", what,
                       sampled_wt_ready, sampled_act_ready, sampled_res_valid));
      end
    end
  endtask

  task automatic check_idle_registers(string what);
    check_status(expected_bank_status(), 32'h0000_001F, what);
    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ": IRQ_STATUS"});
    read_expect(ADDR_BANK_GROUPS, expected_bank_groups(), 32'hFFFF_FFFF, {what, ": BANK_GROUPS"});
    check_register_model(what);
  endtask

  task automatic power_up();
    int clk_cycles;
    int aclk_cycles;
    clk_cycles  = RST_N_CYCLES + (random_percent(50) ? 0 : random_range(1, 20));
    aclk_cycles = ARESETN_CYCLES + (random_percent(50) ? 0 : random_range(1, 10));
    fork
      begin
        while (clk_cycle < clk_cycles) begin
          @(clk_tick);
        end
        #(0.25 * clk_period);
        rst_n = 1'b1;
        clk_reset_release_time = $realtime;
      end
      begin
        while (aclk_cycle < aclk_cycles) begin
          @(aclk_tick);
        end
        #(0.25 * aclk_period);
        aresetn = 1'b1;
        aclk_reset_release_time = $realtime;
      end
    join
    note($sformatf("power-up resets released after %0d clk and %0d aclk cycles", clk_cycles, aclk_cycles));

    // No job or load runs after the power-up resets
    check_idle_ports(100, "after power-up");
    check_idle_registers("after power-up");
  endtask

  task automatic final_checks();
    logic [31:0] value;
    drain_results(20000, "end of run");
    close_partial_results();
    clk_wait(50);
    if (results_pending() != 0) begin
      fail("result words still expected at the end of the run");
    end
    read_register(ADDR_IRQ_STATUS, value);
    if ((value & IRQ_JOB_BITS) != 0 && jobs_unreported == 0) begin
      fail($sformatf("job report %h at the end of the run with no job running", value));
    end
    if ((value & IRQ_LOAD_BITS) != 0 && loads_unreported == 0) begin
      fail($sformatf("load report %h at the end of the run with no load running", value));
    end
    note($sformatf("%0d weight beats, %0d activation beats and %0d result words moved",
                   weight_taken, activation_taken, result_received));
  endtask
