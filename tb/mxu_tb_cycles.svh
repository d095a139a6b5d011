// ---------------------------------------------------------------------------
// mxu_tb_cycles.svh
// Exact cycle counts of jobs at full rate
// ---------------------------------------------------------------------------

  // ===========================================================================
  // Activation beat times
  // ===========================================================================

  // clk edge that took each activation beat, by its index over the run
  longint beat_cycle [longint];
  longint beats_recorded;
  int     cycle_checks;

  initial begin : activation_beat_recorder
    beats_recorded = 0;
    cycle_checks   = 0;
    forever begin
      @(clk_tick);
      while (beats_recorded < activation_taken) begin
        beat_cycle[beats_recorded] = clk_cycle;
        beats_recorded++;
      end
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  function automatic string job_shape(longint serial, int job);
    return $sformatf("job %0d (case %s job %0d, K %0d, C %0d, %0d pixel sets)", serial, case_name, job,
                     job_k_blocks(job), job_groups(job), job_sets[job]);
  endfunction

  // Counts from the edge that took the first set's last activation beat; the
  // counts hold only with both streams at full rate
  task automatic check_job_cycles(longint serial, int job);
    longint last_beat;
    longint ends [$];
    longint measured;

    if (job_cycles[job] < 0 || !full_rate) begin
      return;
    end
    if (!job_drain(job)) begin
      fail($sformatf("%s: a cycle count for a job without DRAIN", job_shape(serial, job)));
    end
    last_beat = serial_activation_base[serial % JOB_DEPTH] + TILES * job_k_blocks(job) - 1;
    if (!beat_cycle.exists(last_beat)) begin
      fail($sformatf("%s: activation beat %0d of the run was never taken", job_shape(serial, job), last_beat));
    end
    foreach (set_end_serial[i]) begin
      if (set_end_serial[i] == serial) begin
        ends.push_back(set_end_cycle[i]);
      end
    end
    if (ends.size() != job_sets[job]) begin
      fail($sformatf("%s: %0d words with res_last", job_shape(serial, job), ends.size()));
    end

    // Job
    measured = ends[job_sets[job] - 1] - beat_cycle[last_beat];
    if (measured != job_cycles[job]) begin
      fail($sformatf("%s: last result word taken %0d clk cycles after the first set's last activation beat, expected %0d",
                     job_shape(serial, job), measured, job_cycles[job]));
    end

    // Sets
    if (job_sets[job] > 1 && job_set_cycles[job] < 0) begin
      fail($sformatf("%s: the case gives no cycle count between sets", job_shape(serial, job)));
    end
    for (int set = 1; set < job_sets[job]; set++) begin
      if (ends[set] - ends[set - 1] != job_set_cycles[job]) begin
        fail($sformatf("%s: last word of pixel set %0d taken %0d clk cycles after that of set %0d, expected %0d",
                       job_shape(serial, job), set, ends[set] - ends[set - 1], set - 1, job_set_cycles[job]));
      end
    end

    cycle_checks++;
    if (job_sets[job] > 1) begin
      note($sformatf("%s: last word %0d clk cycles after the first set's last beat and sets %0d apart, as expected",
                     job_shape(serial, job), measured, job_set_cycles[job]));
    end else begin
      note($sformatf("%s: last word %0d clk cycles after the set's last beat, as expected",
                     job_shape(serial, job), measured));
    end
  endtask

  // Every count of the case last run was checked
  task automatic require_cycle_checks(int earlier_checks, string what);
    int timed;
    timed = 0;
    for (int job = 0; job < job_count; job++) begin
      timed += (job_cycles[job] >= 0);
    end
    if (timed == 0 || cycle_checks - earlier_checks != timed) begin
      fail($sformatf("%s: %0d of %0d cycle counts checked", what, cycle_checks - earlier_checks, timed));
    end
    note($sformatf("%s: %0d cycle counts checked", what, timed));
  endtask
