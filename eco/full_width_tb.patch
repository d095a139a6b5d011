# full_width_tb.patch
# Testbench checks of LOAD.FULL_WIDTH

--- a/tb/mxu_tb.sv
+++ b/tb/mxu_tb.sv
@@ -37,7 +37,8 @@
   localparam logic [31:0] IRQ_JOB_BITS     = 32'h3;
   localparam logic [31:0] IRQ_LOAD_BITS    = 32'hC;
   localparam logic [31:0] JOB_MASK         = 32'h0000_3137;
-  localparam logic [31:0] LOAD_MASK        = 32'h0000_3F01;
+  localparam logic [31:0] LOAD_MASK        = 32'h0000_BF01;
+  localparam logic [31:0] LOAD_FULL_WIDTH  = 32'h0000_8000;
   localparam logic [31:0] ID_VALUE         = {24'h4D5855, 8'(COLUMNS)};
 
   // AXI responses, with LOST for a transfer cut off by aresetn
@@ -510,11 +511,17 @@
       "resets":       test_resets();
       "handshake":    test_handshake();
       "irq":          test_irq();
+      "full_width":   test_full_width();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     if (test_name != "irq" && $test$plusargs("irq_after")) begin
       test_irq();
     end
+    // +full_width_after runs the full-width test after another one in the
+    // same simulation, since sign-off takes at most twelve runs
+    if (test_name != "full_width" && $test$plusargs("full_width_after")) begin
+      test_full_width();
+    end
 
     final_checks();
     $display("BENCH PASS");
--- a/tb/mxu_tb_jobs.svh
+++ b/tb/mxu_tb_jobs.svh
@@ -22,6 +22,8 @@
   int          load_groups [LOAD_DEPTH];
   int          load_offset [LOAD_DEPTH];
   int          load_width  [LOAD_DEPTH][BANK_GROUPS];
+  int          load_full_width     [LOAD_DEPTH];
+  int          load_detected_width [LOAD_DEPTH][BANK_GROUPS];
 
   int          job_count;
   logic [31:0] job_register          [JOB_DEPTH];
@@ -31,6 +33,7 @@
   int          job_figure            [JOB_DEPTH];
   int          job_cycles            [JOB_DEPTH];
   int          job_set_cycles        [JOB_DEPTH];
+  int          job_full_width        [JOB_DEPTH];
 
   int          beats_per_group;
   int          weights_per_beat;
@@ -164,6 +167,7 @@
     int          cycles;
     int          set_cycles;
     logic [31:0] op;
+    int          bank_full_width [2];
 
     case_name = name;
     folder    = {"tests/cases/", name, "/"};
@@ -197,6 +201,8 @@
     figure              = -1;
     cycles              = -1;
     set_cycles          = -1;
+    bank_full_width[0]  = 0;
+    bank_full_width[1]  = 0;
     forever begin
       op = op_memory[position];
       position++;
@@ -208,8 +214,11 @@
           load_bank[load_count]   = int'(op[0]);
           load_groups[load_count] = int'(op[13:8]);
           load_offset[load_count] = weight_position;
+          load_full_width[load_count] = int'(op[15]);
+          bank_full_width[op[0]]      = int'(op[15]);
           for (int group = 0; group < load_groups[load_count]; group++) begin
-            load_width[load_count][group] = group_width(weight_position + WEIGHT_BEATS * group);
+            load_detected_width[load_count][group] = group_width(weight_position + WEIGHT_BEATS * group);
+            load_width[load_count][group] = op[15] ? 8 : load_detected_width[load_count][group];
           end
           weight_position += WEIGHT_BEATS * load_groups[load_count];
           step_kind[step_count] = STEP_LOAD;
@@ -226,6 +235,7 @@
           job_figure[job_count]            = figure;
           job_cycles[job_count]            = cycles;
           job_set_cycles[job_count]        = set_cycles;
+          job_full_width[job_count]        = bank_full_width[op[8]];
           figure                           = -1;
           cycles                           = -1;
           set_cycles                       = -1;
@@ -292,6 +302,7 @@
     end
     weight_range_offset.push_back(load_offset[load]);
     weight_range_length.push_back(WEIGHT_BEATS * load_groups[load]);
+    weight_range_load.push_back(load);
     weight_prepared_load = load;
   endtask
 
@@ -341,6 +352,10 @@
   // Loads
   // ===========================================================================
 
+  function automatic logic [31:0] load_value(int load, int bank);
+    return {16'h0, load_full_width[load] != 0, 1'b0, 6'(load_groups[load]), 7'h0, bank[0]};
+  endfunction
+
   task automatic issue_load(int load, int bank, int offer_cycles, int expected, output int response);
     prepare_weights(load);
     if (offer_cycles > 0) begin
@@ -349,7 +364,7 @@
     load_hook_armed = 1'b1;
     load_hook_fired = 1'b0;
     load_hook_beats = WEIGHT_BEATS * load_groups[load];
-    axi_write(ADDR_LOAD, {18'h0, 6'(load_groups[load]), 7'h0, bank[0]}, 4'hF, response);
+    axi_write(ADDR_LOAD, load_value(load, bank), 4'hF, response);
     load_hook_armed = 1'b0;
     if (response == RESP_OKAY) begin
       loads_unreported++;
@@ -362,8 +377,8 @@
       end
     end
     if (expected != RESP_LOST && response != expected) begin
-      fail($sformatf("LOAD of bank %0d with %0d groups gave %s, expected %s", bank, load_groups[load],
-                     response_name(response), response_name(expected)));
+      fail($sformatf("LOAD of bank %0d with %0d groups and FULL_WIDTH %0d gave %s, expected %s", bank,
+                     load_groups[load], load_full_width[load], response_name(response), response_name(expected)));
     end
   endtask
 
--- a/tb/mxu_tb_streams.svh
+++ b/tb/mxu_tb_streams.svh
@@ -16,6 +16,7 @@
   // Weight source: ranges of weight_memory, offered in order
   int     weight_range_offset [$];
   int     weight_range_length [$];
+  int     weight_range_load [$];
   int     weight_range_position;
   bit     weight_presenting;
   int     weight_gap_percent;
@@ -26,6 +27,10 @@
   bit     weight_continuous;
   longint weight_last_beat_cycle;
 
+  // Exact gaps between groups, counted by FULL_WIDTH and detected width
+  bit     weight_gap_exact;
+  int     gap_checks [2][9];
+
   // Activation source
   int     activation_range_offset [$];
   int     activation_range_length [$];
@@ -65,6 +70,7 @@
   task automatic initialize_streams();
     weight_range_offset.delete();
     weight_range_length.delete();
+    weight_range_load.delete();
     weight_range_position    = 0;
     weight_presenting        = 1'b0;
     weight_gap_percent       = 0;
@@ -74,6 +80,10 @@
     weight_timing_check      = 1'b0;
     weight_continuous        = 1'b0;
     weight_last_beat_cycle   = 0;
+    weight_gap_exact         = 1'b0;
+    foreach (gap_checks[f, w]) begin
+      gap_checks[f][w] = 0;
+    end
 
     activation_range_offset.delete();
     activation_range_length.delete();
@@ -192,6 +202,8 @@
 
   task automatic weight_source_step();
     longint idle;
+    int     load;
+    int     group;
 
     if (sampled_wt_valid && sampled_wt_ready && sampled_rst_n) begin
       if (weight_taken >= weight_allowed) begin
@@ -213,6 +225,18 @@
           fail($sformatf("wt_ready low for %0d cycles between groups, over 9 (beat %0d of the load)",
                          idle, weight_range_position));
         end
+
+        // One cycle for the width and one for each stored plane
+        if (weight_gap_exact && weight_range_position % WEIGHT_BEATS == 0) begin
+          load  = weight_range_load[0];
+          group = weight_range_position / WEIGHT_BEATS - 1;
+          if (idle != load_width[load][group] + 1) begin
+            fail($sformatf("wt_ready low for %0d cycles after group %0d of a load with FULL_WIDTH %0d, expected %0d for w = %0d (detected width %0d)",
+                           idle, group, load_full_width[load], load_width[load][group] + 1,
+                           load_width[load][group], load_detected_width[load][group]));
+          end
+          gap_checks[load_full_width[load]][load_detected_width[load][group]]++;
+        end
       end
       weight_last_beat_cycle = clk_cycle;
       weight_continuous      = 1'b1;
@@ -223,6 +247,7 @@
       if (weight_range_position == weight_range_length[0]) begin
         void'(weight_range_offset.pop_front());
         void'(weight_range_length.pop_front());
+        void'(weight_range_load.pop_front());
         weight_range_position = 0;
         weight_continuous     = 1'b0;
       end
@@ -233,6 +258,7 @@
     if (weight_flush_request) begin
       weight_range_offset.delete();
       weight_range_length.delete();
+      weight_range_load.delete();
       weight_range_position = 0;
       weight_presenting     = 1'b0;
       weight_continuous     = 1'b0;
--- a/tb/mxu_tb_tests.svh
+++ b/tb/mxu_tb_tests.svh
@@ -248,7 +248,7 @@
     load_hook_armed    = 1'b1;
     load_hook_fired    = 1'b0;
     load_hook_beats    = WEIGHT_BEATS * load_groups[0];
-    axi_write(ADDR_LOAD, 32'hFFFF_C0FE | (32'(load_groups[0]) << 8), 4'hF, response);
+    axi_write(ADDR_LOAD, 32'hFFFF_40FE | (32'(load_groups[0]) << 8), 4'hF, response);
     load_hook_armed = 1'b0;
     if (response != RESP_OKAY) begin
       fail($sformatf("LOAD with reserved bits gave %s", response_name(response)));
@@ -1552,3 +1552,257 @@
     irq_test_request = 1'b1;
     wait (!irq_test_request);
   endtask
+
+  // ===========================================================================
+  // LOAD.FULL_WIDTH
+  // ===========================================================================
+
+  // Jobs of the width run whose words and counts are still to be checked
+  longint width_serials [$];
+  int     width_jobs [$];
+  int     width_banks [$];
+
+  // FULL_WIDTH of each bank's last finished load, as the bench wrote it
+  int     load_flag_of_bank [2];
+
+  // The stall bound of a set depends on the bank's widths at the time of the
+  // job, so every job is checked before a later load changes its bank.
+  task automatic check_width_jobs();
+    drain_results(20000 + 40 * results_pending(), "case full_width");
+    foreach (width_serials[i]) begin
+      check_set_rate(width_serials[i], width_jobs[i], width_banks[i]);
+      check_job_cycles(width_serials[i], width_jobs[i]);
+    end
+    width_serials.delete();
+    width_jobs.delete();
+    width_banks.delete();
+  endtask
+
+  task automatic record_width_job(int job);
+    if (job_full_width[job] != load_flag_of_bank[job_bank(job)]) begin
+      fail($sformatf("case job %0d expects FULL_WIDTH %0d on bank %0d, which the bench loaded with %0d", job,
+                     job_full_width[job], job_bank(job), load_flag_of_bank[job_bank(job)]));
+    end
+    width_serials.push_back(job_serial);
+    width_jobs.push_back(job);
+    width_banks.push_back(job_bank(job));
+  endtask
+
+  // Refused LOADs with FULL_WIDTH flipped leave LOAD as it stands
+  task automatic refuse_flipped_loads(logic [31:0] standing, bit loading, string what);
+    logic [31:0] flipped;
+    flipped = standing ^ LOAD_FULL_WIDTH;
+    if (loading) begin
+      write_expect(ADDR_LOAD, flipped ^ 32'h1, RESP_SLVERR, {what, ": LOAD of the other bank while LOADING"});
+    end else begin
+      write_expect(ADDR_LOAD, flipped & ~32'h3F00, RESP_SLVERR, {what, ": LOAD of 0 groups"});
+      write_expect(ADDR_LOAD, (flipped & ~32'h3F00) | 32'h2100, RESP_SLVERR, {what, ": LOAD of 33 groups"});
+    end
+    read_expect(ADDR_LOAD, standing, 32'hFFFF_FFFF, {what, ": LOAD after refused writes with FULL_WIDTH flipped"});
+  endtask
+
+  task automatic width_load(int load);
+    int response;
+    int bank;
+    bank = load_bank[load];
+    issue_load(load, bank, 0, RESP_OKAY, response);
+    check_status(32'h2, 32'h2, "full-width run, load started");
+    read_expect(ADDR_LOAD, load_value(load, bank), 32'hFFFF_FFFF, "LOAD read back during its load");
+    refuse_flipped_loads(load_value(load, bank), 1'b1, "during a load");
+    finish_load(load, bank);
+    load_flag_of_bank[bank] = load_full_width[load];
+    refuse_flipped_loads(load_value(load, bank), 1'b0, "after a load");
+    check_register_model("after a load of the full-width run");
+  endtask
+
+  // A job and the load of the other bank that follows it in the case
+  task automatic job_beside_load(int job, int load);
+    int          response;
+    int          bank;
+    logic [31:0] standing;
+    logic [31:0] refused;
+    bank = load_bank[load];
+    issue_start(job, job_bank(job), 0, RESP_OKAY, response);
+    record_width_job(job);
+
+    // The job's bank is refused, with FULL_WIDTH unlike the standing LOAD
+    standing = model_load;
+    refused  = (load_value(load, job_bank(job)) & ~LOAD_FULL_WIDTH) | (~standing & LOAD_FULL_WIDTH);
+    write_expect(ADDR_LOAD, refused, RESP_SLVERR, "LOAD of the running job's bank");
+    read_expect(ADDR_LOAD, standing, 32'hFFFF_FFFF, "LOAD after a refused LOAD of the running job's bank");
+
+    issue_load(load, bank, 0, RESP_OKAY, response);
+    check_status(32'h3, 32'h3, "load beside a job");
+    read_expect(ADDR_LOAD, load_value(load, bank), 32'hFFFF_FFFF, "LOAD read back beside a job");
+    finish_job(job);
+    check_width_jobs();
+    finish_load(load, bank);
+    load_flag_of_bank[bank] = load_full_width[load];
+    note($sformatf("job on bank %0d (FULL_WIDTH %0d) ran beside a load of bank %0d with FULL_WIDTH %0d",
+                   job_bank(job), job_full_width[job], bank, load_full_width[load]));
+  endtask
+
+  task automatic run_width_case();
+    int item;
+    int next;
+    int earlier_checks;
+
+    earlier_checks = cycle_checks;
+    for (int step = 0; step < step_count; step++) begin
+      item = step_item[step];
+      if (step_kind[step] == STEP_LOAD) begin
+        check_width_jobs();
+        width_load(item);
+        continue;
+      end
+      if (step + 1 < step_count && step_kind[step + 1] == STEP_LOAD
+          && load_bank[step_item[step + 1]] != job_bank(item)) begin
+        next = step_item[step + 1];
+        check_width_jobs();
+        job_beside_load(item, next);
+        step++;
+        continue;
+      end
+
+      // Jobs back to back, the words of one still leaving during the next
+      do_job(item, job_bank(item), 0);
+      record_width_job(item);
+    end
+    check_width_jobs();
+    require_cycle_checks(earlier_checks, "case full_width");
+  endtask
+
+  // First case load and job of bank 0 with the given FULL_WIDTH
+  function automatic int width_load_of(int full_width);
+    for (int load = 0; load < load_count; load++) begin
+      if (load_bank[load] == 0 && load_full_width[load] == full_width) begin
+        return load;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic int width_job_of(int full_width);
+    for (int job = 0; job < job_count; job++) begin
+      if (job_bank(job) == 0 && job_full_width[job] == full_width && job_cycles[job] >= 0) begin
+        return job;
+      end
+    end
+    return -1;
+  endfunction
+
+  // aresetn alone in the middle of a full-width load of bank 0. A LOAD write
+  // and a LOAD read are offered from the release, so both are taken in the
+  // first aclk cycle that the ports are open, and the read sees the register
+  // before the write. The new load must follow its own FULL_WIDTH.
+  task automatic width_reset_trial(int next_full_width);
+    int          cut;
+    int          next;
+    int          job;
+    int          response;
+    int          read_response;
+    logic [31:0] value;
+    longint      taken_before;
+    longint      taken_cut;
+    string       what;
+
+    cut  = width_load_of(1);
+    next = width_load_of(next_full_width);
+    job  = width_job_of(next_full_width);
+    if (cut < 0 || next < 0 || job < 0) begin
+      fail("case full_width lacks a load or timed job of bank 0 with each FULL_WIDTH");
+    end
+    what = $sformatf("aresetn in a full-width load, then a LOAD with FULL_WIDTH %0d", next_full_width);
+    axi_random = 1'b0;
+
+    // Full-width load cut after some of its groups
+    taken_before = weight_taken;
+    issue_load(cut, 0, 0, RESP_OKAY, response);
+    clk_wait(random_range(60, 12 * (WEIGHT_BEATS + 9)));
+    check_status(32'h2, 32'h2, {what, ": load running"});
+    read_expect(ADDR_LOAD, load_value(cut, 0), 32'hFFFF_FFFF, {what, ": LOAD before the reset"});
+    assert_reset(RESET_ACLK);
+    release_resets(RESET_ACLK, 0, ARESETN_CYCLES);
+    taken_cut = weight_taken - taken_before;
+    if (taken_cut == 0 || taken_cut >= WEIGHT_BEATS * load_groups[cut]) begin
+      fail($sformatf("%s: the cut load took %0d of its %0d beats", what, taken_cut, WEIGHT_BEATS * load_groups[cut]));
+    end
+
+    fork
+      issue_load(next, 0, 0, RESP_OKAY, response);
+      axi_read(ADDR_LOAD, value, read_response);
+    join
+    if (write_taken_time - aclk_reset_release_time > 4.0 * aclk_period) begin
+      fail($sformatf("%s: LOAD taken %0.3f ns after aresetn rose", what, write_taken_time - aclk_reset_release_time));
+    end
+    if (read_response != RESP_OKAY || read_taken_aclk_cycle != write_taken_aclk_cycle) begin
+      fail($sformatf("%s: LOAD read gave %s with its address %0d aclk edges from the write's handshake", what,
+                     response_name(read_response), read_taken_aclk_cycle - write_taken_aclk_cycle));
+    end
+    if (value !== 32'h0) begin
+      fail($sformatf("%s: LOAD read %h in the first aclk cycle after aresetn, expected its reset value 0", what, value));
+    end
+    note($sformatf("%s: cut after %0d beats; LOAD written and read %0.3f ns after the release", what, taken_cut,
+                   write_taken_time - aclk_reset_release_time));
+    read_expect(ADDR_LOAD, load_value(next, 0), 32'hFFFF_FFFF, {what, ": LOAD read back"});
+    finish_load(next, 0);
+    load_flag_of_bank[0] = load_full_width[next];
+
+    // A timed job shows the widths that the new load stored
+    do_job(job, 0, 0);
+    record_width_job(job);
+    check_width_jobs();
+  endtask
+
+  task automatic test_full_width();
+    int response;
+    int earlier_checks;
+
+    read_case("full_width");
+    set_full_rate();
+    weight_gap_exact     = 1'b1;
+    axi_random           = 1'b1;
+    load_flag_of_bank[0] = 0;
+    load_flag_of_bank[1] = 0;
+
+    // Loads, refused loads and jobs of the case
+    run_width_case();
+
+    // rst_n alone keeps LOAD, aresetn alone clears it
+    width_load(width_load_of(1));
+    axi_random = 1'b0;
+    assert_reset(RESET_CLK);
+    release_resets(RESET_CLK, RST_N_CYCLES, 0);
+    wait_engine_ready("rst_n after a full-width load");
+    check_idle_registers("rst_n after a full-width load");
+    assert_reset(RESET_ACLK);
+    release_resets(RESET_ACLK, 0, ARESETN_CYCLES);
+    wait_engine_ready("aresetn after a full-width load");
+    check_idle_registers("aresetn after a full-width load");
+    load_flag_of_bank[0] = 0;
+    load_flag_of_bank[1] = 0;
+
+    // aresetn in the middle of a full-width load
+    earlier_checks = cycle_checks;
+    width_reset_trial(0);
+    width_reset_trial(1);
+    if (cycle_checks - earlier_checks != 2) begin
+      fail("the jobs after the aresetn trials were not timed");
+    end
+
+    // Every gap between groups, at each detected width, both ways
+    for (int full_width = 0; full_width < 2; full_width++) begin
+      for (int width = 1; width <= 8; width++) begin
+        if (gap_checks[full_width][width] == 0) begin
+          fail($sformatf("no exact wt_ready gap checked after a group of detected width %0d with FULL_WIDTH %0d",
+                         width, full_width));
+        end
+      end
+    end
+    for (int full_width = 0; full_width < 2; full_width++) begin
+      note($sformatf("exact wt_ready gaps with FULL_WIDTH %0d after groups of detected width 1 to 8: %0d %0d %0d %0d %0d %0d %0d %0d",
+                     full_width, gap_checks[full_width][1], gap_checks[full_width][2], gap_checks[full_width][3],
+                     gap_checks[full_width][4], gap_checks[full_width][5], gap_checks[full_width][6],
+                     gap_checks[full_width][7], gap_checks[full_width][8]));
+    end
+  endtask
