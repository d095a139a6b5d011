// ---------------------------------------------------------------------------
// mxu_reset_tb.sv
// Four-state check of control outputs after reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module mxu_reset_tb;

  import mxu_pkg::*;

  // Minimum reset lengths
  localparam int RST_N_CYCLES   = 16;
  localparam int ARESETN_CYCLES = 32;

  // clk cycles checked after both resets
  localparam int CHECK_CYCLES = 600;

  localparam logic [7:0] ADDR_CONTROL    = 8'h04;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_JOB        = 8'h14;
  localparam logic [7:0] ADDR_LOAD       = 8'h1C;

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
  logic                   s_axi_wvalid;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid;
  logic                   s_axi_arready;
  logic [7:0]             s_axi_araddr;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   irq;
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
    .s_axi_awprot  (3'b000),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // aclk starts at an offset that is no multiple of the clk period
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    aclk = 1'b0;
    #0.37;
    forever #1.0 aclk = ~aclk;
  end

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  // Every output but res_data and s_axi_rdata
  wire [14+SCAN_CHAINS-1:0] control = {
    wt_ready, act_ready, res_valid, res_last,
    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
    s_axi_arready, s_axi_rvalid, s_axi_rresp, irq, scan_out
  };

  bit checking;
  int checks;
  int unknowns;
  int clk_cycles;

  always @(posedge clk) begin
    if (checking) begin
      clk_cycles++;
    end
  end

  function automatic void check_control(string clock_name);
    if (!checking) begin
      return;
    end
    checks++;
    if ($isunknown(control)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("[%0.3f ns] unknown control output before %s edge: wt_ready %b act_ready %b res_valid %b res_last %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b irq %b scan_out %b",
                 $realtime, clock_name, wt_ready, act_ready, res_valid, res_last, s_axi_awready,
                 s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp,
                 irq, scan_out);
      end
    end
  endfunction

  // Sampled just before each rising edge of either clock
  always @(negedge clk) begin
    #0.4 check_control("clk");
  end

  always @(negedge aclk) begin
    #0.9 check_control("aclk");
  end

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int cycles;
    @(posedge aclk);
    #0.2;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    address_done  = 1'b0;
    data_done     = 1'b0;
    cycles        = 0;
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
      end
      #0.2;
      s_axi_awvalid = !address_done;
      s_axi_wvalid  = !data_done;
      cycles++;
      if (cycles > 100) begin
        $display("write to %h not taken", address);
        finish_run(1'b1);
      end
    end
    while (s_axi_bvalid !== 1'b1) begin
      @(posedge aclk);
      #0.2;
      cycles++;
      if (cycles > 100) begin
        $display("no write response for %h", address);
        finish_run(1'b1);
      end
    end
    @(posedge aclk);
    #0.2;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    int cycles;
    @(posedge aclk);
    #0.2;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    cycles        = 0;
    forever begin
      @(posedge aclk);
      if (s_axi_arready === 1'b1) begin
        break;
      end
      cycles++;
      if (cycles > 100) begin
        $display("read of %h not taken", address);
        finish_run(1'b1);
      end
    end
    #0.2;
    s_axi_arvalid = 1'b0;
    forever begin
      if (s_axi_rvalid === 1'b1) begin
        break;
      end
      @(posedge aclk);
      #0.2;
      cycles++;
      if (cycles > 100) begin
        $display("no read data for %h", address);
        finish_run(1'b1);
      end
    end
    data = s_axi_rdata;
    @(posedge aclk);
    #0.2;
    s_axi_rready = 1'b0;
  endtask

  task automatic wait_report(input logic [31:0] mask);
    logic [31:0] value;
    repeat (40) begin
      axi_read(ADDR_IRQ_STATUS, value);
      if ((value & mask) != 0) begin
        axi_write(ADDR_IRQ_STATUS, mask);
        return;
      end
    end
    $display("no report %h in IRQ_STATUS", mask);
    finish_run(1'b1);
  endtask

  // ===========================================================================
  // Streams
  // ===========================================================================

  // 16 weight beats of one group, then 8 activation beats of one pixel set
  initial begin : weight_source
    int beats;
    wt_valid = 1'b0;
    wt_data  = '0;
    beats    = 0;
    wait (checking);
    while (beats < 2 * COLUMNS) begin
      @(posedge clk);
      if (wt_valid && wt_ready === 1'b1) begin
        beats++;
      end
      #0.1;
      wt_valid = (beats < 2 * COLUMNS);
      wt_data  = {16{8'(beats * 7 - 40)}};
    end
  end

  initial begin : activation_source
    int beats;
    act_valid = 1'b0;
    act_data  = '0;
    beats     = 0;
    wait (checking);
    while (beats < TILES) begin
      @(posedge clk);
      if (act_valid && act_ready === 1'b1) begin
        beats++;
      end
      #0.1;
      act_valid = (beats < TILES);
      act_data  = {32{8'(beats * 13 + 5)}};
    end
  end

  // res_ready low at first, so that words wait at the port
  int words;

  initial begin : result_sink
    res_ready = 1'b0;
    words     = 0;
    wait (checking);
    repeat (250) @(posedge clk);
    #0.1;
    res_ready = 1'b1;
  end

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      words++;
    end
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  task automatic finish_run(bit failed);
    if (words != TILES) begin
      $display("%0d result words taken, expected %0d", words, TILES);
      failed = 1'b1;
    end
    if (failed || unknowns != 0 || checks == 0) begin
      $display("RESET CHECK FAIL: %0d of %0d samples had an unknown control output", unknowns, checks);
      $error("unknown control output after reset");
    end else begin
      $display("RESET CHECK PASS: %0d samples of the control outputs over %0d clk cycles, none unknown",
               checks, clk_cycles);
    end
    $finish;
  endtask

  initial begin : main
    logic [31:0] value;
    rst_n         = 1'b0;
    aresetn       = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;
    checking      = 1'b0;
    checks        = 0;
    unknowns      = 0;
    clk_cycles    = 0;

    // Both resets from time 0, each at its minimum length
    fork
      begin
        repeat (RST_N_CYCLES) @(posedge clk);
        #0.25;
        rst_n = 1'b1;
      end
      begin
        repeat (ARESETN_CYCLES) @(posedge aclk);
        #0.5;
        aresetn = 1'b1;
      end
    join
    checking = 1'b1;

    // Idle, then a load and one job with its words held at the port
    repeat (100) @(posedge clk);
    axi_write(ADDR_LOAD, 32'h0000_0100);
    wait_report(32'h4);
    $display("[%0.3f ns] load done", $realtime);
    axi_write(ADDR_JOB, 32'h0000_3000);
    axi_write(ADDR_CONTROL, 32'h0000_0001);
    wait_report(32'h1);
    $display("[%0.3f ns] job done", $realtime);
    while (res_valid === 1'b1 || res_ready !== 1'b1) begin
      @(posedge clk);
    end
    while (clk_cycles < CHECK_CYCLES) begin
      @(posedge clk);
    end
    finish_run(1'b0);
  end

  // Watchdog
  initial begin
    #(20us);
    $display("watchdog: the run did not end");
    finish_run(1'b1);
  end

endmodule
