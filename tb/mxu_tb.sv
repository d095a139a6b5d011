// ---------------------------------------------------------------------------
// mxu_tb.sv
// Self-checking engine testbench
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module mxu_tb;

  import mxu_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  // Register map
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CONTROL     = 8'h04;
  localparam logic [7:0] ADDR_STATUS      = 8'h08;
  localparam logic [7:0] ADDR_IRQ_STATUS  = 8'h0C;
  localparam logic [7:0] ADDR_IRQ_ENABLE  = 8'h10;
  localparam logic [7:0] ADDR_JOB         = 8'h14;
  localparam logic [7:0] ADDR_PIXEL_SETS  = 8'h18;
  localparam logic [7:0] ADDR_LOAD        = 8'h1C;
  localparam logic [7:0] ADDR_BANK_GROUPS = 8'h20;

  // Register fields
  localparam int STATUS_BUSY         = 0;
  localparam int STATUS_LOADING      = 1;
  localparam int STATUS_BANK0_READY  = 2;
  localparam int STATUS_BANK1_READY  = 3;
  localparam int STATUS_ENGINE_RESET = 4;
  localparam logic [31:0] IRQ_JOB_DONE     = 32'h1;
  localparam logic [31:0] IRQ_JOB_ABORTED  = 32'h2;
  localparam logic [31:0] IRQ_LOAD_DONE    = 32'h4;
  localparam logic [31:0] IRQ_LOAD_ABORTED = 32'h8;
  localparam logic [31:0] IRQ_JOB_BITS     = 32'h3;
  localparam logic [31:0] IRQ_LOAD_BITS    = 32'hC;
  localparam logic [31:0] JOB_MASK         = 32'h0000_3137;
  localparam logic [31:0] LOAD_MASK        = 32'h0000_3F01;
  localparam logic [31:0] ID_VALUE         = {24'h4D5855, 8'(COLUMNS)};

  // AXI responses, with LOST for a transfer cut off by aresetn
  localparam int RESP_OKAY   = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_LOST   = -1;

  // Reset kinds
  localparam int RESET_CLK  = 1;
  localparam int RESET_ACLK = 2;
  localparam int RESET_BOTH = 3;

  // Minimum reset lengths
  localparam int RST_N_CYCLES   = 16;
  localparam int ARESETN_CYCLES = 32;

  // Case memory sizes
  localparam int OP_DEPTH         = 4096;
  localparam int WEIGHT_DEPTH     = 4096;
  localparam int ACTIVATION_DEPTH = 65536;
  localparam int RESULT_DEPTH     = 8192;
  localparam int LOAD_DEPTH       = 64;
  localparam int JOB_DEPTH        = 1024;

  // ===========================================================================
  // Engine
  // ===========================================================================

  logic                   clk;
  logic                   rst_n;
  logic                   aclk;
  logic                   aresetn;
  logic                   wt_valid;
  logic                   wt_ready;
  logic [127:0]           wt_data;
  logic                   act_valid;
  logic                   act_ready;
  logic [255:0]           act_data;
  logic                   res_valid;
  logic                   res_ready;
  logic [255:0]           res_data;
  logic                   res_last;
  logic                   s_axi_awvalid;
  logic                   s_axi_awready;
  logic [7:0]             s_axi_awaddr;
  logic [2:0]             s_axi_awprot;
  logic                   s_axi_wvalid;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata;
  logic [3:0]             s_axi_wstrb;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid;
  logic                   s_axi_arready;
  logic [7:0]             s_axi_araddr;
  logic [2:0]             s_axi_arprot;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   irq;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_out;

  mxu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .wt_valid      (wt_valid),
    .wt_ready      (wt_ready),
    .wt_data       (wt_data),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_data      (act_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Run settings and shared state
  // ===========================================================================

  string       test_name;
  int          seed;
  int unsigned random_state;

  // Clocks
  realtime clk_period;
  realtime clk_skew;
  realtime aclk_period;
  realtime aclk_skew;
  realtime aclk_start;
  int      aclk_half_ps;

  // clk agent
  event    clk_tick;
  longint  clk_cycle;
  realtime clk_edge_time;
  realtime clk_tick_time;
  bit      clk_checks_on;
  int      clk_reset_edges;
  int      aresetn_low_clk_edges;

  // Values sampled just before each clk edge
  logic         sampled_rst_n;
  logic         sampled_aresetn;
  logic         sampled_wt_valid;
  logic         sampled_wt_ready;
  logic         sampled_act_valid;
  logic         sampled_act_ready;
  logic         sampled_res_valid;
  logic         sampled_res_ready;
  logic [255:0] sampled_res_data;
  logic         sampled_res_last;
  logic         previous_rst_n;
  logic         previous_res_valid;
  logic         previous_res_ready;
  logic [255:0] previous_res_data;
  logic         previous_res_last;

  // aclk agent
  event    aclk_tick;
  longint  aclk_cycle;
  realtime aclk_edge_time;
  realtime aclk_tick_time;
  bit      aclk_checks_on;
  int      aresetn_low_aclk_edges;
  int      rst_n_low_aclk_edges;

  // Values sampled just before each aclk edge
  logic        sampled_axi_aresetn;
  logic        sampled_awvalid;
  logic        sampled_awready;
  logic        sampled_wvalid;
  logic        sampled_wready;
  logic        sampled_bvalid;
  logic        sampled_bready;
  logic [1:0]  sampled_bresp;
  logic        sampled_arvalid;
  logic        sampled_arready;
  logic        sampled_rvalid;
  logic        sampled_rready;
  logic [31:0] sampled_rdata;
  logic [1:0]  sampled_rresp;
  logic        sampled_irq;
  logic        previous_axi_aresetn;
  logic        previous_bvalid;
  logic        previous_bready;
  logic [1:0]  previous_bresp;
  logic        previous_rvalid;
  logic        previous_rready;
  logic [31:0] previous_rdata;
  logic [1:0]  previous_rresp;

  // Register model, updated by the bench's own accepted writes
  logic [31:0] model_job;
  logic [31:0] model_pixel_sets;
  logic [31:0] model_load;
  logic [31:0] model_irq_enable;
  int          irq_enable_stable_edges;

  // Bookkeeping of the running job and load
  int      jobs_unreported;
  int      loads_unreported;
  longint  job_serial;
  longint  job_start_cycle [JOB_DEPTH];
  int      serial_job [JOB_DEPTH];
  longint  serial_activation_base [JOB_DEPTH];
  longint  job_last_word_cycle [JOB_DEPTH];
  realtime clk_reset_assert_time;
  realtime clk_reset_release_time;
  realtime aclk_reset_assert_time;
  realtime aclk_reset_release_time;

  // ===========================================================================
  // Utilities
  // ===========================================================================

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [255:0] random_wide();
    return {random_word(), random_word(), random_word(), random_word(),
            random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  `include "mxu_tb_streams.svh"
  `include "mxu_tb_axi.svh"
  `include "mxu_tb_jobs.svh"
  `include "mxu_tb_cycles.svh"
  `include "mxu_tb_tests.svh"
  `include "mxu_tb_modes.svh"

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Inputs change at the skew after an edge and are sampled at the skew
  // before the next one, so that no bench process races the engine's edge.
  task automatic clock_generator();
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic aclock_generator();
    #(aclk_start);
    forever begin
      #(aclk_half_ps * 1ps);
      aclk = ~aclk;
    end
  endtask

  task automatic clk_agent();
    #(clk_period / 2.0 - clk_skew);
    clk_sample();
    forever begin
      @(posedge clk);
      clk_cycle++;
      clk_edge_time = $realtime;
      #(clk_skew);
      clk_edge_work();
      clk_tick_time = $realtime;
      ->clk_tick;
      #(clk_period - 2.0 * clk_skew);
      clk_sample();
    end
  endtask

  task automatic aclk_agent();
    #(aclk_start + aclk_half_ps * 1ps - aclk_skew);
    aclk_sample();
    forever begin
      @(posedge aclk);
      aclk_cycle++;
      aclk_edge_time = $realtime;
      #(aclk_skew);
      aclk_edge_work();
      aclk_tick_time = $realtime;
      ->aclk_tick;
      #(aclk_period - 2.0 * aclk_skew);
      aclk_sample();
    end
  endtask

  // ===========================================================================
  // Setup and dispatch
  // ===========================================================================

  task automatic setup_run();
    real period_ns;
    int  watchdog_us;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        period_ns = 1.0;
      end
    end

    // Seed from the run name, so that every run has its own phases
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = (random_state ^ 32'(test_name.getc(i))) * 32'h0100_0193;
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    void'(random_word());

    // aclk is 500 MHz within 0.4%, with a start offset that is no multiple of clk
    clk_period   = period_ns;
    clk_skew     = clk_period / 10.0;
    aclk_half_ps = int'(period_ns * 1000.0) + random_range(-4, 4);
    aclk_period  = 2.0 * aclk_half_ps * 0.001;
    aclk_skew    = aclk_period / 10.0;
    aclk_start   = random_range(101, 1899) * 0.001 * period_ns;
    note($sformatf("seed %0d, clk period %0.3f ns, aclk period %0.3f ns, aclk start %0.3f ns",
                   seed, clk_period, aclk_period, aclk_start));

    // Watchdog in simulated time
    case (test_name)
      "saturation": watchdog_us = 250;
      "resets":     watchdog_us = 150;
      default:      watchdog_us = 80;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: the run did not end within %0d us", watchdog_us));
      end
    join_none
  endtask

  task automatic initialize_bench();
    rst_n         = 1'b0;
    aresetn       = 1'b0;
    wt_valid      = 1'b0;
    wt_data       = '0;
    act_valid     = 1'b0;
    act_data      = '0;
    res_ready     = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awprot  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arprot  = '0;
    s_axi_rready  = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;

    clk_cycle              = 0;
    aclk_cycle             = 0;
    clk_edge_time          = 0.0;
    aclk_edge_time         = 0.0;
    clk_tick_time          = -1.0;
    aclk_tick_time         = -1.0;
    clk_checks_on          = 1'b0;
    aclk_checks_on         = 1'b0;
    clk_reset_edges        = 0;
    aresetn_low_clk_edges  = 0;
    aresetn_low_aclk_edges = 0;
    rst_n_low_aclk_edges   = 0;
    previous_rst_n         = 1'b0;
    previous_res_valid     = 1'b0;
    previous_res_ready     = 1'b0;
    previous_res_data      = '0;
    previous_res_last      = 1'b0;
    previous_axi_aresetn   = 1'b0;
    previous_bvalid        = 1'b0;
    previous_bready        = 1'b0;
    previous_bresp         = '0;
    previous_rvalid        = 1'b0;
    previous_rready        = 1'b0;
    previous_rdata         = '0;
    previous_rresp         = '0;
    clk_sample();
    aclk_sample();

    model_job               = 32'h0;
    model_pixel_sets        = 32'h1;
    model_load              = 32'h0;
    model_irq_enable        = 32'h0;
    irq_enable_stable_edges = 0;
    jobs_unreported         = 0;
    loads_unreported        = 0;
    job_serial              = 0;
    clk_reset_assert_time   = 0.0;
    clk_reset_release_time  = 0.0;
    aclk_reset_assert_time  = 0.0;
    aclk_reset_release_time = 0.0;

    initialize_streams();
    initialize_axi();
    initialize_jobs();
  endtask

  initial begin : main
    clk  = 1'b0;
    aclk = 1'b0;
    initialize_bench();
    setup_run();
    fork
      clock_generator();
      aclock_generator();
      clk_agent();
      aclk_agent();
    join_none

    power_up();

    case (test_name)
      "workload":     test_workload();
      "drain":        test_drain();
      "widths":       test_widths();
      "saturation":   test_saturation();
      "outbuf":       test_outbuf();
      "backpressure": test_backpressure();
      "regs":         test_regs();
      "busy":         test_busy();
      "resets":       test_resets();
      "handshake":    test_handshake();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    final_checks();
    $display("BENCH PASS");
    $finish;
  end

endmodule
