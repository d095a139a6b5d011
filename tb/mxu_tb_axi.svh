// ---------------------------------------------------------------------------
// mxu_tb_axi.svh
// AXI4-Lite master, port rules and register access
// ---------------------------------------------------------------------------

  // ===========================================================================
  // State
  // ===========================================================================

  bit      axi_random;
  bit      write_address_pending;
  bit      write_data_pending;
  longint  write_address_cycle;
  longint  write_data_cycle;
  bit      read_address_pending;
  longint  read_address_cycle;
  int      irq_enable_age;
  logic    previous_irq;
  longint  irq_rise_cycle;

  // Last write handshake
  realtime write_taken_time;
  longint  write_taken_aclk_cycle;
  longint  write_taken_clk_cycle;
  logic    irq_at_read_address;
  logic    irq_at_read_data;

  // Allowances granted at the handshake of a START or LOAD write, because the
  // engine may take beats before the write response reaches the bench
  bit      start_hook_armed;
  bit      start_hook_fired;
  int      start_hook_beats;
  int      start_hook_result_offset;
  int      start_hook_result_length;
  int      start_hook_groups;
  int      start_hook_job;
  longint  start_hook_serial;
  longint  start_hook_clk_cycle;
  realtime start_hook_time;
  bit      load_hook_armed;
  bit      load_hook_fired;
  int      load_hook_beats;
  realtime load_hook_time;

  task automatic initialize_axi();
    axi_random             = 1'b0;
    write_address_pending  = 1'b0;
    write_data_pending     = 1'b0;
    write_address_cycle    = 0;
    write_data_cycle       = 0;
    read_address_pending   = 1'b0;
    read_address_cycle     = 0;
    irq_enable_age         = 0;
    previous_irq           = 1'b0;
    irq_rise_cycle         = 0;
    write_taken_time       = 0.0;
    write_taken_aclk_cycle = 0;
    write_taken_clk_cycle  = 0;
    irq_at_read_address    = 1'b0;
    irq_at_read_data       = 1'b0;
    start_hook_armed       = 1'b0;
    start_hook_fired       = 1'b0;
    start_hook_beats       = 0;
    start_hook_result_offset = 0;
    start_hook_result_length = 0;
    start_hook_groups      = 1;
    start_hook_job         = 0;
    start_hook_serial      = 0;
    start_hook_clk_cycle   = 0;
    start_hook_time        = 0.0;
    load_hook_armed        = 1'b0;
    load_hook_fired        = 1'b0;
    load_hook_beats        = 0;
    load_hook_time         = 0.0;
  endtask

  function automatic string response_name(int response);
    case (response)
      RESP_OKAY:   return "OKAY";
      RESP_SLVERR: return "SLVERR";
      RESP_LOST:   return "no response (aresetn)";
      default:     return $sformatf("response %0d", response);
    endcase
  endfunction

  // clk edges up to the last aclk edge
  function automatic longint clk_cycle_at_aclk_edge();
    return (clk_edge_time > aclk_edge_time) ? clk_cycle - 1 : clk_cycle;
  endfunction

  // ===========================================================================
  // Sampling and port rules on aclk
  // ===========================================================================

  task automatic aclk_sample();
    sampled_axi_aresetn = aresetn;
    sampled_awvalid     = s_axi_awvalid;
    sampled_awready     = s_axi_awready;
    sampled_wvalid      = s_axi_wvalid;
    sampled_wready      = s_axi_wready;
    sampled_bvalid      = s_axi_bvalid;
    sampled_bready      = s_axi_bready;
    sampled_bresp       = s_axi_bresp;
    sampled_arvalid     = s_axi_arvalid;
    sampled_arready     = s_axi_arready;
    sampled_rvalid      = s_axi_rvalid;
    sampled_rready      = s_axi_rready;
    sampled_rdata       = s_axi_rdata;
    sampled_rresp       = s_axi_rresp;
    sampled_irq         = irq;
  endtask

  task automatic aclk_edge_work();
    if (rst_n === 1'b0) begin
      rst_n_low_aclk_edges++;
    end else begin
      rst_n_low_aclk_edges = 0;
    end
    irq_enable_age++;

    // Ready and valid are gated from the edge that samples aresetn low
    if (sampled_axi_aresetn === 1'b0) begin
      if (sampled_awready !== 1'b0 || sampled_wready !== 1'b0 || sampled_arready !== 1'b0
          || sampled_bvalid !== 1'b0 || sampled_rvalid !== 1'b0) begin
        fail($sformatf("AXI port active at an aclk edge with aresetn asserted: awready %b wready %b arready %b bvalid %b rvalid %b",
                       sampled_awready, sampled_wready, sampled_arready, sampled_bvalid, sampled_rvalid));
      end
      aresetn_low_aclk_edges++;
      if (aresetn_low_aclk_edges >= 3) begin
        aclk_checks_on = 1'b1;
      end
      if (aclk_checks_on && aresetn_low_aclk_edges >= 4 && sampled_irq !== 1'b0) begin
        fail("irq still 1 at the fourth aclk edge of aresetn");
      end
      write_address_pending = 1'b0;
      write_data_pending    = 1'b0;
      read_address_pending  = 1'b0;
      previous_axi_aresetn  = 1'b0;
      previous_bvalid       = 1'b0;
      previous_rvalid       = 1'b0;
      previous_irq          = sampled_irq;
      return;
    end
    aresetn_low_aclk_edges = 0;
    if (!aclk_checks_on) begin
      return;
    end

    if ($isunknown({sampled_awready, sampled_wready, sampled_arready, sampled_bvalid, sampled_rvalid, sampled_irq})) begin
      fail($sformatf("unknown AXI control: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                     sampled_awready, sampled_wready, sampled_arready, sampled_bvalid, sampled_rvalid, sampled_irq));
    end

    // One write at a time
    if (sampled_awvalid && sampled_awready) begin
      if (write_address_pending) begin
        fail("write address taken before the previous write's response");
      end
      write_address_pending = 1'b1;
      write_address_cycle   = aclk_cycle;
    end
    if (sampled_wvalid && sampled_wready) begin
      if (write_data_pending) begin
        fail("write data taken before the previous write's response");
      end
      write_data_pending = 1'b1;
      write_data_cycle   = aclk_cycle;
    end
    if (sampled_bvalid) begin
      if (!(write_address_pending && write_data_pending)) begin
        fail("bvalid with no write address and data taken");
      end
      if (write_address_cycle >= aclk_cycle || write_data_cycle >= aclk_cycle) begin
        fail("bvalid in the cycle that the write was taken");
      end
      if (sampled_bresp !== 2'd0 && sampled_bresp !== 2'd2) begin
        fail($sformatf("bresp %b is neither OKAY nor SLVERR", sampled_bresp));
      end
    end
    if (previous_axi_aresetn && previous_bvalid && !previous_bready) begin
      if (sampled_bvalid !== 1'b1 || sampled_bresp !== previous_bresp) begin
        fail("bvalid or bresp changed before the response was taken");
      end
    end
    if (sampled_bvalid && sampled_bready) begin
      write_address_pending = 1'b0;
      write_data_pending    = 1'b0;
    end

    // One read at a time
    if (sampled_arvalid && sampled_arready) begin
      if (read_address_pending) begin
        fail("read address taken before the previous read's data");
      end
      read_address_pending = 1'b1;
      read_address_cycle   = aclk_cycle;
    end
    if (sampled_rvalid) begin
      if (!read_address_pending) begin
        fail("rvalid with no read address taken");
      end
      if (read_address_cycle >= aclk_cycle) begin
        fail("rvalid in the cycle that the read address was taken");
      end
      if (sampled_rresp !== 2'd0 && sampled_rresp !== 2'd2) begin
        fail($sformatf("rresp %b is neither OKAY nor SLVERR", sampled_rresp));
      end
      if ($isunknown(sampled_rdata)) begin
        fail($sformatf("rdata unknown: %h", sampled_rdata));
      end
    end
    if (previous_axi_aresetn && previous_rvalid && !previous_rready) begin
      if (sampled_rvalid !== 1'b1 || sampled_rdata !== previous_rdata || sampled_rresp !== previous_rresp) begin
        fail("rvalid, rdata or rresp changed before the data was taken");
      end
    end
    if (sampled_rvalid && sampled_rready) begin
      read_address_pending = 1'b0;
    end

    // No interrupt while none is enabled
    if (model_irq_enable == 0 && irq_enable_age >= 3 && sampled_irq !== 1'b0) begin
      fail("irq is 1 with IRQ_ENABLE at 0");
    end

    // irq rise, for runs that time the end of a job
    if (sampled_irq === 1'b1 && previous_irq !== 1'b1) begin
      irq_rise_cycle = aclk_cycle;
    end
    previous_irq = sampled_irq;

    previous_axi_aresetn = 1'b1;
    previous_bvalid      = sampled_bvalid;
    previous_bready      = sampled_bready;
    previous_bresp       = sampled_bresp;
    previous_rvalid      = sampled_rvalid;
    previous_rready      = sampled_rready;
    previous_rdata       = sampled_rdata;
    previous_rresp       = sampled_rresp;
  endtask

  // ===========================================================================
  // Master
  // ===========================================================================

  task automatic aclk_align();
    if (aclk_tick_time != $realtime) begin
      @(aclk_tick);
    end
  endtask

  task automatic clk_align();
    if (clk_tick_time != $realtime) begin
      @(clk_tick);
    end
  endtask

  task automatic aclk_wait(int cycles);
    repeat (cycles) begin
      @(aclk_tick);
    end
  endtask

  task automatic clk_wait(int cycles);
    repeat (cycles) begin
      @(clk_tick);
    end
  endtask

  // Register model after an accepted write
  task automatic model_write(logic [7:0] address, logic [31:0] data);
    case (address)
      ADDR_JOB:        model_job        = data & JOB_MASK;
      ADDR_PIXEL_SETS: model_pixel_sets = data & 32'h0000_FFFF;
      ADDR_LOAD:       model_load       = data & LOAD_MASK;
      ADDR_IRQ_ENABLE: begin
        model_irq_enable = data & 32'h0000_000F;
        irq_enable_age   = 0;
      end
      default: ;
    endcase
  endtask

  task automatic write_taken_hook(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    write_taken_time       = aclk_edge_time;
    write_taken_aclk_cycle = aclk_cycle;
    write_taken_clk_cycle  = clk_cycle_at_aclk_edge();
    if (strobe != 4'hF) begin
      return;
    end
    if (address == ADDR_CONTROL && data[0] && start_hook_armed && !start_hook_fired) begin
      start_hook_fired     = 1'b1;
      start_hook_serial    = job_serial + 1;
      start_hook_clk_cycle = write_taken_clk_cycle;
      start_hook_time      = write_taken_time;
      serial_job[start_hook_serial % JOB_DEPTH]             = start_hook_job;
      serial_activation_base[start_hook_serial % JOB_DEPTH] = activation_allowed;
      activation_allowed  += start_hook_beats;
      if (start_hook_result_length > 0) begin
        result_range_offset.push_back(start_hook_result_offset);
        result_range_length.push_back(start_hook_result_length);
        result_range_groups.push_back(start_hook_groups);
        result_range_serial.push_back(start_hook_serial);
      end
    end
    if (address == ADDR_LOAD && load_hook_armed && !load_hook_fired) begin
      load_hook_fired = 1'b1;
      load_hook_time  = write_taken_time;
      weight_allowed += load_hook_beats;
    end
  endtask

  task automatic axi_write_transfer(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                    output int response);
    int address_wait;
    int data_wait;
    int response_wait;
    int cycles;
    bit address_done;
    bit data_done;

    aclk_align();
    response      = RESP_LOST;
    address_wait  = 0;
    data_wait     = 0;
    response_wait = 0;
    if (axi_random) begin
      case (random_range(0, 3))
        0:       ;
        1:       data_wait = random_range(1, 3);
        2:       address_wait = random_range(1, 3);
        default: begin
          address_wait = random_range(0, 2);
          data_wait    = random_range(0, 2);
        end
      endcase
      response_wait = random_range(0, 2);
    end

    s_axi_awaddr  = address;
    s_axi_awprot  = 3'(random_word());
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_awvalid = (address_wait == 0);
    s_axi_wvalid  = (data_wait == 0);
    s_axi_bready  = (response_wait == 0);
    address_done  = 1'b0;
    data_done     = 1'b0;
    cycles        = 0;

    // Address and data, in either order
    while (!(address_done && data_done)) begin
      @(aclk_tick);
      if (sampled_axi_aresetn !== 1'b1) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
        return;
      end
      if (sampled_awvalid && sampled_awready) begin
        address_done  = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (sampled_wvalid && sampled_wready) begin
        data_done    = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      cycles++;
      if (!address_done && cycles >= address_wait) begin
        s_axi_awvalid = 1'b1;
      end
      if (!data_done && cycles >= data_wait) begin
        s_axi_wvalid = 1'b1;
      end
      if (cycles > 200) begin
        fail($sformatf("write to %h not taken within 200 aclk cycles", address));
      end
    end
    write_taken_hook(address, data, strobe);

    // Response
    cycles = 0;
    forever begin
      if (cycles >= response_wait) begin
        s_axi_bready = 1'b1;
      end
      @(aclk_tick);
      if (sampled_axi_aresetn !== 1'b1) begin
        s_axi_bready = 1'b0;
        return;
      end
      if (sampled_bvalid && sampled_bready) begin
        response = int'(sampled_bresp);
        break;
      end
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("no write response for %h within 200 aclk cycles", address));
      end
    end
    if (axi_random) begin
      s_axi_bready = 1'b0;
    end
    if (response == RESP_OKAY && strobe == 4'hF) begin
      model_write(address, data);
    end
  endtask

  task automatic axi_read_transfer(input logic [7:0] address, output logic [31:0] data, output int response);
    int address_wait;
    int data_wait;
    int cycles;
    int enable_age;

    aclk_align();
    response     = RESP_LOST;
    data         = '0;
    address_wait = axi_random ? random_range(0, 2) : 0;
    data_wait    = axi_random ? random_range(0, 2) : 0;

    s_axi_araddr  = address;
    s_axi_arprot  = 3'(random_word());
    s_axi_arvalid = (address_wait == 0);
    s_axi_rready  = (data_wait == 0);
    cycles        = 0;

    forever begin
      @(aclk_tick);
      if (sampled_axi_aresetn !== 1'b1) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        return;
      end
      if (sampled_arvalid && sampled_arready) begin
        s_axi_arvalid       = 1'b0;
        irq_at_read_address = sampled_irq;
        enable_age          = irq_enable_age;
        break;
      end
      cycles++;
      if (cycles >= address_wait) begin
        s_axi_arvalid = 1'b1;
      end
      if (cycles > 200) begin
        fail($sformatf("read of %h not taken within 200 aclk cycles", address));
      end
    end

    cycles = 0;
    forever begin
      if (cycles >= data_wait) begin
        s_axi_rready = 1'b1;
      end
      @(aclk_tick);
      if (sampled_axi_aresetn !== 1'b1) begin
        s_axi_rready = 1'b0;
        return;
      end
      if (sampled_rvalid && sampled_rready) begin
        data             = sampled_rdata;
        response         = int'(sampled_rresp);
        irq_at_read_data = sampled_irq;
        break;
      end
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("no read data for %h within 200 aclk cycles", address));
      end
    end
    if (axi_random) begin
      s_axi_rready = 1'b0;
    end

    // irq follows IRQ_STATUS & IRQ_ENABLE; bits only clear by the bench's own writes
    if (address == ADDR_IRQ_STATUS && response == RESP_OKAY && enable_age >= 3) begin
      if ((data & model_irq_enable) != 0 && irq_at_read_data !== 1'b1) begin
        fail($sformatf("irq 0 while IRQ_STATUS %h and IRQ_ENABLE %h", data, model_irq_enable));
      end
      if ((data & model_irq_enable) == 0 && irq_at_read_address !== 1'b0) begin
        fail($sformatf("irq 1 while IRQ_STATUS %h and IRQ_ENABLE %h", data, model_irq_enable));
      end
    end
  endtask

  // One process for each channel pair carries the transfers, so that the
  // simulator does not copy their bodies into every caller
  bit          write_request;
  logic [7:0]  write_request_address;
  logic [31:0] write_request_data;
  logic [3:0]  write_request_strobe;
  int          write_request_response;
  bit          read_request;
  logic [7:0]  read_request_address;
  logic [31:0] read_request_data;
  int          read_request_response;

  initial begin : axi_write_process
    write_request = 1'b0;
    forever begin
      wait (write_request);
      axi_write_transfer(write_request_address, write_request_data, write_request_strobe, write_request_response);
      write_request = 1'b0;
    end
  end

  initial begin : axi_read_process
    read_request = 1'b0;
    forever begin
      wait (read_request);
      axi_read_transfer(read_request_address, read_request_data, read_request_response);
      read_request = 1'b0;
    end
  end

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int response);
    wait (!write_request);
    write_request_address = address;
    write_request_data    = data;
    write_request_strobe  = strobe;
    write_request         = 1'b1;
    wait (!write_request);
    response = write_request_response;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output int response);
    wait (!read_request);
    read_request_address = address;
    read_request         = 1'b1;
    wait (!read_request);
    data     = read_request_data;
    response = read_request_response;
  endtask

  // ===========================================================================
  // Register access with checks
  // ===========================================================================

  // One process runs the checked register accesses, for the same reason
  localparam int CHECK_WRITE = 0;
  localparam int CHECK_READ  = 1;

  bit          check_request;
  int          check_kind;
  logic [7:0]  check_address;
  logic [31:0] check_data;
  logic [3:0]  check_strobe;
  logic [31:0] check_mask;
  int          check_expected;
  string       check_what;

  initial begin : register_check_process
    int response;
    check_request = 1'b0;
    forever begin
      wait (check_request);
      if (check_kind == CHECK_WRITE) begin
        axi_write(check_address, check_data, check_strobe, response);
        if (response != check_expected) begin
          fail($sformatf("%s: write of %h to %h with strobe %b gave %s, expected %s", check_what, check_data,
                         check_address, check_strobe, response_name(response), response_name(check_expected)));
        end
      end else begin
        axi_read(check_address, check_data, response);
        if (response != RESP_OKAY) begin
          fail($sformatf("%s: read of %h gave %s", check_what, check_address, response_name(response)));
        end
        if ((check_data & check_mask) !== (32'(check_expected) & check_mask)) begin
          fail($sformatf("%s: read of %h gave %h, expected %h under mask %h", check_what, check_address,
                         check_data, check_expected, check_mask));
        end
      end
      check_request = 1'b0;
    end
  end

  task automatic run_check(int kind, logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                           logic [31:0] mask, int expected, string what);
    wait (!check_request);
    check_kind     = kind;
    check_address  = address;
    check_data     = data;
    check_strobe   = strobe;
    check_mask     = mask;
    check_expected = expected;
    check_what     = what;
    check_request  = 1'b1;
    wait (!check_request);
  endtask

  task automatic write_expect(logic [7:0] address, logic [31:0] data, int expected, string what);
    run_check(CHECK_WRITE, address, data, 4'hF, 32'h0, expected, what);
  endtask

  task automatic write_strobe_expect(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                                     int expected, string what);
    run_check(CHECK_WRITE, address, data, strobe, 32'h0, expected, what);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    run_check(CHECK_READ, address, 32'h0, 4'h0, 32'h0, 0, "register read");
    data = check_data;
  endtask

  task automatic read_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    run_check(CHECK_READ, address, 32'h0, 4'h0, mask, int'(expected), what);
  endtask

  // The registers that the bench writes hold what it wrote
  task automatic check_register_model(string what);
    read_expect(ADDR_JOB, model_job, 32'hFFFF_FFFF, {what, ": JOB"});
    read_expect(ADDR_PIXEL_SETS, model_pixel_sets, 32'hFFFF_FFFF, {what, ": PIXEL_SETS"});
    read_expect(ADDR_LOAD, model_load, 32'hFFFF_FFFF, {what, ": LOAD"});
    read_expect(ADDR_IRQ_ENABLE, model_irq_enable, 32'hFFFF_FFFF, {what, ": IRQ_ENABLE"});
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID"});
    read_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, {what, ": CONTROL"});
  endtask
