# irq_register_tb.patch
# Testbench checks of the registered irq

--- a/tb/mxu_tb.sv
+++ b/tb/mxu_tb.sv
@@ -212,6 +212,9 @@
   logic [31:0] sampled_rdata;
   logic [1:0]  sampled_rresp;
   logic        sampled_irq;
+  logic [7:0]  sampled_awaddr;
+  logic [31:0] sampled_wdata;
+  logic [3:0]  sampled_wstrb;
   logic        previous_axi_aresetn;
   logic        previous_bvalid;
   logic        previous_bready;
@@ -340,6 +343,8 @@
 
   task automatic setup_run();
     real period_ns;
+    real aclk_ns;
+    bit  aclk_set;
     int  watchdog_us;
 
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -369,6 +374,23 @@
     clk_period   = period_ns;
     clk_skew     = clk_period / 10.0;
     aclk_half_ps = int'(period_ns * 1000.0) + random_range(-4, 4);
+
+    // +aclk_ns sets aclk's period apart from clk's, with the same offset
+    aclk_set = $value$plusargs("aclk_ns=%f", aclk_ns);
+    if (aclk_set) begin
+      if (aclk_ns <= 0.0) begin
+        fail($sformatf("aclk_ns %0.3f is no period", aclk_ns));
+      end
+      aclk_half_ps += int'(aclk_ns * 500.0) - int'(period_ns * 1000.0);
+    end
+
+    // The irq run repeats each report at one aclk edge from its START, LOAD
+    // or rst_n, and takes aclk without the offset. The clk generator rounds
+    // its half period to the ps, so aclk at twice clk is twice that rounded
+    // half. +irq_after runs it after another test, in the same simulation.
+    if (test_name == "irq" || $test$plusargs("irq_after")) begin
+      aclk_half_ps = aclk_set ? int'(aclk_ns * 500.0) : 2 * int'(period_ns * 500.0);
+    end
     aclk_period  = 2.0 * aclk_half_ps * 0.001;
     aclk_skew    = aclk_period / 10.0;
     aclk_start   = random_range(101, 1899) * 0.001 * period_ns;
@@ -471,6 +493,11 @@
 
     power_up();
 
+    // Runs that set no IRQ_ENABLE of their own still check irq at every report
+    if (test_name inside {"workload", "drain", "widths", "saturation", "outbuf", "backpressure"}) begin
+      enable_interrupts_quietly();
+    end
+
     case (test_name)
       "workload":     test_workload();
       "drain":        test_drain();
@@ -482,8 +509,12 @@
       "busy":         test_busy();
       "resets":       test_resets();
       "handshake":    test_handshake();
+      "irq":          test_irq();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
+    if (test_name != "irq" && $test$plusargs("irq_after")) begin
+      test_irq();
+    end
 
     final_checks();
     $display("BENCH PASS");
--- a/tb/mxu_tb_axi.svh
+++ b/tb/mxu_tb_axi.svh
@@ -14,7 +14,6 @@
   longint  write_data_cycle;
   bit      read_address_pending;
   longint  read_address_cycle;
-  int      irq_enable_age;
   logic    previous_irq;
   longint  irq_rise_cycle;
 
@@ -22,8 +21,8 @@
   realtime write_taken_time;
   longint  write_taken_aclk_cycle;
   longint  write_taken_clk_cycle;
-  logic    irq_at_read_address;
-  logic    irq_at_read_data;
+  longint  read_taken_aclk_cycle;
+  logic    irq_at_read_response;
 
   // Allowances granted at the handshake of a START or LOAD write, because the
   // engine may take beats before the write response reaches the bench
@@ -50,14 +49,13 @@
     write_data_cycle       = 0;
     read_address_pending   = 1'b0;
     read_address_cycle     = 0;
-    irq_enable_age         = 0;
     previous_irq           = 1'b0;
     irq_rise_cycle         = 0;
     write_taken_time       = 0.0;
     write_taken_aclk_cycle = 0;
     write_taken_clk_cycle  = 0;
-    irq_at_read_address    = 1'b0;
-    irq_at_read_data       = 1'b0;
+    read_taken_aclk_cycle  = 0;
+    irq_at_read_response   = 1'b0;
     start_hook_armed       = 1'b0;
     start_hook_fired       = 1'b0;
     start_hook_beats       = 0;
@@ -72,6 +70,7 @@
     load_hook_fired        = 1'b0;
     load_hook_beats        = 0;
     load_hook_time         = 0.0;
+    initialize_irq_model();
   endtask
 
   function automatic string response_name(int response);
@@ -89,6 +88,406 @@
   endfunction
 
   // ===========================================================================
+  // Interrupt reference
+  // ===========================================================================
+
+  // Each IRQ_STATUS bit is low, high or open. A bit is open while a job or
+  // load that can still set it is outstanding, because the bench cannot tell
+  // the edge at which a report crosses from clk. The next read settles it.
+  localparam int LEVEL_LOW   = 0;
+  localparam int LEVEL_HIGH  = 1;
+  localparam int LEVEL_OPEN  = 2;
+  localparam int IRQ_HISTORY = 16;
+
+  // Write or reset behind a change of the expected irq
+  localparam int CHANGE_NONE        = 0;
+  localparam int CHANGE_ENABLE_RISE = 1;
+  localparam int CHANGE_ENABLE_FALL = 2;
+  localparam int CHANGE_CLEAR_FALL  = 3;
+  localparam int CHANGE_RESET_FALL  = 4;
+
+  localparam longint NO_EDGE = 64'h7FFF_FFFF_FFFF_FFFF;
+
+  bit          irq_model_on;
+  longint      irq_model_start;
+  int          irq_reset_edges;
+  int          status_level [4];
+  int          reports_owed [2];
+  logic [3:0]  enable_level;
+  logic [3:0]  enable_history [IRQ_HISTORY];
+  logic [3:0]  clear_history [IRQ_HISTORY];
+  longint      register_write_edge;
+  realtime     previous_aclk_edge_time;
+
+  // Expected irq: OR of IRQ_STATUS & IRQ_ENABLE after the last two edges
+  int          pending_previous;
+  int          pending_older;
+  int          change_previous;
+  int          change_older;
+  logic [11:0] registers_previous;
+  logic [11:0] registers_older;
+
+  // An open OR seen high stays high until the next register write
+  longint      high_from;
+  longint      high_until;
+
+  // The write as the engine holds it
+  bit          held_address_valid;
+  bit          held_data_valid;
+  logic [7:0]  held_address;
+  logic [31:0] held_data;
+  logic [3:0]  held_strobe;
+  bit          write_due;
+  bit          response_due;
+  logic [7:0]  response_address;
+  logic [31:0] response_data;
+  logic [3:0]  response_strobe;
+
+  // Changes of irq at any time
+  realtime     irq_change_time;
+  longint      irq_fall_count;
+
+  // Exact checks made
+  longint      irq_checks;
+  int          irq_read_checks;
+  int          irq_enable_rises;
+  int          irq_enable_falls;
+  int          irq_clear_falls;
+  int          irq_reset_falls;
+  int          irq_rst_n_checks;
+
+  task automatic initialize_irq_model();
+    irq_model_on            = 1'b0;
+    irq_model_start         = 0;
+    irq_reset_edges         = 0;
+    reset_irq_registers();
+    for (int i = 0; i < IRQ_HISTORY; i++) begin
+      enable_history[i] = 4'h0;
+      clear_history[i]  = 4'h0;
+    end
+    previous_aclk_edge_time = 0.0;
+    pending_previous        = LEVEL_LOW;
+    pending_older           = LEVEL_LOW;
+    change_previous         = CHANGE_NONE;
+    change_older            = CHANGE_NONE;
+    registers_previous      = '0;
+    registers_older         = '0;
+    irq_checks              = 0;
+    irq_read_checks         = 0;
+    irq_enable_rises        = 0;
+    irq_enable_falls        = 0;
+    irq_clear_falls         = 0;
+    irq_reset_falls         = 0;
+    irq_rst_n_checks        = 0;
+  endtask
+
+  task automatic reset_irq_registers();
+    for (int b = 0; b < 4; b++) begin
+      status_level[b] = LEVEL_LOW;
+    end
+    reports_owed[0]     = 0;
+    reports_owed[1]     = 0;
+    enable_level        = 4'h0;
+    register_write_edge = -1;
+    high_from           = -1;
+    high_until          = NO_EDGE;
+    held_address_valid  = 1'b0;
+    held_data_valid     = 1'b0;
+    held_address        = '0;
+    held_data           = '0;
+    held_strobe         = '0;
+    write_due           = 1'b0;
+    response_due        = 1'b0;
+    response_address    = '0;
+    response_data       = '0;
+    response_strobe     = '0;
+  endtask
+
+  initial begin : irq_change_monitor
+    irq_change_time = -1.0;
+    irq_fall_count  = 0;
+    forever begin
+      @(irq);
+      irq_change_time = $realtime;
+      if (irq === 1'b0) begin
+        irq_fall_count++;
+      end
+    end
+  end
+
+  function automatic int pending_level();
+    bit open;
+    open = 1'b0;
+    for (int b = 0; b < 4; b++) begin
+      if (enable_level[b] && status_level[b] == LEVEL_HIGH) begin
+        return LEVEL_HIGH;
+      end
+      if (enable_level[b] && status_level[b] == LEVEL_OPEN) begin
+        open = 1'b1;
+      end
+    end
+    return open ? LEVEL_OPEN : LEVEL_LOW;
+  endfunction
+
+  function automatic string level_name(int level);
+    case (level)
+      LEVEL_LOW:  return "0";
+      LEVEL_HIGH: return "1";
+      default:    return "open";
+    endcase
+  endfunction
+
+  // Status levels in bits 7:0, two a bit, and IRQ_ENABLE in bits 11:8
+  function automatic logic [11:0] registers_now();
+    logic [11:0] packed_levels;
+    packed_levels[11:8] = enable_level;
+    for (int b = 0; b < 4; b++) begin
+      packed_levels[2 * b +: 2] = 2'(status_level[b]);
+    end
+    return packed_levels;
+  endfunction
+
+  function automatic string registers_text(logic [11:0] packed_levels);
+    string text;
+    text = "";
+    for (int b = 3; b >= 0; b--) begin
+      text = {text, packed_levels[2 * b +: 2] == 2'(LEVEL_OPEN) ? "?" : level_name(int'(packed_levels[2 * b +: 2]))};
+    end
+    return $sformatf("IRQ_STATUS %s, IRQ_ENABLE %h", text, packed_levels[11:8]);
+  endfunction
+
+  function automatic string change_name(int change);
+    case (change)
+      CHANGE_ENABLE_RISE: return ", after an IRQ_ENABLE write enabled a set bit";
+      CHANGE_ENABLE_FALL: return ", after an IRQ_ENABLE write dropped the last set bit";
+      CHANGE_CLEAR_FALL:  return ", after an IRQ_STATUS write cleared the last enabled bit";
+      default:            return "";
+    endcase
+  endfunction
+
+  // One aclk edge: check the irq seen before it, then step the registers
+  task automatic irq_model_edge();
+    longint current_edge;
+    int     expected;
+    int     pending_before;
+    int     pending_after;
+    int     change;
+    bit     register_write;
+    logic [3:0] cleared;
+    string  hint;
+
+    current_edge = aclk_cycle;
+
+    // irq changes only at aclk edges
+    if (irq_model_on && irq_change_time > previous_aclk_edge_time + 0.0005
+        && irq_change_time < aclk_edge_time - 0.0005) begin
+      fail($sformatf("irq changed at %0.3f ns, between the aclk edges at %0.3f and %0.3f ns",
+                     irq_change_time, previous_aclk_edge_time, aclk_edge_time));
+    end
+    previous_aclk_edge_time = aclk_edge_time;
+
+    // Seen irq against the registers two edges back
+    if (irq_model_on) begin
+      if (high_from >= 0 && current_edge - 2 > high_until) begin
+        high_from = -1;
+      end
+      expected = pending_older;
+      if (expected == LEVEL_OPEN && high_from >= 0 && current_edge - 2 >= high_from) begin
+        expected = LEVEL_HIGH;
+      end
+      if (enable_history[(current_edge - 2) % IRQ_HISTORY] == 4'h0 && current_edge - 2 >= irq_model_start
+          && sampled_irq !== 1'b0) begin
+        fail($sformatf("irq %b with IRQ_ENABLE at 0 two aclk edges earlier", sampled_irq));
+      end
+      if (expected != LEVEL_OPEN) begin
+        if (sampled_irq !== expected[0] && change_older == CHANGE_RESET_FALL) begin
+          fail($sformatf("irq %b before aclk edge %0d, expected 0 from the synchronized aresetn, which clears the registers and the irq flip-flop at edge %0d",
+                         sampled_irq, current_edge, current_edge - 1));
+        end
+        if (sampled_irq !== expected[0]) begin
+          hint = change_name(change_older);
+          if (register_write_edge == current_edge - 1) begin
+            hint = {hint, "; the register write at the next edge shows on irq one edge later"};
+          end
+          fail($sformatf("irq %b before aclk edge %0d, expected %s from %s after edge %0d%s", sampled_irq,
+                         current_edge, level_name(expected), registers_text(registers_older), current_edge - 2, hint));
+        end
+        irq_checks++;
+        case (change_older)
+          CHANGE_ENABLE_RISE: irq_enable_rises++;
+          CHANGE_ENABLE_FALL: irq_enable_falls++;
+          CHANGE_CLEAR_FALL:  irq_clear_falls++;
+          CHANGE_RESET_FALL:  irq_reset_falls += (previous_irq === 1'b1);
+          default: ;
+        endcase
+        if (expected == LEVEL_HIGH && rst_n_low_aclk_edges > 0) begin
+          irq_rst_n_checks++;
+        end
+      end else if (sampled_irq === 1'b1) begin
+        high_from  = current_edge - 2;
+        high_until = (register_write_edge > current_edge - 2) ? register_write_edge - 1 : NO_EDGE;
+      end
+    end
+
+    // Registers after this edge
+    if (sampled_axi_aresetn === 1'b0) begin
+      irq_reset_edges++;
+    end else begin
+      irq_reset_edges = 0;
+    end
+    pending_before = pending_previous;
+    change  = CHANGE_NONE;
+    cleared = 4'h0;
+    if (irq_reset_edges >= 3) begin
+      // The synchronized aresetn clears the registers and the irq flip-flop
+      // at the third edge that samples aresetn low
+      if (irq_reset_edges == 3) begin
+        if (irq_model_on) begin
+          if (aclk_edge_time - aclk_reset_assert_time < 2.0 * aclk_period
+              || aclk_edge_time - aclk_reset_assert_time > 3.0 * aclk_period) begin
+            fail($sformatf("aresetn fell %0.3f ns before the third aclk edge that samples it, outside 2 to 3 aclk cycles",
+                           aclk_edge_time - aclk_reset_assert_time));
+          end
+          change_previous  = CHANGE_RESET_FALL;
+          pending_previous = LEVEL_LOW;
+        end else begin
+          irq_model_on     = 1'b1;
+          irq_model_start  = current_edge;
+          pending_previous = LEVEL_LOW;
+          change_previous  = CHANGE_NONE;
+        end
+      end
+      reset_irq_registers();
+    end else begin
+      register_write = 1'b0;
+
+      // Response of the write that took effect before
+      if (response_due && sampled_bvalid === 1'b1 && sampled_bready === 1'b1) begin
+        response_due = 1'b0;
+        if (sampled_bresp == 2'd0 && response_strobe == 4'hF) begin
+          if (response_address == ADDR_CONTROL && response_data[0]) begin
+            reports_owed[0]++;
+          end
+          if (response_address == ADDR_LOAD) begin
+            reports_owed[1]++;
+          end
+        end
+      end
+
+      // A write whose address and data were both held takes effect
+      if (write_due) begin
+        write_due        = 1'b0;
+        response_due     = 1'b1;
+        response_address = held_address;
+        response_data    = held_data;
+        response_strobe  = held_strobe;
+        if (held_strobe == 4'hF && held_address == ADDR_IRQ_ENABLE) begin
+          enable_level   = held_data[3:0];
+          register_write = 1'b1;
+        end
+        if (held_strobe == 4'hF && held_address == ADDR_IRQ_STATUS) begin
+          cleared = held_data[3:0];
+          for (int b = 0; b < 4; b++) begin
+            if (cleared[b]) begin
+              status_level[b] = LEVEL_LOW;
+            end
+          end
+          register_write = 1'b1;
+        end
+      end
+
+      // Handshakes of this edge
+      if (sampled_awvalid === 1'b1 && sampled_awready === 1'b1) begin
+        held_address_valid = 1'b1;
+        held_address       = sampled_awaddr;
+      end
+      if (sampled_wvalid === 1'b1 && sampled_wready === 1'b1) begin
+        held_data_valid = 1'b1;
+        held_data       = sampled_wdata;
+        held_strobe     = sampled_wstrb;
+      end
+      if (held_address_valid && held_data_valid) begin
+        held_address_valid = 1'b0;
+        held_data_valid    = 1'b0;
+        write_due          = 1'b1;
+      end
+
+      // An outstanding job or load may report at any edge, a cleared bit included
+      for (int b = 0; b < 4; b++) begin
+        if (reports_owed[b / 2] > 0 && status_level[b] == LEVEL_LOW) begin
+          status_level[b] = LEVEL_OPEN;
+        end
+      end
+
+      pending_after = pending_level();
+      if (register_write) begin
+        register_write_edge = current_edge;
+        if (high_from >= 0 && high_until == NO_EDGE) begin
+          high_until = current_edge - 1;
+        end
+        if (pending_before == LEVEL_LOW && pending_after == LEVEL_HIGH && held_address == ADDR_IRQ_ENABLE) begin
+          change = CHANGE_ENABLE_RISE;
+        end
+        if (pending_before == LEVEL_HIGH && pending_after == LEVEL_LOW) begin
+          change = (held_address == ADDR_IRQ_ENABLE) ? CHANGE_ENABLE_FALL : CHANGE_CLEAR_FALL;
+        end
+      end
+    end
+    enable_history[current_edge % IRQ_HISTORY] = enable_level;
+    clear_history[current_edge % IRQ_HISTORY]  = cleared;
+
+    pending_older      = pending_previous;
+    change_older       = change_previous;
+    registers_older    = registers_previous;
+    pending_previous   = pending_level();
+    change_previous    = change;
+    registers_previous = registers_now();
+  endtask
+
+  // A read of IRQ_STATUS gives the bits after its address edge
+  task automatic irq_model_read(longint address_edge, logic [3:0] value);
+    logic [3:0] cleared;
+    int         reported [2];
+
+    if (aclk_cycle - address_edge >= IRQ_HISTORY) begin
+      return;
+    end
+    cleared = 4'h0;
+    for (longint e = address_edge + 1; e <= aclk_cycle; e++) begin
+      cleared |= clear_history[e % IRQ_HISTORY];
+    end
+    reported[0] = 0;
+    reported[1] = 0;
+    for (int b = 0; b < 4; b++) begin
+      if (cleared[b]) begin
+        continue;
+      end
+      if (value[b] && status_level[b] == LEVEL_OPEN) begin
+        status_level[b] = LEVEL_HIGH;
+        reported[b / 2]++;
+      end else if (value[b] && status_level[b] == LEVEL_LOW) begin
+        fail($sformatf("IRQ_STATUS bit %0d read as 1 with no job or load outstanding to set it", b));
+      end else if (!value[b] && status_level[b] == LEVEL_HIGH) begin
+        fail($sformatf("IRQ_STATUS bit %0d read as 0 after it was read as 1 and not cleared", b));
+      end
+    end
+    for (int g = 0; g < 2; g++) begin
+      reports_owed[g] -= reported[g];
+      if (reports_owed[g] < 0 && g == 0) begin
+        fail("more job reports in IRQ_STATUS than STARTs accepted");
+      end
+      if (reports_owed[g] < 0 && g == 1) begin
+        fail("more load reports in IRQ_STATUS than LOADs accepted");
+      end
+    end
+    for (int b = 0; b < 4; b++) begin
+      if (!cleared[b] && !value[b] && status_level[b] == LEVEL_OPEN && reports_owed[b / 2] == 0) begin
+        status_level[b] = LEVEL_LOW;
+      end
+    end
+  endtask
+
+  // ===========================================================================
   // Sampling and port rules on aclk
   // ===========================================================================
 
@@ -108,6 +507,9 @@
     sampled_rdata       = s_axi_rdata;
     sampled_rresp       = s_axi_rresp;
     sampled_irq         = irq;
+    sampled_awaddr      = s_axi_awaddr;
+    sampled_wdata       = s_axi_wdata;
+    sampled_wstrb       = s_axi_wstrb;
   endtask
 
   task automatic aclk_edge_work();
@@ -116,7 +518,7 @@
     end else begin
       rst_n_low_aclk_edges = 0;
     end
-    irq_enable_age++;
+    irq_model_edge();
 
     // Ready and valid are gated from the edge that samples aresetn low
     if (sampled_axi_aresetn === 1'b0) begin
@@ -218,12 +620,8 @@
       read_address_pending = 1'b0;
     end
 
-    // No interrupt while none is enabled
-    if (model_irq_enable == 0 && irq_enable_age >= 3 && sampled_irq !== 1'b0) begin
-      fail("irq is 1 with IRQ_ENABLE at 0");
-    end
-
-    // irq rise, for runs that time the end of a job
+    // irq rise, for runs that time the end of a job; the report was set two
+    // aclk edges before the rise is seen
     if (sampled_irq === 1'b1 && previous_irq !== 1'b1) begin
       irq_rise_cycle = aclk_cycle;
     end
@@ -273,10 +671,7 @@
       ADDR_JOB:        model_job        = data & JOB_MASK;
       ADDR_PIXEL_SETS: model_pixel_sets = data & 32'h0000_FFFF;
       ADDR_LOAD:       model_load       = data & LOAD_MASK;
-      ADDR_IRQ_ENABLE: begin
-        model_irq_enable = data & 32'h0000_000F;
-        irq_enable_age   = 0;
-      end
+      ADDR_IRQ_ENABLE: model_irq_enable = data & 32'h0000_000F;
       default: ;
     endcase
   endtask
@@ -409,8 +804,8 @@
   task automatic axi_read_transfer(input logic [7:0] address, output logic [31:0] data, output int response);
     int address_wait;
     int data_wait;
-    int cycles;
-    int enable_age;
+    int   cycles;
+    logic expected_irq;
 
     aclk_align();
     response     = RESP_LOST;
@@ -432,9 +827,8 @@
         return;
       end
       if (sampled_arvalid && sampled_arready) begin
-        s_axi_arvalid       = 1'b0;
-        irq_at_read_address = sampled_irq;
-        enable_age          = irq_enable_age;
+        s_axi_arvalid         = 1'b0;
+        read_taken_aclk_cycle = aclk_cycle;
         break;
       end
       cycles++;
@@ -456,10 +850,12 @@
         s_axi_rready = 1'b0;
         return;
       end
+      if (aclk_cycle == read_taken_aclk_cycle + 2) begin
+        irq_at_read_response = sampled_irq;
+      end
       if (sampled_rvalid && sampled_rready) begin
-        data             = sampled_rdata;
-        response         = int'(sampled_rresp);
-        irq_at_read_data = sampled_irq;
+        data     = sampled_rdata;
+        response = int'(sampled_rresp);
         break;
       end
       cycles++;
@@ -471,14 +867,17 @@
       s_axi_rready = 1'b0;
     end
 
-    // irq follows IRQ_STATUS & IRQ_ENABLE; bits only clear by the bench's own writes
-    if (address == ADDR_IRQ_STATUS && response == RESP_OKAY && enable_age >= 3) begin
-      if ((data & model_irq_enable) != 0 && irq_at_read_data !== 1'b1) begin
-        fail($sformatf("irq 0 while IRQ_STATUS %h and IRQ_ENABLE %h", data, model_irq_enable));
-      end
-      if ((data & model_irq_enable) == 0 && irq_at_read_address !== 1'b0) begin
-        fail($sformatf("irq 1 while IRQ_STATUS %h and IRQ_ENABLE %h", data, model_irq_enable));
+    // The data are the registers after the address edge, and irq holds their
+    // OR one edge later, so irq seen with the first rvalid must match them
+    if (address == ADDR_IRQ_STATUS && response == RESP_OKAY && irq_model_on
+        && read_taken_aclk_cycle >= irq_model_start + 2) begin
+      expected_irq = |(data[3:0] & enable_history[read_taken_aclk_cycle % IRQ_HISTORY]);
+      if (irq_at_read_response !== expected_irq) begin
+        fail($sformatf("irq %b at the first rvalid of an IRQ_STATUS read, expected %b from the read's IRQ_STATUS %h and IRQ_ENABLE %h after its address edge",
+                       irq_at_read_response, expected_irq, data, enable_history[read_taken_aclk_cycle % IRQ_HISTORY]));
       end
+      irq_read_checks++;
+      irq_model_read(read_taken_aclk_cycle, data[3:0]);
     end
   endtask
 
--- a/tb/mxu_tb_jobs.svh
+++ b/tb/mxu_tb_jobs.svh
@@ -625,7 +625,6 @@
     model_pixel_sets = 32'h1;
     model_load       = 32'h0;
     model_irq_enable = 32'h0;
-    irq_enable_age   = 0;
     jobs_unreported  = 0;
     loads_unreported = 0;
     bank_ready[0]    = 1'b0;
@@ -811,4 +810,5 @@
     end
     note($sformatf("%0d weight beats, %0d activation beats and %0d result words moved",
                    weight_taken, activation_taken, result_received));
+    note($sformatf("irq checked exactly at %0d aclk edges and %0d IRQ_STATUS reads", irq_checks, irq_read_checks));
   endtask
--- a/tb/mxu_tb_tests.svh
+++ b/tb/mxu_tb_tests.svh
@@ -173,8 +173,10 @@
   // Registers, responses and refused writes
   // ===========================================================================
 
+  // Called at the response of a write: the write took effect one edge
+  // earlier, and irq follows one edge after that
   task automatic check_irq_low(string what);
-    aclk_wait(3);
+    aclk_wait(1);
     if (sampled_irq !== 1'b0) begin
       fail($sformatf("%s: irq %b, expected 0", what, sampled_irq));
     end
@@ -362,6 +364,7 @@
     longint      busy_edge;
     longint      relative;
     longint      shortest;
+    longint      set_edge;
     bit          stop;
     bit          done_seen;
     bit          extra_job;
@@ -411,15 +414,22 @@
         writes++;
         relative  = write_taken_aclk_cycle - busy_edge;
         done_seen = irq_rise_cycle > busy_edge;
+        if (aclk_cycle != write_taken_aclk_cycle + 2) begin
+          fail($sformatf("write response %0d aclk edges after the handshake, expected 2",
+                         aclk_cycle - write_taken_aclk_cycle));
+        end
 
-        // BUSY is certainly 1 until irq rises; it is certainly 0 once irq
-        // had risen at the write's handshake
+        // The write is decided on BUSY after its handshake edge. BUSY clears
+        // at the edge that sets JOB_DONE and irq is seen two edges later, at
+        // the earliest at this response, so the write is refused exactly
+        // while irq has not yet been seen
         if (!done_seen && response != RESP_SLVERR) begin
           fail($sformatf("write of %h to %h in aclk cycle %0d of a running job gave %s", data, address,
                          relative, response_name(response)));
         end
-        if (done_seen && irq_rise_cycle <= write_taken_aclk_cycle && response != RESP_OKAY) begin
-          fail($sformatf("write of %h to %h after JOB_DONE gave %s", data, address, response_name(response)));
+        if (done_seen && response != RESP_OKAY) begin
+          fail($sformatf("write of %h to %h after JOB_DONE gave %s, with irq seen %0d aclk edges after its handshake",
+                         data, address, response_name(response), irq_rise_cycle - write_taken_aclk_cycle));
         end
         if (!done_seen && relative >= 0 && relative < WINDOW) begin
           covered[kind][relative] = 1'b1;
@@ -432,8 +442,9 @@
           stop = 1'b1;
         end
       end
-      if (irq_rise_cycle - busy_edge < shortest) begin
-        shortest = irq_rise_cycle - busy_edge;
+      set_edge = irq_rise_cycle - 2;
+      if (set_edge + 1 - busy_edge < shortest) begin
+        shortest = set_edge + 1 - busy_edge;
       end
 
       finish_job(0, !extra_job);
@@ -478,6 +489,14 @@
     end
   endtask
 
+  // The write takes no random numbers, so that the run keeps its seed
+  task automatic enable_interrupts_quietly();
+    int unsigned saved_state;
+    saved_state = random_state;
+    set_irq_enable_all();
+    random_state = saved_state;
+  endtask
+
   // LOAD from the first aclk cycle after rst_n until ENGINE_RESET clears
   task automatic load_after_clk_reset(int load);
     int      response;
@@ -870,7 +889,10 @@
     while (!(irq_rise_cycle > write_taken_aclk_cycle)) begin
       aclk_wait(1);
     end
-    done_offset = int'((aclk_edge_time - fork_time) / clk_period);
+
+    // Offsets count to the edge after the one that set JOB_DONE, one edge
+    // before irq is seen
+    done_offset = int'((aclk_edge_time - aclk_period - fork_time) / clk_period);
     finish_job(0);
     drain_results(2000, "timing job");
     note($sformatf("the job reports done %0d clk cycles after its START write begins", done_offset));
@@ -973,3 +995,560 @@
       read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, "no second report of the job");
     end
   endtask
+
+  // ===========================================================================
+  // Registered irq
+  // ===========================================================================
+
+  localparam int REPORT_LOAD_DONE    = 0;
+  localparam int REPORT_JOB_DONE     = 1;
+  localparam int REPORT_LOAD_ABORTED = 2;
+  localparam int REPORT_JOB_ABORTED  = 3;
+  localparam int NO_READ             = -100;
+
+  // Edge that sets each report, counted from its anchor
+  int report_set_edge [4];
+
+  // Phase of clk at the first trial's start edge: ps from the clk edge at
+  // or before it, -1 until that trial
+  int      trial_phase_ps;
+  int      trial_count;
+  longint  trial_wait_edges;
+  realtime clk_rise_time [2];
+
+  initial begin : clk_rise_recorder
+    trial_phase_ps   = -1;
+    trial_count      = 0;
+    trial_wait_edges = 0;
+    clk_rise_time[0] = -1.0;
+    clk_rise_time[1] = -1.0;
+    forever begin
+      @(posedge clk);
+      clk_rise_time[1] = clk_rise_time[0];
+      clk_rise_time[0] = $realtime;
+    end
+  end
+
+  function automatic int clk_phase_ps();
+    realtime clk_rise;
+    clk_rise = (clk_rise_time[0] <= aclk_edge_time) ? clk_rise_time[0] : clk_rise_time[1];
+    return int'((aclk_edge_time - clk_rise) * 1000.0);
+  endfunction
+
+  // Every trial starts at an aclk edge with the first trial's clk phase, so
+  // that the engine's crossings take the same clk edges in each. Where aclk
+  // is no whole multiple of clk the phase moves at every edge and returns
+  // within as many aclk edges as clk has ps.
+  task automatic trial_align(string what);
+    int edges;
+    int limit;
+    aclk_align();
+    trial_count++;
+    if (trial_phase_ps < 0) begin
+      trial_phase_ps = clk_phase_ps();
+      note($sformatf("trials start at aclk edges %0d ps after a clk edge", trial_phase_ps));
+      return;
+    end
+    edges = 0;
+    limit = 2 * int'(clk_period * 1000.0);
+    while (clk_phase_ps() != trial_phase_ps) begin
+      @(aclk_tick);
+      edges++;
+      if (edges > limit) begin
+        fail($sformatf("%s: no aclk edge %0d ps after a clk edge within %0d edges", what, trial_phase_ps, limit));
+      end
+    end
+    trial_wait_edges += edges;
+  endtask
+
+  function automatic logic [31:0] report_bit(int report);
+    case (report)
+      REPORT_LOAD_DONE:    return IRQ_LOAD_DONE;
+      REPORT_JOB_DONE:     return IRQ_JOB_DONE;
+      REPORT_LOAD_ABORTED: return IRQ_LOAD_ABORTED;
+      default:             return IRQ_JOB_ABORTED;
+    endcase
+  endfunction
+
+  function automatic string report_name(int report);
+    case (report)
+      REPORT_LOAD_DONE:    return "LOAD_DONE";
+      REPORT_JOB_DONE:     return "JOB_DONE";
+      REPORT_LOAD_ABORTED: return "LOAD_ABORTED";
+      default:             return "JOB_ABORTED";
+    endcase
+  endfunction
+
+  task automatic set_irq_enable(logic [31:0] value);
+    if (model_irq_enable != value) begin
+      write_expect(ADDR_IRQ_ENABLE, value, RESP_OKAY, "IRQ_ENABLE");
+    end
+  endtask
+
+  task automatic wait_engine_ready(string what);
+    logic [31:0] value;
+    int          polls;
+    polls = 0;
+    forever begin
+      read_register(ADDR_STATUS, value);
+      if (!value[STATUS_ENGINE_RESET]) begin
+        break;
+      end
+      polls++;
+      if (polls > 100) begin
+        fail($sformatf("%s: ENGINE_RESET still set after 100 STATUS reads", what));
+      end
+    end
+  endtask
+
+  task automatic wait_irq_rise(longint after, string what);
+    while (irq_rise_cycle <= after) begin
+      @(aclk_tick);
+      if (aclk_cycle > after + 4000) begin
+        fail($sformatf("%s: irq did not rise within 4000 aclk cycles", what));
+      end
+    end
+  endtask
+
+  // Bank state after a LOAD_DONE that the bench cleared itself
+  task automatic load_reported(int load, int bank);
+    loads_unreported--;
+    bank_ready[bank]  = 1'b1;
+    bank_groups[bank] = load_groups[load];
+    for (int group = 0; group < BANK_GROUPS; group++) begin
+      bank_width[bank][group] = (group < load_groups[load]) ? load_width[load][group] : 0;
+    end
+  endtask
+
+  // One report with IRQ_ENABLE set to its bit alone. The anchor is the edge
+  // at which its LOAD or START write takes effect, or for an abort the edge
+  // before rst_n falls. Unless read_offset is NO_READ, one IRQ_STATUS read has
+  // its address taken that many edges after the anchor. rise is the first
+  // edge, from the anchor, before which irq is seen at 1.
+  task automatic report_trial_work(int report, int read_offset, output int rise, output logic read_bit);
+    longint      start;
+    longint      anchor;
+    int          response;
+    int          read_response;
+    logic [31:0] value;
+    string       what;
+
+    what = $sformatf("%s trial", report_name(report));
+    set_irq_enable(report_bit(report));
+    case (report)
+      REPORT_LOAD_DONE: prepare_weights(0);
+      REPORT_JOB_DONE: begin
+        ensure_bank(0, 0);
+        set_job_registers(0, 0);
+        prepare_activations(0);
+      end
+      REPORT_LOAD_ABORTED: begin
+        weight_gap_percent = 100;
+        issue_load(0, 1, 0, RESP_OKAY, response);
+      end
+      default: begin
+        ensure_bank(0, 0);
+        activation_gap_percent = 100;
+        issue_start(0, 0, 0, RESP_OKAY, response);
+      end
+    endcase
+    clk_wait(8);
+    trial_align(what);
+    start    = aclk_cycle;
+    anchor   = start + 2;
+    read_bit = 1'bx;
+    fork
+      begin
+        case (report)
+          REPORT_LOAD_DONE: issue_load(0, 1, 0, RESP_OKAY, response);
+          REPORT_JOB_DONE:  issue_start(0, 0, 0, RESP_OKAY, response);
+          default: begin
+            aclk_wait(2);
+            assert_reset(RESET_CLK);
+            if (aclk_cycle != anchor) begin
+              fail($sformatf("%s: rst_n fell %0d aclk edges after the anchor", what, aclk_cycle - anchor));
+            end
+            release_resets(RESET_CLK, RST_N_CYCLES, 0);
+          end
+        endcase
+        if ((report == REPORT_LOAD_DONE || report == REPORT_JOB_DONE) && write_taken_aclk_cycle != start + 1) begin
+          fail($sformatf("%s: write handshake %0d aclk edges after its request, expected 1", what,
+                         write_taken_aclk_cycle - start));
+        end
+      end
+      begin
+        if (read_offset != NO_READ) begin
+          while (aclk_cycle < anchor + read_offset - 1) begin
+            @(aclk_tick);
+          end
+          axi_read(ADDR_IRQ_STATUS, value, read_response);
+          if (read_response != RESP_OKAY || read_taken_aclk_cycle != anchor + read_offset) begin
+            fail($sformatf("%s: IRQ_STATUS read gave %s with its address at edge %0d, planned %0d", what,
+                           response_name(read_response), read_taken_aclk_cycle - anchor, read_offset));
+          end
+          read_bit = (value & report_bit(report)) != 0;
+        end
+      end
+    join
+    wait_irq_rise(start, what);
+    rise = int'(irq_rise_cycle - anchor);
+
+    // Report, clear and bookkeeping
+    case (report)
+      REPORT_LOAD_DONE: finish_load(0, 1);
+      REPORT_JOB_DONE: begin
+        finish_job(0);
+        drain_results(2000, what);
+      end
+      default: begin
+        weight_gap_percent     = 0;
+        activation_gap_percent = 0;
+        wait_engine_ready(what);
+        read_register(ADDR_IRQ_STATUS, value);
+        if ((value & 32'hF) != report_bit(report)) begin
+          fail($sformatf("%s: IRQ_STATUS %h after rst_n, expected %s alone", what, value, report_name(report)));
+        end
+        write_expect(ADDR_IRQ_STATUS, value & 32'hF, RESP_OKAY, "clearing the abort");
+        jobs_unreported  = 0;
+        loads_unreported = 0;
+      end
+    endcase
+  endtask
+
+  // One process runs the trials, so that the simulator copies their body
+  // once and not into every caller
+  bit   trial_request;
+  int   trial_report;
+  int   trial_read_offset;
+  int   trial_rise;
+  logic trial_read_bit;
+
+  initial begin : irq_trial_process
+    trial_request = 1'b0;
+    forever begin
+      wait (trial_request);
+      report_trial_work(trial_report, trial_read_offset, trial_rise, trial_read_bit);
+      trial_request = 1'b0;
+    end
+  end
+
+  task automatic report_trial(int report, int read_offset, output int rise, output logic read_bit);
+    wait (!trial_request);
+    trial_report      = report;
+    trial_read_offset = read_offset;
+    trial_request     = 1'b1;
+    wait (!trial_request);
+    rise     = trial_rise;
+    read_bit = trial_read_bit;
+  endtask
+
+  // The report's set edge from single reads swept around the irq rise; irq
+  // must rise at the edge after it
+  task automatic sweep_report(int report);
+    int    first_rise;
+    int    rise;
+    int    set_edge;
+    logic  read_bit;
+    string reads;
+
+    report_trial(report, NO_READ, first_rise, read_bit);
+    set_edge = -1;
+    reads    = "";
+    for (int offset = first_rise - 4; offset <= first_rise; offset++) begin
+      report_trial(report, offset, rise, read_bit);
+      if (rise != first_rise) begin
+        fail($sformatf("%s: irq seen %0d aclk edges after the anchor in one trial and %0d in another",
+                       report_name(report), first_rise, rise));
+      end
+      reads = {reads, read_bit ? "1" : "0"};
+      if (read_bit && set_edge < 0) begin
+        set_edge = offset;
+      end
+      if (!read_bit && set_edge >= 0) begin
+        fail($sformatf("%s: IRQ_STATUS reads %s at edges %0d to %0d from the anchor: a bit read back 0 after 1",
+                       report_name(report), reads, first_rise - 4, offset));
+      end
+    end
+    if (set_edge <= first_rise - 4) begin
+      fail($sformatf("%s: IRQ_STATUS reads %s at edges %0d to %0d from the anchor do not hold the set edge",
+                     report_name(report), reads, first_rise - 4, first_rise));
+    end
+    if (first_rise - 1 != set_edge + 1) begin
+      fail($sformatf("%s set at aclk edge %0d from the anchor (IRQ_STATUS reads %s at edges %0d to %0d), irq rose at edge %0d, expected %0d",
+                     report_name(report), set_edge, reads, first_rise - 4, first_rise, first_rise - 1, set_edge + 1));
+    end
+    report_set_edge[report] = set_edge;
+    note($sformatf("%s set at aclk edge %0d from the anchor (reads %s at edges %0d to %0d), irq rose at edge %0d",
+                   report_name(report), set_edge, reads, first_rise - 4, first_rise, first_rise - 1));
+  endtask
+
+  // A LOAD_DONE or JOB_DONE set delta edges before the write that clears the
+  // other of the two takes effect, both enabled. irq must be 1 in every cycle
+  // when the set comes first or at the same edge.
+  task automatic coincidence_trial_work(int report, int delta, inout int coincidences);
+    logic [31:0] other;
+    longint      start;
+    longint      anchor;
+    longint      set_edge;
+    longint      clear_edge;
+    longint      falls;
+    logic        expected;
+    int          response;
+    int          read_response;
+    int          clear_response;
+    logic [31:0] value;
+    string       other_name;
+    string       what;
+
+    other      = (report == REPORT_JOB_DONE) ? IRQ_LOAD_DONE : IRQ_JOB_DONE;
+    other_name = (report == REPORT_JOB_DONE) ? report_name(REPORT_LOAD_DONE) : report_name(REPORT_JOB_DONE);
+    what       = $sformatf("%s set %0d aclk edges after the clear of %s", report_name(report), -delta, other_name);
+
+    // The other report stands, and both are enabled
+    set_irq_enable(IRQ_JOB_DONE | IRQ_LOAD_DONE);
+    if (report == REPORT_JOB_DONE) begin
+      ensure_bank(0, 0);
+      set_job_registers(0, 0);
+      issue_load(0, 1, 0, RESP_OKAY, response);
+      wait_report(IRQ_LOAD_BITS, 4000, what, value);
+      prepare_activations(0);
+    end else begin
+      ensure_bank(0, 0);
+      issue_start(0, 0, 0, RESP_OKAY, response);
+      wait_report(IRQ_JOB_BITS, 4000, what, value);
+      drain_results(2000, what);
+      prepare_weights(0);
+    end
+    clk_wait(8);
+    if (sampled_irq !== 1'b1) begin
+      fail($sformatf("%s: irq %b with %h set and enabled", what, sampled_irq, other));
+    end
+
+    trial_align(what);
+    start      = aclk_cycle;
+    anchor     = start + 2;
+    set_edge   = anchor + report_set_edge[report];
+    clear_edge = set_edge + delta;
+    falls      = irq_fall_count;
+    fork
+      begin
+        if (report == REPORT_JOB_DONE) begin
+          issue_start(0, 0, 0, RESP_OKAY, response);
+        end else begin
+          issue_load(0, 1, 0, RESP_OKAY, response);
+        end
+      end
+
+      // Clear of the other bit taking effect at clear_edge, and a read of the
+      // registers just before it
+      begin
+        while (aclk_cycle < clear_edge - 2) begin
+          @(aclk_tick);
+        end
+        fork
+          axi_write(ADDR_IRQ_STATUS, other, 4'hF, clear_response);
+          axi_read(ADDR_IRQ_STATUS, value, read_response);
+        join
+        if (write_taken_aclk_cycle != clear_edge - 1 || read_taken_aclk_cycle != clear_edge - 1
+            || clear_response != RESP_OKAY || read_response != RESP_OKAY) begin
+          fail($sformatf("%s: clear taken at edge %0d (%s) and read at edge %0d (%s), planned %0d", what,
+                         write_taken_aclk_cycle, response_name(clear_response), read_taken_aclk_cycle,
+                         response_name(read_response), clear_edge - 1));
+        end
+        if ((value & other) == 0 || ((value & report_bit(report)) != 0) != (delta >= 1)) begin
+          fail($sformatf("%s: IRQ_STATUS %h the edge before the clear; the report is not at its edge", what, value));
+        end
+      end
+
+      // irq at every edge
+      begin
+        while (aclk_cycle < (set_edge > clear_edge ? set_edge : clear_edge) + 6) begin
+          @(aclk_tick);
+          expected = (aclk_cycle - 2 < clear_edge) || (aclk_cycle - 2 >= set_edge);
+          if (sampled_irq !== expected) begin
+            fail($sformatf("%s: irq %b before aclk edge %0d from the clear, expected %b", what, sampled_irq,
+                           aclk_cycle - clear_edge, expected));
+          end
+        end
+      end
+    join
+    if (delta >= 0 && irq_fall_count != falls) begin
+      fail($sformatf("%s: irq fell %0d times, expected never", what, irq_fall_count - falls));
+    end
+    if (delta == 0) begin
+      coincidences++;
+      note($sformatf("%s set and %s cleared at the same aclk edge: irq 1 at all %0d edges, no fall in between",
+                     report_name(report), other_name, clear_edge + 6 - start));
+    end
+
+    // Bookkeeping of both reports
+    if (report == REPORT_JOB_DONE) begin
+      load_reported(0, 1);
+      finish_job(0);
+      drain_results(2000, what);
+    end else begin
+      jobs_unreported--;
+      finish_load(0, 1);
+    end
+  endtask
+
+  // One process runs the trials of a set and a clear at nearby edges, for the
+  // same reason
+  bit coincidence_request;
+  int coincidence_report;
+  int coincidence_delta;
+  int coincidence_count;
+
+  initial begin : irq_coincidence_process
+    coincidence_request = 1'b0;
+    forever begin
+      wait (coincidence_request);
+      coincidence_trial_work(coincidence_report, coincidence_delta, coincidence_count);
+      coincidence_request = 1'b0;
+    end
+  end
+
+  task automatic coincidence_trial(int report, int delta, inout int coincidences);
+    wait (!coincidence_request);
+    coincidence_report  = report;
+    coincidence_delta   = delta;
+    coincidence_count   = coincidences;
+    coincidence_request = 1'b1;
+    wait (!coincidence_request);
+    coincidences = coincidence_count;
+  endtask
+
+  // Enable, disable and clear writes, and both resets, with irq at 1
+  task automatic irq_writes_and_resets();
+    int          response;
+    int          count;
+    logic [31:0] value;
+
+    // Enable of a set bit, and its drop
+    set_irq_enable(32'h0);
+    prepare_weights(0);
+    issue_load(0, 1, 0, RESP_OKAY, response);
+    wait_report(IRQ_LOAD_BITS, 4000, "load with irq disabled", value);
+    aclk_wait(2);
+    if (sampled_irq !== 1'b0) begin
+      fail("irq 1 with LOAD_DONE set and IRQ_ENABLE 0");
+    end
+    count = irq_enable_rises;
+    write_expect(ADDR_IRQ_ENABLE, IRQ_LOAD_DONE, RESP_OKAY, "enabling the set LOAD_DONE");
+    aclk_wait(2);
+    if (irq_enable_rises != count + 1) begin
+      fail("no exact check of irq after enabling a set bit");
+    end
+    count = irq_enable_falls;
+    write_expect(ADDR_IRQ_ENABLE, IRQ_JOB_DONE, RESP_OKAY, "dropping the enable of LOAD_DONE");
+    aclk_wait(2);
+    if (irq_enable_falls != count + 1) begin
+      fail("no exact check of irq after dropping the enable of the last set bit");
+    end
+    write_expect(ADDR_IRQ_ENABLE, IRQ_JOB_DONE | IRQ_LOAD_DONE, RESP_OKAY, "enabling LOAD_DONE again");
+
+    // rst_n alone keeps irq
+    count = irq_rst_n_checks;
+    assert_reset(RESET_CLK);
+    release_resets(RESET_CLK, RST_N_CYCLES + 8, 0);
+    wait_engine_ready("rst_n with irq at 1");
+    if (irq_rst_n_checks < count + 4 || sampled_irq !== 1'b1) begin
+      fail($sformatf("irq %b after rst_n alone, with %0d edges checked while rst_n was low", sampled_irq,
+                     irq_rst_n_checks - count));
+    end
+    read_expect(ADDR_IRQ_STATUS, IRQ_LOAD_DONE, 32'hF, "after rst_n with nothing running: IRQ_STATUS");
+
+    // Clear of the last enabled bit
+    count = irq_clear_falls;
+    write_expect(ADDR_IRQ_STATUS, IRQ_LOAD_DONE, RESP_OKAY, "clearing LOAD_DONE");
+    aclk_wait(2);
+    if (irq_clear_falls != count + 1) begin
+      fail("no exact check of irq after clearing the last enabled bit");
+    end
+    loads_unreported--;
+
+    // aresetn with irq at 1, and irq 0 after it until an enabled bit is set
+    prepare_weights(0);
+    issue_load(0, 1, 0, RESP_OKAY, response);
+    wait_report(IRQ_LOAD_BITS, 4000, "load before aresetn", value);
+    aclk_wait(2);
+    count = irq_reset_falls;
+    assert_reset(RESET_ACLK);
+    release_resets(RESET_ACLK, 0, ARESETN_CYCLES);
+    aclk_wait(8);
+    if (irq_reset_falls != count + 1) begin
+      fail("no exact check of irq at the edge that the synchronized aresetn clears it");
+    end
+    wait_engine_ready("after aresetn with irq at 1");
+    check_idle_registers("after aresetn with irq at 1");
+    count = irq_enable_rises;
+    issue_load(0, 1, 0, RESP_OKAY, response);
+    wait_report(IRQ_LOAD_BITS, 4000, "load after aresetn", value);
+    aclk_wait(2);
+    if (sampled_irq !== 1'b0) begin
+      fail("irq 1 after aresetn with IRQ_ENABLE back at 0");
+    end
+    set_irq_enable(IRQ_LOAD_DONE);
+    aclk_wait(2);
+    if (irq_enable_rises != count + 1) begin
+      fail("no exact check of irq after enabling a bit set after aresetn");
+    end
+    finish_load(0, 1);
+  endtask
+
+  task automatic test_irq_work();
+    int coincidences [2];
+
+    read_case("small");
+    axi_random = 1'b0;
+    set_full_rate();
+    full_rate = 1'b0;
+
+    // Hardware sets
+    sweep_report(REPORT_LOAD_DONE);
+    sweep_report(REPORT_JOB_DONE);
+    sweep_report(REPORT_LOAD_ABORTED);
+    sweep_report(REPORT_JOB_ABORTED);
+
+    // Register writes and resets
+    irq_writes_and_resets();
+
+    // A set and a clear of another enabled bit at one edge
+    coincidences[0] = 0;
+    coincidences[1] = 0;
+    for (int delta = -2; delta <= 2; delta++) begin
+      coincidence_trial(REPORT_JOB_DONE, delta, coincidences[0]);
+    end
+    for (int delta = -2; delta <= 2; delta++) begin
+      coincidence_trial(REPORT_LOAD_DONE, delta, coincidences[1]);
+    end
+    if (coincidences[0] == 0 || coincidences[1] == 0) begin
+      fail($sformatf("a report and a clear met at one aclk edge %0d times for JOB_DONE and %0d for LOAD_DONE",
+                     coincidences[0], coincidences[1]));
+    end
+
+    note($sformatf("%0d trials started %0d ps after a clk edge, after %0d aclk edges of waiting for that phase",
+                   trial_count, trial_phase_ps, trial_wait_edges));
+    note($sformatf("irq checked at %0d aclk edges and %0d IRQ_STATUS reads: %0d rises after an enable, %0d falls after an enable drop, %0d after a clear, %0d at aresetn, %0d edges with rst_n low",
+                   irq_checks, irq_read_checks, irq_enable_rises, irq_enable_falls, irq_clear_falls,
+                   irq_reset_falls, irq_rst_n_checks));
+  endtask
+
+  // The irq run has its own process, so that the simulator copies it once and
+  // not into the main process at each of its two calls
+  bit irq_test_request;
+
+  initial begin : irq_test_process
+    irq_test_request = 1'b0;
+    forever begin
+      wait (irq_test_request);
+      test_irq_work();
+      irq_test_request = 1'b0;
+    end
+  end
+
+  task automatic test_irq();
+    wait (!irq_test_request);
+    irq_test_request = 1'b1;
+    wait (!irq_test_request);
+  endtask
