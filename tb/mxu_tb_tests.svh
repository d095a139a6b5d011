// ---------------------------------------------------------------------------
// mxu_tb_tests.svh
// Test runs selected by +test
// ---------------------------------------------------------------------------

  // ===========================================================================
  // Streams at full rate
  // ===========================================================================

  task automatic set_full_rate();
    full_rate               = 1'b1;
    weight_gap_percent      = 0;
    activation_gap_percent  = 0;
    result_ready_mode       = READY_HIGH;
    weight_timing_check     = 1'b1;
    activation_timing_check = 1'b1;
  endtask

  task automatic set_back_pressure(int weight_gap, int activation_gap, int ready_percent);
    full_rate               = 1'b0;
    weight_gap_percent      = weight_gap;
    activation_gap_percent  = activation_gap;
    result_ready_mode       = READY_RANDOM;
    result_ready_percent    = ready_percent;
    weight_timing_check     = 1'b0;
    activation_timing_check = 1'b0;
  endtask

  // Sustained workload: clk cycles from the START write's address and data
  // handshake to the last result word taken
  task automatic test_workload();
    longint first_start;
    longint last_word;
    longint ideal;
    longint serials [$];
    int     item;

    read_case("workload");
    set_full_rate();
    axi_random  = 1'b0;
    ideal       = 0;
    first_start = -1;
    last_word   = 0;

    for (int step = 0; step < step_count; step++) begin
      item = step_item[step];
      if (step_kind[step] == STEP_LOAD) begin
        do_load(item, load_bank[item], 0);
      end else begin
        do_job(item, job_bank(item), 4);
        if (job_figure[item] >= 0) begin
          serials.push_back(job_serial);
          ideal += job_figure[item];
          if (first_start < 0) begin
            first_start = job_start_cycle[job_serial % JOB_DEPTH];
          end
        end
        drain_results(20000 + 40 * results_pending(), "workload");
        check_set_rate(job_serial, item, job_bank(item));
        check_job_cycles(job_serial, item);
      end
    end
    if (serials.size() == 0) begin
      fail("the workload case has no job with an ideal_cycles figure");
    end
    foreach (serials[i]) begin
      if (job_last_word_cycle[serials[i] % JOB_DEPTH] > last_word) begin
        last_word = job_last_word_cycle[serials[i] % JOB_DEPTH];
      end
    end
    $display("FIGURE ideal_cycles %0d", ideal);
    $display("FIGURE cycles %0d", last_word - first_start);
    note($sformatf("plane rate %0.4f", real'(ideal) / real'(last_word - first_start)));
  endtask

  // Back-to-back pixel sets at every width 2: no stall beyond the latency
  task automatic test_drain();
    read_case("drain_w2");
    set_full_rate();
    axi_random = 1'b0;
    run_case(4);
    for (int i = 0; i < case_jobs.size(); i++) begin
      note($sformatf("job %0d: %0d clk cycles from START to the last word, %0d planes",
                     case_serials[i], job_last_word_cycle[case_serials[i] % JOB_DEPTH]
                     - job_start_cycle[case_serials[i] % JOB_DEPTH], job_figure[case_jobs[i]]));
    end
  endtask

  task automatic test_widths();
    int earlier_checks;
    set_full_rate();
    axi_random = 1'b1;
    read_case("widths");
    earlier_checks = cycle_checks;
    run_case(2);
    require_cycle_checks(earlier_checks, "case widths");
    read_case("cycles");
    earlier_checks = cycle_checks;
    run_case(2);
    require_cycle_checks(earlier_checks, "case cycles");
  endtask

  task automatic test_saturation();
    read_case("carry");
    set_full_rate();
    axi_random = 1'b1;
    run_case(0);
    read_case("saturation");
    axi_random = 1'b0;
    run_case(0);
  endtask

  task automatic test_backpressure();
    string names [4];
    names[0] = "small";
    names[1] = "carry";
    names[2] = "outbuf";
    names[3] = "widths";
    axi_random = 1'b1;
    foreach (names[i]) begin
      read_case(names[i]);
      set_back_pressure(random_range(10, 60), random_range(10, 60), random_range(20, 80));
      note($sformatf("gaps: weights %0d%%, activations %0d%%; res_ready %0d%%",
                     weight_gap_percent, activation_gap_percent, result_ready_percent));
      run_case(random_range(0, 8));
    end
  endtask

  // ===========================================================================
  // Output buffer with res_ready low for long stretches
  // ===========================================================================

  task automatic test_outbuf();
    int          item;
    int          response;
    logic [31:0] value;

    read_case("outbuf");
    set_full_rate();
    full_rate  = 1'b0;
    axi_random = 1'b1;
    for (int step = 0; step < step_count; step++) begin
      item = step_item[step];
      if (step_kind[step] == STEP_LOAD) begin
        do_load(item, load_bank[item], 0);
        continue;
      end

      // Eight regions fill; a ninth set must wait for one to be read
      result_ready_mode = READY_LOW;
      issue_start(item, job_bank(item), 2, RESP_OKAY, response);
      clk_wait(1200);
      if (job_sets[item] > 8) begin
        read_register(ADDR_IRQ_STATUS, value);
        if ((value & IRQ_JOB_BITS) != 0) begin
          fail($sformatf("job %0d reported %h with res_ready held low and %0d pixel sets for 8 output regions",
                         job_serial, value, job_sets[item]));
        end
      end
      result_ready_mode       = READY_STRETCHES;
      result_stretch_level    = 1'b1;
      result_stretch_left     = random_range(1, 60);
      result_stretch_low_max  = 500;
      result_stretch_high_max = 120;
      finish_job(item);
      drain_results(60000, "outbuf");
      note($sformatf("job %0d: %0d pixel sets at %0d channel groups checked", job_serial,
                     job_sets[item], job_groups(item)));
    end
  endtask

  // ===========================================================================
  // Registers, responses and refused writes
  // ===========================================================================

  task automatic check_irq_low(string what);
    aclk_wait(3);
    if (sampled_irq !== 1'b0) begin
      fail($sformatf("%s: irq %b, expected 0", what, sampled_irq));
    end
  endtask

  task automatic test_regs();
    logic [7:0]  unmapped [17];
    logic [3:0]  strobes [9];
    logic [31:0] value;
    int          response;

    read_case("small");
    axi_random = 1'b1;
    unmapped = '{8'h24, 8'h28, 8'h2C, 8'h30, 8'h3C, 8'h40, 8'h80, 8'hC4, 8'hFC,
                 8'h01, 8'h02, 8'h03, 8'h05, 8'h0E, 8'h13, 8'h1F, 8'h21};
    strobes  = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h7, 4'hB, 4'hD, 4'hE};

    // Beats on both streams from here on; no LOAD or START takes them yet
    prepare_weights(0);
    prepare_activations(0);

    // Addresses outside the map
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], value, response);
      if (response != RESP_SLVERR) begin
        fail($sformatf("read of unmapped address %h gave %s", unmapped[i], response_name(response)));
      end
      write_expect(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR, "unmapped address");
    end
    check_idle_registers("after unmapped accesses");

    // Writes with any strobe low
    foreach (strobes[i]) begin
      write_strobe_expect(ADDR_IRQ_ENABLE, 32'hF, strobes[i], RESP_SLVERR, "strobe low");
      write_strobe_expect(ADDR_JOB, 32'h3137, strobes[i], RESP_SLVERR, "strobe low");
      write_strobe_expect(ADDR_PIXEL_SETS, 32'h55, strobes[i], RESP_SLVERR, "strobe low");
      write_strobe_expect(ADDR_LOAD, 32'h0101, strobes[i], RESP_SLVERR, "strobe low");
      write_strobe_expect(ADDR_IRQ_STATUS, 32'hF, strobes[i], RESP_SLVERR, "strobe low");
      write_strobe_expect(ADDR_CONTROL, 32'h1, strobes[i], RESP_SLVERR, "strobe low");
    end
    check_idle_registers("after writes with a strobe low");

    // Read-only registers, reserved bits and write-one-to-clear
    write_expect(ADDR_ID, 32'hFFFF_FFFF, RESP_OKAY, "write to ID");
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, RESP_OKAY, "write to STATUS");
    write_expect(ADDR_BANK_GROUPS, 32'hFFFF_FFFF, RESP_OKAY, "write to BANK_GROUPS");
    write_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, RESP_OKAY, "write to IRQ_STATUS");
    write_expect(ADDR_CONTROL, 32'hFFFF_FFFE, RESP_OKAY, "write of 0 to START");
    write_expect(ADDR_JOB, 32'hFFFF_FFFF, RESP_OKAY, "JOB with reserved bits");
    write_expect(ADDR_PIXEL_SETS, 32'hFFFF_FFFF, RESP_OKAY, "PIXEL_SETS with reserved bits");
    write_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, RESP_OKAY, "IRQ_ENABLE with reserved bits");
    check_idle_registers("after reserved bits");
    check_irq_low("IRQ_ENABLE 0xF with IRQ_STATUS 0");

    // Refused LOADs
    write_expect(ADDR_LOAD, 32'h0000_0000, RESP_SLVERR, "LOAD of 0 groups");
    write_expect(ADDR_LOAD, 32'h0000_2100, RESP_SLVERR, "LOAD of 33 groups");
    write_expect(ADDR_LOAD, 32'h0000_3F01, RESP_SLVERR, "LOAD of 63 groups");
    write_expect(ADDR_LOAD, 32'hFFFF_C0FF, RESP_SLVERR, "LOAD of 0 groups with reserved bits");
    check_idle_registers("after refused LOADs");

    // Refused START: bank not ready
    write_expect(ADDR_JOB, job_value(0, 0), RESP_OKAY, "JOB");
    write_expect(ADDR_PIXEL_SETS, 32'h1, RESP_OKAY, "PIXEL_SETS");
    write_expect(ADDR_CONTROL, 32'h1, RESP_SLVERR, "START with no bank ready");

    // A LOAD with reserved bits set, held in progress by withholding its beats
    weight_gap_percent = 100;
    load_hook_armed    = 1'b1;
    load_hook_fired    = 1'b0;
    load_hook_beats    = WEIGHT_BEATS * load_groups[0];
    axi_write(ADDR_LOAD, 32'hFFFF_C0FE | (32'(load_groups[0]) << 8), 4'hF, response);
    load_hook_armed = 1'b0;
    if (response != RESP_OKAY) begin
      fail($sformatf("LOAD with reserved bits gave %s", response_name(response)));
    end
    loads_unreported++;
    weight_prepared_load = -1;
    read_expect(ADDR_LOAD, 32'(load_groups[0]) << 8, 32'hFFFF_FFFF, "LOAD read back");
    check_status(32'h2, 32'h1F, "during a load");
    write_expect(ADDR_LOAD, 32'h0000_0101, RESP_SLVERR, "LOAD while LOADING");
    write_expect(ADDR_CONTROL, 32'h1, RESP_SLVERR, "START on the bank being loaded");
    check_register_model("during a load");
    weight_gap_percent = 0;
    finish_load(0, 0);

    // Refused STARTs on a ready bank of one group
    write_expect(ADDR_PIXEL_SETS, 32'h0, RESP_OKAY, "PIXEL_SETS 0");
    write_expect(ADDR_CONTROL, 32'h1, RESP_SLVERR, "START with PIXEL_SETS 0");
    write_expect(ADDR_PIXEL_SETS, 32'h2, RESP_OKAY, "PIXEL_SETS 2");
    write_expect(ADDR_JOB, 32'h0000_1000, RESP_OKAY, "JOB with CLEAR alone");
    write_expect(ADDR_CONTROL, 32'h1, RESP_SLVERR, "START of 2 pixel sets with CLEAR alone");
    write_expect(ADDR_JOB, 32'h0000_2000, RESP_OKAY, "JOB with DRAIN alone");
    write_expect(ADDR_CONTROL, 32'h1, RESP_SLVERR, "START of 2 pixel sets with DRAIN alone");
    write_expect(ADDR_JOB, 32'h0000_0000, RESP_OKAY, "JOB without CLEAR and DRAIN");
    write_expect(ADDR_CONTROL, 32'h1, RESP_SLVERR, "START of 2 pixel sets without CLEAR and DRAIN");
    write_expect(ADDR_PIXEL_SETS, 32'h1, RESP_OKAY, "PIXEL_SETS 1");
    write_expect(ADDR_JOB, 32'h0000_3001, RESP_OKAY, "JOB of 2 K-blocks");
    write_expect(ADDR_CONTROL, 32'h1, RESP_SLVERR, "START of 2 K-blocks on a bank of 1 group");
    write_expect(ADDR_JOB, 32'h0000_3010, RESP_OKAY, "JOB of 2 channel groups");
    write_expect(ADDR_CONTROL, 32'h1, RESP_SLVERR, "START of 2 channel groups on a bank of 1 group");
    write_expect(ADDR_JOB, 32'h0000_3100, RESP_OKAY, "JOB on bank 1");
    write_expect(ADDR_CONTROL, 32'h1, RESP_SLVERR, "START on bank 1, not ready");
    check_status(32'h4, 32'h1F, "after refused STARTs");
    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, "after refused STARTs: IRQ_STATUS");

    // Activations offered since the start of the run have waited for START
    clk_wait(50);
    if (activation_taken != 0) begin
      fail("activation beats taken before any START");
    end

    // A job held busy by withholding its activations
    write_expect(ADDR_IRQ_ENABLE, IRQ_JOB_DONE | IRQ_LOAD_DONE, RESP_OKAY, "IRQ_ENABLE");
    activation_gap_percent = 100;
    issue_start(0, 0, 0, RESP_OKAY, response);
    check_status(32'h5, 32'h1F, "job running");
    write_expect(ADDR_JOB, 32'h0000_3011, RESP_SLVERR, "JOB while BUSY");
    write_expect(ADDR_PIXEL_SETS, 32'h7, RESP_SLVERR, "PIXEL_SETS while BUSY");
    write_expect(ADDR_CONTROL, 32'h1, RESP_SLVERR, "START while BUSY");
    write_expect(ADDR_LOAD, 32'h0000_0100 | 32'(load_groups[0]) << 8, RESP_SLVERR, "LOAD of the running job's bank");
    check_status(32'h5, 32'h1F, "after a refused LOAD of the running job's bank");

    // A load of the other bank proceeds beside the job
    do_load(0, 1, 0);
    check_status(32'hD, 32'h1F, "job running after a load of the other bank");
    check_register_model("job running");
    activation_gap_percent = 0;
    finish_job(0);
    check_irq_low("after JOB_DONE was cleared");
    drain_results(2000, "job beside a load");

    // The copy in bank 1 gives the same words
    do_job(0, 1, 10);
    drain_results(2000, "job on bank 1");

    // rst_n during a load and a job: LOAD_ABORTED, JOB_ABORTED, registers kept
    write_expect(ADDR_IRQ_ENABLE, 32'hF, RESP_OKAY, "IRQ_ENABLE");
    weight_gap_percent     = 100;
    activation_gap_percent = 100;
    issue_load(0, 0, 0, RESP_OKAY, response);
    issue_start(0, 1, 0, RESP_OKAY, response);
    check_status(32'hB, 32'h1F, "load and job running");
    assert_reset(RESET_CLK);
    fork
      release_resets(RESET_CLK, 40, 0);
      begin
        aclk_wait(5);
        check_status(32'h10, 32'h10, "rst_n asserted");
        write_expect(ADDR_CONTROL, 32'h1, RESP_SLVERR, "START while ENGINE_RESET");
        write_expect(ADDR_LOAD, 32'h0000_0100, RESP_SLVERR, "LOAD while ENGINE_RESET");
      end
    join
    weight_gap_percent     = 0;
    activation_gap_percent = 0;
    aclk_wait(10);
    read_register(ADDR_IRQ_STATUS, value);
    if ((value & 32'hF) != (IRQ_JOB_ABORTED | IRQ_LOAD_ABORTED)) begin
      fail($sformatf("IRQ_STATUS %h after rst_n cut a load and a job, expected JOB_ABORTED and LOAD_ABORTED", value));
    end
    write_expect(ADDR_IRQ_STATUS, IRQ_JOB_ABORTED | IRQ_LOAD_ABORTED, RESP_OKAY, "clearing the aborts");
    jobs_unreported  = 0;
    loads_unreported = 0;
    check_idle_registers("after rst_n alone");
    check_idle_ports(20, "after rst_n alone");

    // The engine runs again
    do_load(0, 0, 3);
    do_job(0, 0, 3);
    drain_results(2000, "job after rst_n");
  endtask

  // ===========================================================================
  // Job-register and START writes in every aclk cycle of a running job
  // ===========================================================================

  task automatic test_busy();
    localparam int KINDS  = 3;
    localparam int WINDOW = 256;
    bit          covered [KINDS][WINDOW];
    logic [7:0]  address;
    logic [31:0] data;
    int          response;
    int          kind;
    longint      busy_edge;
    longint      relative;
    longint      shortest;
    bit          stop;
    bit          done_seen;
    bit          extra_job;
    int          missing;
    int          writes;

    read_case("small");
    axi_random = 1'b0;
    set_full_rate();
    full_rate = 1'b0;
    foreach (covered[k, c]) begin
      covered[k][c] = 1'b0;
    end
    shortest = WINDOW;
    writes   = 0;
    do_load(0, 0, 0);
    write_expect(ADDR_IRQ_ENABLE, IRQ_JOB_BITS, RESP_OKAY, "IRQ_ENABLE");

    for (int repeat_index = 0; repeat_index < 24; repeat_index++) begin
      issue_start(0, 0, 2, RESP_OKAY, response);
      busy_edge = aclk_cycle;
      aclk_wait(repeat_index / KINDS);
      prepare_activations(0);
      stop      = 1'b0;
      extra_job = 1'b0;
      for (int i = 0; !stop; i++) begin
        kind = (repeat_index + i) % KINDS;
        case (kind)
          0: begin
            address = ADDR_JOB;
            data    = model_job ^ 32'h0000_0011;
          end
          1: begin
            address = ADDR_PIXEL_SETS;
            data    = model_pixel_sets + 2;
          end
          default: begin
            address = ADDR_CONTROL;
            data    = 32'h1;
            arm_start(0);
          end
        endcase
        axi_write(address, data, 4'hF, response);
        if (kind == 2) begin
          settle_start(0, response);
        end
        writes++;
        relative  = write_taken_aclk_cycle - busy_edge;
        done_seen = irq_rise_cycle > busy_edge;

        // BUSY is certainly 1 until irq rises; it is certainly 0 once irq
        // had risen at the write's handshake
        if (!done_seen && response != RESP_SLVERR) begin
          fail($sformatf("write of %h to %h in aclk cycle %0d of a running job gave %s", data, address,
                         relative, response_name(response)));
        end
        if (done_seen && irq_rise_cycle <= write_taken_aclk_cycle && response != RESP_OKAY) begin
          fail($sformatf("write of %h to %h after JOB_DONE gave %s", data, address, response_name(response)));
        end
        if (!done_seen && relative >= 0 && relative < WINDOW) begin
          covered[kind][relative] = 1'b1;
        end
        if (response == RESP_OKAY) begin
          extra_job = (kind == 2);
          stop      = 1'b1;
        end
        if (done_seen) begin
          stop = 1'b1;
        end
      end
      if (irq_rise_cycle - busy_edge < shortest) begin
        shortest = irq_rise_cycle - busy_edge;
      end

      finish_job(0, !extra_job);
      if (extra_job) begin
        note("a START taken as the job ended runs one more job");
        finish_job(0);
      end
      drain_results(4000, "job under register writes");
      set_job_registers(0, 0);
      check_register_model("after register writes during a job");
    end

    // Every aclk cycle of the job, but the last two in which BUSY may clear, saw each write
    missing = 0;
    for (int k = 0; k < KINDS; k++) begin
      for (int c = 1; c < shortest - 2 && c < WINDOW; c++) begin
        if (!covered[k][c]) begin
          missing++;
          note($sformatf("no write to register kind %0d (JOB, PIXEL_SETS, START) taken in aclk cycle %0d of a job", k, c));
        end
      end
    end
    if (missing != 0) begin
      fail($sformatf("%0d aclk cycles of the running job were not covered by a refused write", missing));
    end
    note($sformatf("%0d writes, refused in aclk cycles 1 to %0d of every job", writes, shortest - 3));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic ensure_bank(int load, int bank);
    if (!bank_ready[bank]) begin
      do_load(load, bank, random_range(0, 3));
    end
  endtask

  task automatic set_irq_enable_all();
    if (model_irq_enable != 32'hF) begin
      write_expect(ADDR_IRQ_ENABLE, 32'hF, RESP_OKAY, "IRQ_ENABLE");
    end
  endtask

  // LOAD from the first aclk cycle after rst_n until ENGINE_RESET clears
  task automatic load_after_clk_reset(int load);
    int      response;
    realtime bound;
    int      attempts;
    bound    = clk_reset_release_time + 3.0 * clk_period + 5.0 * aclk_period;
    attempts = 0;
    forever begin
      issue_load(load, 0, 0, RESP_LOST, response);
      attempts++;
      if (response == RESP_OKAY) begin
        if (write_taken_time < clk_reset_release_time + 2.0 * clk_period) begin
          fail("LOAD taken before the clk domain left reset");
        end
        break;
      end
      if (response != RESP_SLVERR) begin
        fail($sformatf("LOAD after rst_n gave %s", response_name(response)));
      end
      if (write_taken_time > bound) begin
        fail($sformatf("LOAD refused %0.3f ns after rst_n rose; ENGINE_RESET should have cleared",
                       write_taken_time - clk_reset_release_time));
      end
    end
    note($sformatf("LOAD taken %0.3f ns after rst_n rose, after %0d refusals",
                   write_taken_time - clk_reset_release_time, attempts - 1));
  endtask

  // Fires a reset and checks the state that it leaves
  task automatic reset_and_check(int kind, int clk_cycles, int aclk_cycles, int load, int next_job);
    int          had_job;
    int          had_load;
    int          response;
    logic [31:0] value;

    had_job  = jobs_unreported;
    had_load = loads_unreported;
    assert_reset(kind);
    fork
      begin
        release_resets(kind, clk_cycles, aclk_cycles);

        // Beats on offer and a LOAD from the first cycle after the reset
        prepare_activations(next_job);
        if (kind == RESET_ACLK) begin
          note($sformatf("aresetn released after %0d aclk cycles", aclk_cycles));
          issue_load(load, 0, 0, RESP_OKAY, response);
          note($sformatf("LOAD taken %0.3f ns after aresetn rose", write_taken_time - aclk_reset_release_time));
          if (write_taken_time - aclk_reset_release_time > 6.0 * aclk_period) begin
            fail($sformatf("first LOAD after aresetn taken %0.3f ns after the release",
                           write_taken_time - aclk_reset_release_time));
          end
          finish_load(load, 0);
        end else begin
          note($sformatf("rst_n released after %0d clk cycles%s", clk_cycles,
                         kind == RESET_BOTH ? $sformatf(", aresetn after %0d aclk cycles", aclk_cycles) : ""));
          weight_gap_percent = 100;
          load_after_clk_reset(load);
        end
      end

      // ENGINE_RESET is set within 4 aclk cycles of rst_n
      begin
        if (kind == RESET_CLK) begin
          aclk_wait(5);
          check_status(32'h10, 32'h10, "rst_n asserted");
        end
      end
    join

    // Results still owed, then the reports
    result_ready_mode = READY_HIGH;
    clk_wait(600);
    close_partial_results();
    if (kind == RESET_CLK) begin
      read_register(ADDR_IRQ_STATUS, value);
      note($sformatf("IRQ_STATUS %h after rst_n, with %0d job and %0d load running", value, had_job, had_load));
      if (had_job > 0 && (value & IRQ_JOB_BITS) != IRQ_JOB_DONE && (value & IRQ_JOB_BITS) != IRQ_JOB_ABORTED) begin
        fail($sformatf("IRQ_STATUS %h after rst_n cut a job: expected one of JOB_DONE and JOB_ABORTED", value));
      end
      if (had_job == 0 && (value & IRQ_JOB_BITS) != 0) begin
        fail($sformatf("IRQ_STATUS %h after rst_n with no job running", value));
      end
      if (had_load > 0 && (value & IRQ_LOAD_BITS) != IRQ_LOAD_DONE && (value & IRQ_LOAD_BITS) != IRQ_LOAD_ABORTED) begin
        fail($sformatf("IRQ_STATUS %h after rst_n cut a load: expected one of LOAD_DONE and LOAD_ABORTED", value));
      end
      if (had_load == 0 && (value & IRQ_LOAD_BITS) != 0) begin
        fail($sformatf("IRQ_STATUS %h after rst_n with no load running", value));
      end
      if ((value & 32'hF) != 0) begin
        write_expect(ADDR_IRQ_STATUS, value & 32'hF, RESP_OKAY, "clearing the reports of the reset");
      end
      jobs_unreported  = 0;
      loads_unreported = 1;
      check_status(32'h2, 32'h1F, "after rst_n, new load waiting for beats");
      check_register_model("after rst_n alone");
    end else begin
      read_register(ADDR_IRQ_STATUS, value);
      if (value != 0) begin
        fail($sformatf("IRQ_STATUS %h after aresetn", value));
      end
      if (kind == RESET_BOTH) begin
        check_status(32'h2, 32'h1F, "after both resets, new load waiting for beats");
        check_register_model("after both resets");
      end else begin
        check_idle_registers("after aresetn alone");
      end
    end
    if (kind != RESET_ACLK) begin
      weight_gap_percent = 0;
      finish_load(load, 0);
    end

    // No job was started or repeated by the reset
    if (activation_taken != activation_allowed) begin
      fail("activation beats taken after the reset with no job started");
    end
    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, "no report after the reset");
    check_status(32'h0, 32'h13, "idle after the reset");
  endtask

  // A read or write response held waiting by a low ready when aresetn falls.
  // The hold takes no random numbers, so that the later steps of the run keep
  // their seeds.
  task automatic reset_with_response_waiting(bit write);
    int    waited;
    string channel;

    channel = "read";
    if (write) begin
      channel = "write";
    end

    // Request with the response channel's ready held low
    aclk_align();
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    if (write) begin
      s_axi_awaddr  = ADDR_IRQ_ENABLE;
      s_axi_awprot  = 3'h0;
      s_axi_wdata   = 32'h5;
      s_axi_wstrb   = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
    end else begin
      s_axi_araddr  = ADDR_ID;
      s_axi_arprot  = 3'h0;
      s_axi_arvalid = 1'b1;
    end
    waited = 0;
    while (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid) begin
      @(aclk_tick);
      if (sampled_awvalid && sampled_awready) begin
        s_axi_awvalid = 1'b0;
      end
      if (sampled_wvalid && sampled_wready) begin
        s_axi_wvalid = 1'b0;
      end
      if (sampled_arvalid && sampled_arready) begin
        s_axi_arvalid = 1'b0;
      end
      waited++;
      if (waited > 20) begin
        fail("request for a held response not taken within 20 aclk cycles");
      end
    end

    // Response waiting for some cycles
    waited = 0;
    while ((write ? sampled_bvalid : sampled_rvalid) !== 1'b1) begin
      @(aclk_tick);
      waited++;
      if (waited > 4) begin
        fail($sformatf("no %s response within 4 aclk cycles of the request", channel));
      end
    end
    aclk_wait(1 + (seed + int'(write)) % 4);
    if ((write ? sampled_bvalid : sampled_rvalid) !== 1'b1 || sampled_bready !== 1'b0 || sampled_rready !== 1'b0) begin
      fail($sformatf("the %s response was not waiting when aresetn was to be asserted", channel));
    end

    // aresetn with the response waiting
    quiet_point();
    aresetn = 1'b0;
    aclk_reset_assert_time = $realtime;
    on_aclk_reset();

    // The first aclk edge that samples aresetn low must not see the waiting
    // response. It is checked here, before that edge, so that the failure
    // names the fault. A copy of the engine whose s_axi_rvalid lacked its
    // aresetn term failed at this check.
    #(aclk_skew / 2.0);
    if (s_axi_rvalid !== 1'b0 || s_axi_bvalid !== 1'b0) begin
      fail($sformatf("%s response still offered with aresetn asserted, before the first aclk edge that samples it: rvalid %b bvalid %b",
                     channel, s_axi_rvalid, s_axi_bvalid));
    end
    @(aclk_tick);
    if (sampled_axi_aresetn !== 1'b0 || sampled_rvalid !== 1'b0 || sampled_bvalid !== 1'b0) begin
      fail($sformatf("first aclk edge of aresetn: aresetn %b rvalid %b bvalid %b",
                     sampled_axi_aresetn, sampled_rvalid, sampled_bvalid));
    end

    // The lost response never comes, with ready offered after the release
    fork
      begin
        #(ARESETN_CYCLES * aclk_period);
        aresetn = 1'b1;
        aclk_reset_release_time = $realtime;
        aclk_align();
        s_axi_rready = 1'b1;
        s_axi_bready = 1'b1;
      end
      begin
        while (!(sampled_axi_aresetn === 1'b1 && $realtime > aclk_reset_release_time + 16.0 * aclk_period)) begin
          @(aclk_tick);
          if (sampled_rvalid !== 1'b0 || sampled_bvalid !== 1'b0) begin
            fail($sformatf("%s response cut off by aresetn was delivered: rvalid %b bvalid %b",
                           channel, sampled_rvalid, sampled_bvalid));
          end
        end
      end
    join
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;

    // A fresh access works
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "after aresetn with a response waiting: ID");
    write_expect(ADDR_IRQ_ENABLE, 32'hF, RESP_OKAY, "after aresetn with a response waiting: IRQ_ENABLE");
    clk_wait(100);
    check_idle_registers("after aresetn with a response waiting");
  endtask

  task automatic test_resets();
    int kind;
    int phase;
    int job;
    int next_job;
    int clk_cycles;
    int aclk_cycles;
    int response;
    int waited;

    read_case("outbuf");
    axi_random = 1'b1;
    reset_with_response_waiting(1'b0);
    reset_with_response_waiting(1'b1);
    for (int iteration = 0; iteration < 9; iteration++) begin
      kind  = ((iteration + seed) % 3) + 1;
      phase = random_range(0, 3);
      job   = random_range(0, job_count - 1);
      if (random_percent(70)) begin
        clk_cycles  = RST_N_CYCLES;
        aclk_cycles = ARESETN_CYCLES;
      end else begin
        clk_cycles  = random_range(RST_N_CYCLES + 1, 80);
        aclk_cycles = random_range(ARESETN_CYCLES + 1, 60);
      end
      if (random_percent(50)) begin
        set_full_rate();
      end else begin
        set_back_pressure(20, 20, 60);
      end
      set_irq_enable_all();

      // Traffic in a random state
      case (phase)
        0: begin
          note("reset during a load");
          issue_load(0, 0, random_range(0, 5), RESP_OKAY, response);
          clk_wait(random_range(0, 140));
        end
        1: begin
          note($sformatf("reset during job %0d", job));
          ensure_bank(0, 0);
          issue_start(job, 0, random_range(0, 5), RESP_OKAY, response);
          clk_wait(random_range(0, 500));
        end
        2: begin
          note($sformatf("reset with words of job %0d waiting at the result port", job));
          ensure_bank(0, 0);
          result_ready_mode = READY_LOW;
          issue_start(job, 0, random_range(0, 5), RESP_OKAY, response);
          waited = 0;
          while (sampled_res_valid !== 1'b1 && waited < 4000) begin
            clk_wait(1);
            waited++;
          end
          clk_wait(random_range(0, 100));
        end
        default: begin
          note("reset while idle");
          ensure_bank(0, 0);
          clk_wait(random_range(0, 50));
        end
      endcase

      next_job = random_range(0, job_count - 1);
      reset_and_check(kind, clk_cycles, aclk_cycles, 0, next_job);

      // A new job runs once and is reported once
      set_full_rate();
      full_rate = 1'b0;
      set_irq_enable_all();
      do_job(next_job, 0, 0);
      drain_results(20000, "job after a reset");
      clk_wait(100);
      read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, "no second report of the job after a reset");
    end

    sweep_abort_tail();
    run_test_mode();
  endtask

  // ===========================================================================
  // aresetn around the end of a set of four channel groups
  // ===========================================================================

  // aresetn at its minimum length in each clk cycle from inside the first
  // set's final K-block until its first word leaves, so that up to 32 slots
  // are owed. The two seeds take alternate cycles. The clk side must be idle
  // by the release, so a LOAD in the first aclk cycle after it is taken.
  task automatic sweep_abort_tail();
    localparam int EARLIEST = -64;
    localparam int LATEST   = 4;
    int     response;
    longint start;
    longint first_word;
    longint received;

    read_case("drain_w2");
    set_full_rate();
    axi_random = 1'b0;
    set_irq_enable_all();

    // Time the job once: START handshake to its first result word
    do_load(0, 0, 0);
    received = result_received;
    issue_start(0, 0, 0, RESP_OKAY, response);
    start = job_start_cycle[job_serial % JOB_DEPTH];
    while (result_received == received) begin
      @(clk_tick);
    end
    first_word = clk_cycle - start;
    finish_job(0);
    drain_results(4000, "timing job");
    note($sformatf("the first word of a set of 4 channel groups leaves %0d clk cycles after START", first_word));

    for (int offset = EARLIEST + (seed % 2); offset <= LATEST; offset += 2) begin
      note($sformatf("aresetn %0d clk cycles from the first word", offset));
      set_irq_enable_all();
      issue_start(0, 0, 0, RESP_OKAY, response);
      start = job_start_cycle[job_serial % JOB_DEPTH];
      while (clk_cycle < start + first_word + offset) begin
        @(clk_tick);
      end
      reset_and_check(RESET_ACLK, 0, ARESETN_CYCLES, 0, 0);
    end
  endtask

  // ===========================================================================
  // Each reset alone in each cycle of the START request and the done return
  // ===========================================================================

  task automatic test_handshake();
    string       domain;
    int          kind;
    int          response;
    int          offsets [$];
    int          done_offset;
    realtime     fork_time;
    logic [31:0] value;
    bit          started;

    if (!$value$plusargs("domain=%s", domain)) begin
      domain = "clk";
    end
    kind = (domain == "aclk") ? RESET_ACLK : RESET_CLK;
    read_case("small");
    axi_random = 1'b0;
    set_full_rate();
    full_rate = 1'b0;

    // Time the job once: START write to irq
    set_irq_enable_all();
    do_load(0, 0, 0);
    prepare_activations(0);
    aclk_align();
    fork_time = $realtime;
    issue_start(0, 0, 0, RESP_OKAY, response);
    while (!(irq_rise_cycle > write_taken_aclk_cycle)) begin
      aclk_wait(1);
    end
    done_offset = int'((aclk_edge_time - fork_time) / clk_period);
    finish_job(0);
    drain_results(2000, "timing job");
    note($sformatf("the job reports done %0d clk cycles after its START write begins", done_offset));

    // rst_n may also come before the START write, while ENGINE_RESET rises
    for (int offset = (kind == RESET_CLK) ? -12 : 0; offset <= 16; offset++) begin
      offsets.push_back(offset);
    end
    for (int offset = done_offset - 12; offset <= done_offset + 3; offset++) begin
      if (offset > 16) begin
        offsets.push_back(offset);
      end
    end

    foreach (offsets[i]) begin
      ensure_bank(0, 0);
      set_irq_enable_all();
      set_job_registers(0, 0);
      prepare_activations(0);
      note($sformatf("%s asserted %0d clk cycles after the START write begins", domain, offsets[i]));
      aclk_align();
      fork
        begin
          if (offsets[i] < 0) begin
            #(-offsets[i] * clk_period);
          end
          issue_start(0, 0, 0, RESP_LOST, response);
        end
        begin
          if (offsets[i] > 0) begin
            #(offsets[i] * clk_period);
          end
          assert_reset(kind);
          if (kind == RESET_CLK) begin
            release_resets(kind, RST_N_CYCLES, 0);
          end else begin
            release_resets(kind, 0, ARESETN_CYCLES);
          end
        end
      join
      started = start_hook_fired;

      if (kind == RESET_CLK) begin
        // START is refused only once the reset can be seen, and surely 4 aclk cycles on
        if (response == RESP_SLVERR && start_hook_time < clk_reset_assert_time) begin
          fail("START refused before rst_n was asserted");
        end
        if (response == RESP_OKAY && start_hook_time > clk_reset_assert_time + 5.0 * aclk_period) begin
          fail($sformatf("START taken %0.3f ns after rst_n was asserted", start_hook_time - clk_reset_assert_time));
        end
        if (response == RESP_LOST) begin
          fail("START write lost with aresetn high");
        end

        // Words and beats of the cut job are gone
        on_clk_reset();
        aclk_wait(4 + 10);
        read_register(ADDR_IRQ_STATUS, value);
        if (response == RESP_OKAY && (value & IRQ_JOB_BITS) != IRQ_JOB_DONE && (value & IRQ_JOB_BITS) != IRQ_JOB_ABORTED) begin
          fail($sformatf("IRQ_STATUS %h after rst_n cut a started job: expected one of JOB_DONE and JOB_ABORTED", value));
        end
        if (response != RESP_OKAY && (value & IRQ_JOB_BITS) != 0) begin
          fail($sformatf("IRQ_STATUS %h after a refused START", value));
        end
        note($sformatf("IRQ_STATUS %h after the reset", value));
        if ((value & 32'hF) != 0) begin
          write_expect(ADDR_IRQ_STATUS, value & 32'hF, RESP_OKAY, "clearing the report");
        end
        jobs_unreported = 0;
        check_idle_registers("after rst_n in the START handshake");
      end else begin
        if (response == RESP_SLVERR) begin
          fail("START refused in the aresetn test");
        end
        clk_wait(400);
        close_partial_results();
        check_idle_registers("after aresetn in the START handshake");
      end

      // Nothing runs until the next START
      prepare_activations(0);
      clk_wait(150);
      if (activation_taken != activation_allowed) begin
        fail("activation beats taken after the reset with no job started");
      end
      read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, "no report after the reset");
      if (started) begin
        note($sformatf("START %s, taken %0.3f ns after the reset was asserted", response_name(response),
                       start_hook_time - (kind == RESET_CLK ? clk_reset_assert_time : aclk_reset_assert_time)));
      end else begin
        note("START not taken before the reset");
      end

      // The job then runs once and is reported once
      ensure_bank(0, 0);
      set_irq_enable_all();
      do_job(0, 0, 0);
      drain_results(2000, "job after the reset");
      clk_wait(60);
      read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, "no second report of the job");
    end
  endtask
