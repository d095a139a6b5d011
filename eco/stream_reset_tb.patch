# stream_reset_tb.patch
# Testbench checks of stream reset gating and output regions

diff --git a/tb/mxu_tb.sv b/tb/mxu_tb.sv
index d154c74..c2e92db 100644
--- a/tb/mxu_tb.sv
+++ b/tb/mxu_tb.sv
@@ -168,6 +168,7 @@ module mxu_tb;
   realtime clk_tick_time;
   bit      clk_checks_on;
   int      clk_reset_edges;
+  int      rst_n_low_clk_edges;
   int      aresetn_low_clk_edges;
 
   // Values sampled just before each clk edge
@@ -181,7 +182,6 @@ module mxu_tb;
   logic         sampled_res_ready;
   logic [255:0] sampled_res_data;
   logic         sampled_res_last;
-  logic         previous_rst_n;
   logic         previous_res_valid;
   logic         previous_res_ready;
   logic [255:0] previous_res_data;
@@ -239,6 +239,7 @@ module mxu_tb;
   int      serial_job [JOB_DEPTH];
   longint  serial_activation_base [JOB_DEPTH];
   longint  job_last_word_cycle [JOB_DEPTH];
+  bit      clk_reset_cut_pending;
   realtime clk_reset_assert_time;
   realtime clk_reset_release_time;
   realtime aclk_reset_assert_time;
@@ -312,6 +313,10 @@ module mxu_tb;
       @(posedge clk);
       clk_cycle++;
       clk_edge_time = $realtime;
+
+      // rst_n is taken again as the edge itself sees it, because the stream
+      // reset test drops it inside the sample skew
+      sampled_rst_n = rst_n;
       #(clk_skew);
       clk_edge_work();
       clk_tick_time = $realtime;
@@ -401,8 +406,15 @@ module mxu_tb;
     case (test_name)
       "saturation": watchdog_us = 250;
       "resets":     watchdog_us = 150;
+      "region":     watchdog_us = 250;
       default:      watchdog_us = 80;
     endcase
+    if ($test$plusargs("region_after")) begin
+      watchdog_us += 250;
+    end
+    if ($test$plusargs("stream_reset_after")) begin
+      watchdog_us += 80;
+    end
     fork
       begin
         #(watchdog_us * 1000.0);
@@ -442,10 +454,10 @@ module mxu_tb;
     clk_checks_on          = 1'b0;
     aclk_checks_on         = 1'b0;
     clk_reset_edges        = 0;
+    rst_n_low_clk_edges    = 0;
     aresetn_low_clk_edges  = 0;
     aresetn_low_aclk_edges = 0;
     rst_n_low_aclk_edges   = 0;
-    previous_rst_n         = 1'b0;
     previous_res_valid     = 1'b0;
     previous_res_ready     = 1'b0;
     previous_res_data      = '0;
@@ -469,6 +481,7 @@ module mxu_tb;
     jobs_unreported         = 0;
     loads_unreported        = 0;
     job_serial              = 0;
+    clk_reset_cut_pending   = 1'b0;
     clk_reset_assert_time   = 0.0;
     clk_reset_release_time  = 0.0;
     aclk_reset_assert_time  = 0.0;
@@ -510,11 +523,19 @@ module mxu_tb;
       "resets":       test_resets();
       "handshake":    test_handshake();
       "irq":          test_irq();
+      "region":       test_region();
+      "stream_reset": test_stream_reset();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     if (test_name != "irq" && $test$plusargs("irq_after")) begin
       test_irq();
     end
+    if (test_name != "region" && $test$plusargs("region_after")) begin
+      test_region();
+    end
+    if (test_name != "stream_reset" && $test$plusargs("stream_reset_after")) begin
+      test_stream_reset();
+    end
 
     final_checks();
     $display("BENCH PASS");
diff --git a/tb/mxu_tb_jobs.svh b/tb/mxu_tb_jobs.svh
index 251653b..03113f1 100644
--- a/tb/mxu_tb_jobs.svh
+++ b/tb/mxu_tb_jobs.svh
@@ -586,15 +586,17 @@
   // Resets
   // ===========================================================================
 
-  // A point away from the sample and drive times of both clocks
-  task automatic quiet_point();
+  // A point away from the sample and drive times of both clocks, margin
+  // periods from their edges. A margin of 0.15 leaves such a point in every
+  // clk cycle, where 0.25 may skip every other one.
+  task automatic quiet_point(real margin = 0.25);
     realtime clk_phase;
     realtime aclk_phase;
     forever begin
       clk_phase  = $realtime - clk_edge_time;
       aclk_phase = $realtime - aclk_edge_time;
-      if (clk_phase > 0.25 * clk_period && clk_phase < 0.75 * clk_period
-          && aclk_phase > 0.25 * aclk_period && aclk_phase < 0.75 * aclk_period) begin
+      if (clk_phase > margin * clk_period && clk_phase < (1.0 - margin) * clk_period
+          && aclk_phase > margin * aclk_period && aclk_phase < (1.0 - margin) * aclk_period) begin
         return;
       end
       #(0.017);
@@ -602,7 +604,21 @@
   endtask
 
   task automatic on_clk_reset();
-    // Words at the result port are lost, and no beat is taken from now on
+    partial_active = 1'b0;
+    bank_ready[0]  = 1'b0;
+    bank_ready[1]  = 1'b0;
+
+    // Beats and words still move at the first two clk edges that sample
+    // rst_n low, so a fresh reset cuts the requests at the third
+    if (rst_n === 1'b0 && rst_n_low_clk_edges < 3) begin
+      clk_reset_cut_pending = 1'b1;
+    end else begin
+      cut_clk_requests();
+    end
+  endtask
+
+  // Words at the result port are lost, and no beat is taken from now on
+  task automatic cut_clk_requests();
     result_range_offset.delete();
     result_range_length.delete();
     result_range_groups.delete();
@@ -615,8 +631,7 @@
     weight_flush_request     = 1'b1;
     activation_prepared_job  = -1;
     weight_prepared_load     = -1;
-    bank_ready[0]            = 1'b0;
-    bank_ready[1]            = 1'b0;
+    clk_reset_cut_pending    = 1'b0;
   endtask
 
   task automatic on_aclk_reset();
@@ -668,8 +683,8 @@
     endcase
   endfunction
 
-  task automatic assert_reset(int kind);
-    quiet_point();
+  task automatic assert_reset(int kind, real margin = 0.25);
+    quiet_point(margin);
     if (kind & RESET_CLK) begin
       rst_n = 1'b0;
       clk_reset_assert_time = $realtime;
diff --git a/tb/mxu_tb_streams.svh b/tb/mxu_tb_streams.svh
index dcf7250..e1c8c85 100644
--- a/tb/mxu_tb_streams.svh
+++ b/tb/mxu_tb_streams.svh
@@ -62,6 +62,10 @@
   longint set_end_cycle [$];
   longint set_end_serial [$];
 
+  // Beats and words moved at the two clk edges that sample rst_n low before
+  // the ports close
+  longint reset_edge_transfers;
+
   task automatic initialize_streams();
     weight_range_offset.delete();
     weight_range_length.delete();
@@ -103,6 +107,7 @@
     result_last_cycle       = 0;
     set_end_cycle.delete();
     set_end_serial.delete();
+    reset_edge_transfers = 0;
   endtask
 
   // ===========================================================================
@@ -127,7 +132,6 @@
     weight_source_step();
     activation_source_step();
     result_sink_step();
-    previous_rst_n     = sampled_rst_n;
     previous_res_valid = sampled_res_valid;
     previous_res_ready = sampled_res_ready;
     previous_res_data  = sampled_res_data;
@@ -145,16 +149,29 @@
       aresetn_low_clk_edges = 0;
     end
 
-    // Ready and valid are gated from the edge that samples rst_n low
     if (sampled_rst_n === 1'b0) begin
-      if (sampled_wt_ready !== 1'b0 || sampled_act_ready !== 1'b0 || sampled_res_valid !== 1'b0) begin
-        fail($sformatf("port active at a clk edge with rst_n asserted: wt_ready %b act_ready %b res_valid %b",
-                       sampled_wt_ready, sampled_act_ready, sampled_res_valid));
-      end
+      rst_n_low_clk_edges++;
       clk_reset_edges++;
       if (clk_reset_edges >= 3) begin
         clk_checks_on = 1'b1;
       end
+    end else begin
+      rst_n_low_clk_edges = 0;
+    end
+
+    // Ready and valid are gated from the third edge that samples rst_n low.
+    // The synchronized reset takes two edges, and a beat or word that moves
+    // at either of them belongs to the load or job that the reset cuts off.
+    // At power-up the engine's state is unknown until then, so the sources
+    // and the sink count nothing before the first reset has taken effect.
+    if (rst_n_low_clk_edges >= 3) begin
+      if (sampled_wt_ready !== 1'b0 || sampled_act_ready !== 1'b0 || sampled_res_valid !== 1'b0) begin
+        fail($sformatf("port active at clk edge %0d that samples rst_n low: wt_ready %b act_ready %b res_valid %b",
+                       rst_n_low_clk_edges, sampled_wt_ready, sampled_act_ready, sampled_res_valid));
+      end
+      if (clk_reset_cut_pending) begin
+        cut_clk_requests();
+      end
       return;
     end
     if (!clk_checks_on) begin
@@ -170,7 +187,7 @@
     end
 
     // A result word stays until it is taken
-    if (previous_rst_n === 1'b1 && previous_res_valid && !previous_res_ready) begin
+    if (previous_res_valid && !previous_res_ready) begin
       if (sampled_res_valid !== 1'b1) begin
         fail("res_valid fell before the word was taken");
       end
@@ -193,7 +210,8 @@
   task automatic weight_source_step();
     longint idle;
 
-    if (sampled_wt_valid && sampled_wt_ready && sampled_rst_n) begin
+    if (sampled_wt_valid && sampled_wt_ready && rst_n_low_clk_edges < 3
+        && (clk_checks_on || sampled_rst_n)) begin
       if (weight_taken >= weight_allowed) begin
         fail($sformatf("weight beat taken with no load to take it (%0d beats taken, %0d allowed)",
                        weight_taken, weight_allowed));
@@ -216,6 +234,7 @@
       end
       weight_last_beat_cycle = clk_cycle;
       weight_continuous      = 1'b1;
+      reset_edge_transfers  += !sampled_rst_n;
 
       weight_taken++;
       weight_range_position++;
@@ -259,7 +278,8 @@
   task automatic activation_source_step();
     longint idle;
 
-    if (sampled_act_valid && sampled_act_ready && sampled_rst_n) begin
+    if (sampled_act_valid && sampled_act_ready && rst_n_low_clk_edges < 3
+        && (clk_checks_on || sampled_rst_n)) begin
       if (activation_taken >= activation_allowed) begin
         fail($sformatf("activation beat taken with no job to take it (%0d beats taken, %0d allowed)",
                        activation_taken, activation_allowed));
@@ -279,6 +299,7 @@
       end
       activation_last_beat_cycle = clk_cycle;
       activation_continuous      = 1'b1;
+      reset_edge_transfers      += !sampled_rst_n;
 
       activation_taken++;
       activation_range_position++;
@@ -357,16 +378,21 @@
   task automatic result_sink_step();
     int index;
 
-    if (sampled_res_valid && sampled_res_ready && sampled_rst_n) begin
+    if (sampled_res_valid && sampled_res_ready && rst_n_low_clk_edges < 3
+        && (clk_checks_on || sampled_rst_n)) begin
       if (result_range_offset.size() == 0) begin
         fail($sformatf("result word with none expected (res_last %b, data %h)", sampled_res_last, sampled_res_data));
       end
+
+      // A word at an edge that samples rst_n low counts for the cut-off job
+      // with its content unchecked
       index = result_range_offset[0] + result_range_position;
-      if (sampled_res_data !== result_memory[index] || sampled_res_last !== last_memory[index]) begin
+      if (sampled_rst_n && (sampled_res_data !== result_memory[index] || sampled_res_last !== last_memory[index])) begin
         fail(describe_result(index, sampled_res_data, sampled_res_last));
       end
       result_received++;
-      result_last_cycle = clk_cycle;
+      result_last_cycle     = clk_cycle;
+      reset_edge_transfers += !sampled_rst_n;
       if (sampled_res_last) begin
         set_end_cycle.push_back(clk_cycle);
         set_end_serial.push_back(result_range_serial[0]);
diff --git a/tb/mxu_tb_tests.svh b/tb/mxu_tb_tests.svh
index 6c52e49..46cde6b 100644
--- a/tb/mxu_tb_tests.svh
+++ b/tb/mxu_tb_tests.svh
@@ -526,7 +526,8 @@
   endtask
 
   // Fires a reset and checks the state that it leaves
-  task automatic reset_and_check(int kind, int clk_cycles, int aclk_cycles, int load, int next_job);
+  task automatic reset_and_check(int kind, int clk_cycles, int aclk_cycles, int load, int next_job,
+                                 real margin = 0.25);
     int          had_job;
     int          had_load;
     int          response;
@@ -534,7 +535,7 @@
 
     had_job  = jobs_unreported;
     had_load = loads_unreported;
-    assert_reset(kind);
+    assert_reset(kind, margin);
     fork
       begin
         release_resets(kind, clk_cycles, aclk_cycles);
@@ -1552,3 +1553,395 @@
     irq_test_request = 1'b1;
     wait (!irq_test_request);
   endtask
+
+  // ===========================================================================
+  // aresetn around a one-plane final K-block
+  // ===========================================================================
+
+  // Case region: load 0 is one all-zero group, load 1 holds 32 groups of
+  // widths 1 to 8. Job 0 runs one set on load 0 and job 1 runs 12 sets of
+  // 4 channel groups on load 1, both with CLEAR and DRAIN.
+  task automatic make_region_case();
+    int          width;
+    int          beat;
+    logic [7:0]  weight;
+    logic [31:0] field;
+
+    case_name  = "region";
+    step_count = 0;
+    load_count = 2;
+    job_count  = 2;
+
+    // Weights
+    load_bank[0]   = 0;
+    load_groups[0] = 1;
+    load_offset[0] = 0;
+    load_bank[1]   = 0;
+    load_groups[1] = BANK_GROUPS;
+    load_offset[1] = WEIGHT_BEATS;
+    for (beat = 0; beat < WEIGHT_BEATS; beat++) begin
+      weight_memory[beat] = '0;
+    end
+    for (int group = 0; group < BANK_GROUPS; group++) begin
+      width = group % 8 + 1;
+      for (int index = 0; index < WEIGHT_BEATS * weights_per_beat; index++) begin
+        field = random_word() & ((32'h1 << width) - 1);
+        if (field[width - 1]) begin
+          field -= 32'h1 << width;
+        end
+        weight = 8'(field);
+        if (index == 0) begin
+          weight = 8'(-(32'sh1 <<< (width - 1)));
+        end
+        beat = load_offset[1] + WEIGHT_BEATS * group + index / weights_per_beat;
+        weight_memory[beat][8 * (index % weights_per_beat) +: 8] = weight;
+      end
+    end
+    for (int load = 0; load < load_count; load++) begin
+      for (int group = 0; group < load_groups[load]; group++) begin
+        load_width[load][group] = group_width(load_offset[load] + WEIGHT_BEATS * group);
+      end
+    end
+
+    // Jobs
+    job_register[0] = 32'h0000_3000;
+    job_sets[0]     = 1;
+    job_register[1] = 32'h0000_3030;
+    job_sets[1]     = 12;
+    for (int job = 0; job < job_count; job++) begin
+      job_activation_offset[job] = (job == 0) ? 0 : job_beats(0);
+      job_result_offset[job]     = (job == 0) ? 0 : job_words(0);
+      job_figure[job]            = -1;
+      job_cycles[job]            = -1;
+      job_set_cycles[job]        = -1;
+      for (int index = 0; index < job_beats(job); index++) begin
+        activation_memory[job_activation_offset[job] + index] = random_wide();
+      end
+      expect_results(job, job);
+    end
+    note($sformatf("case region: widths %0d to %0d in load 1, %0d and %0d result words",
+                   load_width[1][0], load_width[1][7], job_words(0), job_words(1)));
+  endtask
+
+  // Result words of a CLEAR and DRAIN job on the groups of one load, with
+  // saturation at each K-block
+  task automatic expect_results(int job, int load);
+    int                blocks;
+    int                groups;
+    int                word;
+    int                beat;
+    longint            sum;
+    longint            block_sum;
+    logic signed [7:0] weight;
+    logic signed [7:0] activation;
+
+    blocks = job_k_blocks(job);
+    groups = job_groups(job);
+    for (int set = 0; set < job_sets[job]; set++) begin
+      for (int pixel = 0; pixel < TILES; pixel++) begin
+        for (int channel = 0; channel < groups; channel++) begin
+          word = job_result_offset[job] + TILES * groups * set + groups * pixel + channel;
+          for (int column = 0; column < COLUMNS; column++) begin
+            sum = 0;
+            for (int block = 0; block < blocks; block++) begin
+              block_sum = 0;
+              beat      = job_activation_offset[job] + TILES * blocks * set + blocks * pixel + block;
+              for (int input_index = 0; input_index < 32; input_index++) begin
+                weight     = weight_memory[load_offset[load] + WEIGHT_BEATS * (groups * block + channel)
+                                           + 2 * column + input_index / 16][8 * (input_index % 16) +: 8];
+                activation = activation_memory[beat][8 * input_index +: 8];
+                block_sum += longint'(weight) * longint'(activation);
+              end
+              sum = (block == 0) ? block_sum : sum + block_sum;
+              if (sum > 64'sh7FFF_FFFF) begin
+                sum = 64'sh7FFF_FFFF;
+              end else if (sum < -64'sh8000_0000) begin
+                sum = -64'sh8000_0000;
+              end
+            end
+            result_memory[word][32 * column +: 32] = 32'(sum);
+          end
+          last_memory[word] = (pixel == TILES - 1) && (channel == groups - 1);
+        end
+      end
+    end
+  endtask
+
+  // One-set job on the zero group with aresetn offset clk cycles from its
+  // plane, then a LOAD at the release and a 12-set job that fills every
+  // output region before its words are read
+  task automatic region_trial(int offset, output real fall, output int words);
+    int      response;
+    longint  last_beat;
+    longint  plane;
+    longint  received;
+    realtime plane_time;
+
+    note($sformatf("aresetn in clk cycle %0d from the set's only plane", offset));
+    set_full_rate();
+    full_rate  = 1'b0;
+    axi_random = 1'b0;
+    set_irq_enable_all();
+    do_load(0, 0, 0);
+    received = result_received;
+    issue_start(0, 0, 0, RESP_OKAY, response);
+
+    // The only plane is read 10 clk edges after the set's last beat
+    last_beat = serial_activation_base[job_serial % JOB_DEPTH] + TILES - 1;
+    while (!beat_cycle.exists(last_beat)) begin
+      @(clk_tick);
+    end
+    plane = beat_cycle[last_beat] + 10;
+    while (clk_cycle < plane + offset) begin
+      @(clk_tick);
+    end
+    plane_time = clk_edge_time - (clk_cycle - plane) * clk_period;
+    reset_and_check(RESET_ACLK, 0, ARESETN_CYCLES + 2, 1, 1, 0.15);
+
+    // A fall after the plane's edge leaves the set fully issued, so its words are owed
+    fall  = (aclk_reset_assert_time - plane_time) / clk_period;
+    words = int'(result_received - received);
+    if (fall < offset || fall > offset + 1) begin
+      fail($sformatf("aresetn fell %0.2f clk cycles after the plane, planned in cycle %0d", fall, offset));
+    end
+    if (fall > 0.0 && words != TILES) begin
+      fail($sformatf("aresetn %0.2f clk cycles after the set's only plane: %0d words sent, expected %0d",
+                     fall, words, TILES));
+    end
+
+    // Eight sets fill the eight regions while res_ready is low
+    result_ready_mode = READY_LOW;
+    issue_start(1, 0, 0, RESP_OKAY, response);
+    clk_wait(1500);
+    result_ready_mode    = READY_RANDOM;
+    result_ready_percent = 5;
+    finish_job(1);
+    drain_results(20000, "region job after aresetn");
+    result_ready_mode = READY_HIGH;
+  endtask
+
+  task automatic test_region_work();
+    real   fall;
+    int    words;
+    string falls;
+
+    make_region_case();
+    falls = "";
+
+    // Each cycle from before the plane to the first slots, then through the drain
+    for (int offset = -5; offset <= 24; offset += (offset < 6) ? 1 : 6) begin
+      region_trial(offset, fall, words);
+      note($sformatf("aresetn %0.2f clk cycles after the plane: %0d words of the cut job, 12 sets checked after it",
+                     fall, words));
+      falls = {falls, $sformatf(" %0.2f", fall)};
+    end
+    note($sformatf("aresetn at%s clk cycles from a one-plane final K-block", falls));
+  endtask
+
+  // Own process, as for the irq run
+  bit region_test_request;
+
+  initial begin : region_test_process
+    region_test_request = 1'b0;
+    forever begin
+      wait (region_test_request);
+      test_region_work();
+      region_test_request = 1'b0;
+    end
+  end
+
+  task automatic test_region();
+    wait (!region_test_request);
+    region_test_request = 1'b1;
+    wait (!region_test_request);
+  endtask
+
+  // ===========================================================================
+  // rst_n between clk edges with a stream port active
+  // ===========================================================================
+
+  localparam int PORT_WEIGHTS     = 0;
+  localparam int PORT_ACTIVATIONS = 1;
+  localparam int PORT_RESULTS     = 2;
+
+  function automatic logic [2:0] stream_handshakes();
+    return {res_valid, act_ready, wt_ready};
+  endfunction
+
+  function automatic string port_name(int port);
+    case (port)
+      PORT_WEIGHTS:     return "wt_ready";
+      PORT_ACTIVATIONS: return "act_ready";
+      default:          return "res_valid";
+    endcase
+  endfunction
+
+  function automatic string handshake_text(logic [2:0] value);
+    return $sformatf("wt_ready %b act_ready %b res_valid %b", value[0], value[1], value[2]);
+  endfunction
+
+  // rst_n falls lead_ns before a clk edge in a cycle with the port at 1. With
+  // flowing set, res_ready is 1 so that words move at the two edges before
+  // the port closes.
+  task automatic stream_reset_trial(int port, real lead_ns, bit flowing);
+    int          response;
+    int          waited;
+    longint      transfers;
+    logic [2:0]  handshakes;
+    logic [2:0]  after_edge;
+    logic [2:0]  before_edge;
+    logic [31:0] value;
+    string       what;
+
+    what = $sformatf("rst_n %0.0f ps before a clk edge with %s at 1", lead_ns * 1000.0, port_name(port));
+    if (flowing) begin
+      what = {what, " and words moving"};
+    end
+    note(what);
+    set_full_rate();
+    full_rate = 1'b0;
+    set_irq_enable_all();
+
+    // Traffic
+    case (port)
+      PORT_WEIGHTS: begin
+        issue_load(0, 0, 0, RESP_OKAY, response);
+        clk_wait(random_range(0, 40));
+      end
+      PORT_ACTIVATIONS: begin
+        ensure_bank(0, 0);
+        issue_start(0, 0, 0, RESP_OKAY, response);
+        clk_wait(random_range(0, 10));
+      end
+      default: begin
+        ensure_bank(0, 0);
+        result_ready_mode = READY_LOW;
+        issue_start(0, 0, 0, RESP_OKAY, response);
+        clk_wait(300);
+        if (flowing) begin
+          result_ready_mode = READY_HIGH;
+          clk_wait(random_range(1, 6));
+        end
+      end
+    endcase
+
+    // A cycle with the port at 1 just after its edge
+    waited = 0;
+    do begin
+      @(posedge clk);
+      #(0.001);
+      handshakes = stream_handshakes();
+      waited++;
+      if (waited > 2000) begin
+        fail($sformatf("%s: %s not 1 within 2000 clk cycles", what, port_name(port)));
+      end
+    end while (handshakes[port] !== 1'b1);
+    after_edge = handshakes;
+
+    // Drop rst_n, then compare just before the next edge
+    transfers = reset_edge_transfers;
+    #(clk_period - lead_ns - 0.001);
+    rst_n = 1'b0;
+    clk_reset_assert_time = $realtime;
+    on_clk_reset();
+    #(lead_ns - 0.001);
+    before_edge = stream_handshakes();
+    if (before_edge !== after_edge) begin
+      fail($sformatf("%s: %s 1 ps before the clk edge, %s 1 ps after the edge before: a handshake changed between edges",
+                     what, handshake_text(before_edge), handshake_text(after_edge)));
+    end
+
+    // Ports closed after the second edge that samples rst_n low
+    @(posedge clk);
+    @(posedge clk);
+    #(0.001);
+    if (stream_handshakes() !== 3'b000) begin
+      fail($sformatf("%s: %s after the second clk edge that samples rst_n low", what,
+                     handshake_text(stream_handshakes())));
+    end
+
+    // The source or the sink was moving, so the edge that first samples rst_n
+    // low takes a beat or word
+    @(clk_tick);
+    if ((port != PORT_RESULTS || flowing) && reset_edge_transfers == transfers) begin
+      fail($sformatf("%s: no beat or word moved at the two clk edges before the ports closed", what));
+    end
+    result_ready_mode = READY_HIGH;
+
+    // Release, and a LOAD from the first aclk cycle after it
+    quiet_point();
+    release_resets(RESET_CLK, RST_N_CYCLES, 0);
+    prepare_activations(0);
+    weight_gap_percent = 100;
+    load_after_clk_reset(0);
+
+    // The cut-off load or job is reported once, as aborted
+    aclk_wait(10);
+    read_register(ADDR_IRQ_STATUS, value);
+    case (port)
+      PORT_WEIGHTS: begin
+        if ((value & 32'hF) != IRQ_LOAD_ABORTED) begin
+          fail($sformatf("%s: IRQ_STATUS %h after rst_n cut a load, expected LOAD_ABORTED alone", what, value));
+        end
+      end
+      default: begin
+        if ((value & 32'hF) != IRQ_JOB_ABORTED) begin
+          fail($sformatf("%s: IRQ_STATUS %h after rst_n cut a job, expected JOB_ABORTED alone", what, value));
+        end
+      end
+    endcase
+    write_expect(ADDR_IRQ_STATUS, value & 32'hF, RESP_OKAY, "clearing the abort");
+    jobs_unreported  = 0;
+    loads_unreported = 1;
+    check_status(32'h2, 32'h1F, {what, ", new load waiting for beats"});
+
+    // A load and a job after the reset
+    weight_gap_percent = 0;
+    finish_load(0, 0);
+    if (activation_taken != activation_allowed) begin
+      fail($sformatf("%s: activation beats taken after the reset with no job started", what));
+    end
+    do_job(0, 0, 0);
+    drain_results(20000, what);
+    clk_wait(60);
+    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, {what, ": no second report"});
+  endtask
+
+  task automatic test_stream_reset_work();
+    real leads [4];
+    int  trials;
+
+    read_case("outbuf");
+    axi_random = 1'b0;
+    leads[0] = 0.03 * clk_period;
+    leads[1] = 0.17 * clk_period;
+    leads[2] = 0.48 * clk_period;
+    leads[3] = 0.93 * clk_period;
+    trials   = 0;
+    for (int port = PORT_WEIGHTS; port <= PORT_RESULTS; port++) begin
+      foreach (leads[i]) begin
+        stream_reset_trial(port, leads[i], port == PORT_RESULTS && i % 2 == 1);
+        trials++;
+      end
+    end
+    note($sformatf("%0d rst_n falls between clk edges, each stream handshake held to the edge, %0d beats and words counted for the cut-off requests",
+                   trials, reset_edge_transfers));
+  endtask
+
+  // Own process, as for the irq run
+  bit stream_reset_test_request;
+
+  initial begin : stream_reset_test_process
+    stream_reset_test_request = 1'b0;
+    forever begin
+      wait (stream_reset_test_request);
+      test_stream_reset_work();
+      stream_reset_test_request = 1'b0;
+    end
+  end
+
+  task automatic test_stream_reset();
+    wait (!stream_reset_test_request);
+    stream_reset_test_request = 1'b1;
+    wait (!stream_reset_test_request);
+  endtask
