// ---------------------------------------------------------------------------
// mxu_tb_modes.svh
// Jobs and resets with test_mode at 1
// ---------------------------------------------------------------------------

  // ===========================================================================
  // Test mode with scan_en at 0
  // ===========================================================================

  // rst_n reset that sets test_mode to value while it is held
  task automatic reset_into_mode(bit value, int next_job);
    fork
      reset_and_check(RESET_CLK, RST_N_CYCLES, ARESETN_CYCLES, 0, next_job);
      begin
        wait (rst_n === 1'b0);
        test_mode = value;
        note($sformatf("test_mode %0d, scan_en %0d", value, scan_en));
      end
    join
  endtask

  task automatic job_in_mode(int job, string what);
    set_full_rate();
    full_rate = 1'b0;
    set_irq_enable_all();
    do_job(job, 0, 0);
    drain_results(20000, what);
    clk_wait(100);
    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, {what, ": no second report"});
  endtask

  // The tiles take rst_n without their register in test mode, and every
  // job, load and reset must otherwise behave as in functional mode.
  task automatic run_test_mode();
    int job;
    int response;

    scan_en = 1'b0;
    job     = random_range(0, job_count - 1);
    reset_into_mode(1'b1, job);
    job_in_mode(job, "job in test mode");

    // rst_n inside a job, then a job from the reset state
    job = random_range(0, job_count - 1);
    issue_start(job, 0, 0, RESP_OKAY, response);
    clk_wait(random_range(20, 400));
    job = random_range(0, job_count - 1);
    reset_and_check(RESET_CLK, RST_N_CYCLES, ARESETN_CYCLES, 0, job);
    job_in_mode(job, "job after rst_n in test mode");

    job = random_range(0, job_count - 1);
    reset_into_mode(1'b0, job);
    job_in_mode(job, "job after leaving test mode");
  endtask
