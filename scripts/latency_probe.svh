// ---------------------------------------------------------------------------
// latency_probe.svh
// Register-to-stream latencies seen in a bench run
// ---------------------------------------------------------------------------

  // Included at the end of the testbench module by scripts/latency_probe.sh.
  // Each value prints as "LATENCY <row> <count>" when its report is set.
  // Edges are taken from the values that a register samples, so an event
  // belongs to the edge that acts on it.

  // clk side
  realtime probe_clk_edge;
  realtime probe_clk_period;
  realtime probe_last_read;
  realtime probe_last_write;
  realtime probe_last_beat;
  realtime probe_job_toggle_edge;
  realtime probe_load_toggle_edge;
  realtime probe_job_accept;
  realtime probe_load_accept;
  logic    probe_job_toggle     = 1'b0;
  logic    probe_load_toggle    = 1'b0;
  logic    probe_job_drain      = 1'b0;
  logic    probe_wt_wait        = 1'b0;
  logic    probe_act_wait       = 1'b0;
  int      probe_load_width     = 0;

  function automatic int probe_clk_cycles(realtime from, realtime to);
    return int'((to - from) / probe_clk_period);
  endfunction

  always @(posedge clk) begin
    probe_clk_period = $realtime - probe_clk_edge;

    if ((dut.weight_enable[0] && !dut.weight_write[0]) || (dut.weight_enable[1] && !dut.weight_write[1])) begin
      probe_last_read = $realtime;
    end
    if (dut.output_sram_enable && dut.output_sram_write) begin
      probe_last_write = $realtime;
    end
    if (wt_valid && wt_ready) begin
      probe_last_beat = $realtime;
    end

    // First ready after a request, counted in clk edges
    if (probe_wt_wait && wt_ready) begin
      $display("LATENCY load_to_wt_ready_edge %0d", int'($ceil(($realtime - probe_load_accept) / probe_clk_period - 0.000001)));
      probe_wt_wait = 1'b0;
    end
    if (probe_act_wait && act_ready) begin
      $display("LATENCY start_to_act_ready_edge %0d", int'($ceil(($realtime - probe_job_accept) / probe_clk_period - 0.000001)));
      probe_act_wait = 1'b0;
    end

    // Done toggles, which changed at the previous edge
    if (dut.u_control.job_done_toggle != probe_job_toggle) begin
      probe_job_toggle_edge = probe_clk_edge;
      probe_job_drain       = dut.job_drain;
    end
    if (dut.u_control.load_done_toggle != probe_load_toggle) begin
      probe_load_toggle_edge = probe_clk_edge;
      probe_load_width       = int'(dut.u_loader.width_store[dut.u_loader.bank][dut.u_loader.last_group]) + 1;
    end
    probe_job_toggle  = dut.u_control.job_done_toggle;
    probe_load_toggle = dut.u_control.load_done_toggle;
    probe_clk_edge    = $realtime;
  end

  // aclk side
  realtime probe_aclk_edge;
  realtime probe_aclk_edges [$];
  logic    probe_job_request  = 1'b0;
  logic    probe_load_request = 1'b0;
  logic    probe_job_done     = 1'b0;
  logic    probe_load_done    = 1'b0;

  // aclk edges after a clk edge, up to and including the report's edge
  function automatic int probe_aclk_count(realtime after, realtime report);
    int count = 0;
    foreach (probe_aclk_edges[i]) begin
      if (probe_aclk_edges[i] > after + 0.0005 && probe_aclk_edges[i] <= report + 0.0005) begin
        count++;
      end
    end
    return count;
  endfunction

  always @(posedge aclk) begin
    probe_aclk_edges.push_back($realtime);
    if (probe_aclk_edges.size() > 64) begin
      void'(probe_aclk_edges.pop_front());
    end

    // Requests, which toggled at the previous edge
    if (dut.u_control.job_request != probe_job_request) begin
      probe_job_accept = probe_aclk_edge;
      probe_act_wait   = 1'b1;
    end
    if (dut.u_control.load_request != probe_load_request) begin
      probe_load_accept = probe_aclk_edge;
      probe_wt_wait     = 1'b1;
    end

    // Reports, which were set at the previous edge
    if (dut.u_control.irq_status[0] && !probe_job_done) begin
      if (probe_job_drain) begin
        $display("LATENCY drain_write_to_toggle_cycles %0d", probe_clk_cycles(probe_last_write, probe_job_toggle_edge));
      end else begin
        $display("LATENCY read_to_toggle_cycles %0d", probe_clk_cycles(probe_last_read, probe_job_toggle_edge));
      end
      $display("LATENCY job_toggle_to_JOB_DONE_aclk_edge %0d", probe_aclk_count(probe_job_toggle_edge, probe_aclk_edge));
    end
    if (dut.u_control.irq_status[2] && !probe_load_done) begin
      $display("LATENCY beat_to_toggle_cycles_less_width %0d", probe_clk_cycles(probe_last_beat, probe_load_toggle_edge) - probe_load_width);
      $display("LATENCY load_toggle_to_LOAD_DONE_aclk_edge %0d", probe_aclk_count(probe_load_toggle_edge, probe_aclk_edge));
    end
    probe_job_request  = dut.u_control.job_request;
    probe_load_request = dut.u_control.load_request;
    probe_job_done     = dut.u_control.irq_status[0];
    probe_load_done    = dut.u_control.irq_status[2];
    probe_aclk_edge    = $realtime;
  end
