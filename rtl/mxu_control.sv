// ---------------------------------------------------------------------------
// mxu_control.sv
// AXI4-Lite registers and job and load handshakes
// ---------------------------------------------------------------------------

module mxu_control (
  // AXI4-Lite, aclk domain
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        aclk_reset_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // Engine, clk domain
  input  logic        clk,
  input  logic        clk_reset_n,
  output logic        job_start,
  output logic [3:0]  job_k_blocks,
  output logic [2:0]  job_channel_groups,
  output logic        job_bank,
  output logic        job_clear,
  output logic        job_drain,
  output logic [15:0] job_pixel_sets,
  output logic        load_start,
  output logic        load_bank,
  output logic [5:0]  load_groups,
  output logic        abort,
  input  logic        job_done,
  input  logic        load_done,
  input  logic        engine_idle
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [7:0] ADDRESS_ID          = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL     = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h08;
  localparam logic [7:0] ADDRESS_IRQ_STATUS  = 8'h0C;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE  = 8'h10;
  localparam logic [7:0] ADDRESS_JOB         = 8'h14;
  localparam logic [7:0] ADDRESS_PIXEL_SETS  = 8'h18;
  localparam logic [7:0] ADDRESS_LOAD        = 8'h1C;
  localparam logic [7:0] ADDRESS_BANK_GROUPS = 8'h20;

  localparam logic [1:0]  RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE        = {24'h4D5855, 8'(mxu_pkg::COLUMNS)};

  // IRQ_STATUS bits
  localparam int JOB_DONE     = 0;
  localparam int JOB_ABORTED  = 1;
  localparam int LOAD_DONE    = 2;
  localparam int LOAD_ABORTED = 3;

  // ===========================================================================
  // Crossings
  // ===========================================================================

  logic job_request;
  logic load_request;
  logic job_done_toggle;
  logic load_done_toggle;

  logic job_request_sync;
  logic load_request_sync;
  logic abort_sync_n;
  logic job_done_sync;
  logic load_done_sync;
  logic clk_reset_sync_n;
  logic engine_idle_sync;

  // aclk to clk
  mxu_sync u_job_request_sync (
    .clk (clk),
    .d   (job_request),
    .q   (job_request_sync)
  );

  mxu_sync u_load_request_sync (
    .clk (clk),
    .d   (load_request),
    .q   (load_request_sync)
  );

  // The raw pin is taken here, not the synchronized aclk reset, so that the
  // clk side aborts within three clk cycles of the pin's assertion.
  mxu_sync u_abort_sync (
    .clk (clk),
    .d   (aresetn),
    .q   (abort_sync_n)
  );

  // clk to aclk
  mxu_sync u_job_done_sync (
    .clk (aclk),
    .d   (job_done_toggle),
    .q   (job_done_sync)
  );

  mxu_sync u_load_done_sync (
    .clk (aclk),
    .d   (load_done_toggle),
    .q   (load_done_sync)
  );

  mxu_sync u_clk_reset_sync (
    .clk (aclk),
    .d   (clk_reset_n),
    .q   (clk_reset_sync_n)
  );

  mxu_sync u_engine_idle_sync (
    .clk (aclk),
    .d   (engine_idle),
    .q   (engine_idle_sync)
  );

  assign abort = ~abort_sync_n;

  // ===========================================================================
  // AXI4-Lite channels
  // ===========================================================================

  logic        port_enable;
  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic        write_response_valid;
  logic        read_response_valid;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic [3:0]  write_strobe;
  logic [7:0]  read_address;
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  logic [31:0] read_data;

  logic write_address_open;
  logic write_data_open;
  logic read_address_open;
  logic write_address_take;
  logic write_data_take;
  logic read_address_take;
  logic write_go;
  logic read_go;

  assign write_address_open = ~write_address_held & ~write_response_valid;
  assign write_data_open    = ~write_data_held & ~write_response_valid;
  assign read_address_open  = ~read_address_held & ~read_response_valid;

  // Port gating by the raw and the synchronized reset
  // The raw reset goes to these outputs only. A transfer that the channel
  // state takes while the outputs are already gated is lost in the reset
  // that follows within two cycles.
  assign port_enable   = aresetn & aclk_reset_n;
  assign s_axi_awready = port_enable & write_address_open;
  assign s_axi_wready  = port_enable & write_data_open;
  assign s_axi_arready = port_enable & read_address_open;
  assign s_axi_bvalid  = port_enable & write_response_valid;
  assign s_axi_rvalid  = port_enable & read_response_valid;
  assign s_axi_bresp   = write_response;
  assign s_axi_rresp   = read_response;
  assign s_axi_rdata   = read_data;

  assign write_address_take = s_axi_awvalid & write_address_open;
  assign write_data_take    = s_axi_wvalid & write_data_open;
  assign read_address_take  = s_axi_arvalid & read_address_open;
  assign write_go           = write_address_held & write_data_held;
  assign read_go            = read_address_held;

  // Held address and data
  always_ff @(posedge aclk) begin
    if (write_address_take) begin
      write_address <= s_axi_awaddr;
    end
    if (write_data_take) begin
      write_data   <= s_axi_wdata[15:0];
      write_strobe <= s_axi_wstrb;
    end
    if (read_address_take) begin
      read_address <= s_axi_araddr;
    end
  end

  // Channel state
  always_ff @(posedge aclk) begin
    if (!aclk_reset_n) begin
      write_address_held   <= 1'b0;
      write_data_held      <= 1'b0;
      read_address_held    <= 1'b0;
      write_response_valid <= 1'b0;
      read_response_valid  <= 1'b0;
    end else begin
      if (write_address_take) begin
        write_address_held <= 1'b1;
      end
      if (write_data_take) begin
        write_data_held <= 1'b1;
      end
      if (write_go) begin
        write_address_held   <= 1'b0;
        write_data_held      <= 1'b0;
        write_response_valid <= 1'b1;
      end else if (s_axi_bready) begin
        write_response_valid <= 1'b0;
      end
      if (read_address_take) begin
        read_address_held <= 1'b1;
      end
      if (read_go) begin
        read_address_held   <= 1'b0;
        read_response_valid <= 1'b1;
      end else if (s_axi_rready) begin
        read_response_valid <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Registers
  // ===========================================================================

  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [2:0]  job_k_blocks_minus_one;
  logic [1:0]  job_channel_groups_minus_one;
  logic        job_bank_register;
  logic        job_clear_register;
  logic        job_drain_register;
  logic [15:0] pixel_sets;
  logic        load_bank_register;
  logic [5:0]  load_groups_register;
  logic        busy;
  logic        loading;
  logic        draining;
  logic [1:0]  bank_ready;
  logic [5:0]  bank_groups [2];

  logic engine_reset;
  logic clk_reset_seen;

  assign clk_reset_seen = ~clk_reset_sync_n;
  assign engine_reset   = clk_reset_seen | draining;

  // Register values as read
  logic [31:0] status_value;
  logic [31:0] job_value;
  logic [31:0] load_value;
  logic [31:0] bank_groups_value;
  logic [5:0]  bank0_groups_shown;
  logic [5:0]  bank1_groups_shown;

  assign bank0_groups_shown = bank_ready[0] ? bank_groups[0] : 6'd0;
  assign bank1_groups_shown = bank_ready[1] ? bank_groups[1] : 6'd0;

  assign status_value      = {27'd0, engine_reset, bank_ready[1], bank_ready[0], loading, busy};
  assign job_value         = {18'd0, job_drain_register, job_clear_register, 3'd0, job_bank_register,
                              2'd0, job_channel_groups_minus_one, 1'b0, job_k_blocks_minus_one};
  assign load_value        = {18'd0, load_groups_register, 7'd0, load_bank_register};
  assign bank_groups_value = {18'd0, bank1_groups_shown, 2'd0, bank0_groups_shown};

  // Write decode
  logic       strobe_full;
  logic       write_known;
  logic       start_request;
  logic       start_allowed;
  logic       load_allowed;
  logic       write_error;
  logic       job_write;
  logic       pixel_sets_write;
  logic       irq_status_write;
  logic       irq_enable_write;
  logic       start_accept;
  logic       load_accept;
  logic [5:0] job_groups_needed;
  logic       job_bank_ready;
  logic [5:0] job_bank_groups;
  logic       new_load_bank;
  logic [5:0] new_load_groups;

  assign strobe_full = &write_strobe;

  always_comb begin
    case (write_address)
      ADDRESS_ID,
      ADDRESS_CONTROL,
      ADDRESS_STATUS,
      ADDRESS_IRQ_STATUS,
      ADDRESS_IRQ_ENABLE,
      ADDRESS_JOB,
      ADDRESS_PIXEL_SETS,
      ADDRESS_LOAD,
      ADDRESS_BANK_GROUPS: write_known = 1'b1;
      default:             write_known = 1'b0;
    endcase
  end

  // START checks
  assign job_groups_needed = 6'({3'd0, job_k_blocks_minus_one} + 6'd1) * 6'({4'd0, job_channel_groups_minus_one} + 6'd1);
  assign job_bank_ready    = bank_ready[job_bank_register];
  assign job_bank_groups   = bank_groups[job_bank_register];

  assign start_allowed = ~busy
                       & ~engine_reset
                       & (pixel_sets != 16'd0)
                       & ((pixel_sets == 16'd1) | (job_clear_register & job_drain_register))
                       & job_bank_ready
                       & (job_groups_needed <= job_bank_groups);

  // LOAD checks
  assign new_load_bank   = write_data[0];
  assign new_load_groups = write_data[13:8];

  assign load_allowed = ~loading
                      & ~engine_reset
                      & (new_load_groups != 6'd0)
                      & (new_load_groups <= 6'd32)
                      & ~(busy & (new_load_bank == job_bank_register));

  assign start_request = (write_address == ADDRESS_CONTROL) & write_data[0];

  assign write_error = ~strobe_full
                     | ~write_known
                     | (start_request & ~start_allowed)
                     | ((write_address == ADDRESS_LOAD) & ~load_allowed)
                     | (((write_address == ADDRESS_JOB) | (write_address == ADDRESS_PIXEL_SETS)) & busy);

  assign job_write        = write_go & ~write_error & (write_address == ADDRESS_JOB);
  assign pixel_sets_write = write_go & ~write_error & (write_address == ADDRESS_PIXEL_SETS);
  assign irq_status_write = write_go & ~write_error & (write_address == ADDRESS_IRQ_STATUS);
  assign irq_enable_write = write_go & ~write_error & (write_address == ADDRESS_IRQ_ENABLE);
  assign start_accept     = write_go & ~write_error & start_request;
  assign load_accept      = write_go & ~write_error & (write_address == ADDRESS_LOAD);

  // Completion events
  logic job_finish;
  logic job_abort;
  logic load_finish;
  logic load_abort;

  assign job_finish  = busy & ~clk_reset_seen & (job_done_sync == job_request);
  assign job_abort   = busy & clk_reset_seen;
  assign load_finish = loading & ~clk_reset_seen & (load_done_sync == load_request);
  assign load_abort  = loading & clk_reset_seen;

  // Write response
  always_ff @(posedge aclk) begin
    if (!aclk_reset_n) begin
      write_response <= RESPONSE_OKAY;
    end else if (write_go) begin
      write_response <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

  // Job and load registers
  always_ff @(posedge aclk) begin
    if (!aclk_reset_n) begin
      irq_enable                   <= 4'd0;
      job_k_blocks_minus_one       <= 3'd0;
      job_channel_groups_minus_one <= 2'd0;
      job_bank_register            <= 1'b0;
      job_clear_register           <= 1'b0;
      job_drain_register           <= 1'b0;
      pixel_sets                   <= 16'd1;
      load_bank_register           <= 1'b0;
      load_groups_register         <= 6'd0;
    end else begin
      if (irq_enable_write) begin
        irq_enable <= write_data[3:0];
      end
      if (job_write) begin
        job_k_blocks_minus_one       <= write_data[2:0];
        job_channel_groups_minus_one <= write_data[5:4];
        job_bank_register            <= write_data[8];
        job_clear_register           <= write_data[12];
        job_drain_register           <= write_data[13];
      end
      if (pixel_sets_write) begin
        pixel_sets <= write_data[15:0];
      end
      if (load_accept) begin
        load_bank_register   <= new_load_bank;
        load_groups_register <= new_load_groups;
      end
    end
  end

  // Interrupt status
  // A hardware event and a clearing write of the same bit in one cycle leave
  // the bit set, so that no event is lost.
  always_ff @(posedge aclk) begin
    if (!aclk_reset_n) begin
      irq_status <= 4'd0;
    end else begin
      if (irq_status_write) begin
        irq_status <= irq_status & ~write_data[3:0];
      end
      if (job_finish) begin
        irq_status[JOB_DONE] <= 1'b1;
      end
      if (job_abort) begin
        irq_status[JOB_ABORTED] <= 1'b1;
      end
      if (load_finish) begin
        irq_status[LOAD_DONE] <= 1'b1;
      end
      if (load_abort) begin
        irq_status[LOAD_ABORTED] <= 1'b1;
      end
    end
  end

  assign irq = |(irq_status & irq_enable);

  // Busy, loading and bank state
  always_ff @(posedge aclk) begin
    if (!aclk_reset_n) begin
      busy       <= 1'b0;
      loading    <= 1'b0;
      bank_ready <= 2'b00;
    end else begin
      if (start_accept) begin
        busy <= 1'b1;
      end
      if (job_finish || job_abort) begin
        busy <= 1'b0;
      end
      if (load_accept) begin
        loading                   <= 1'b1;
        bank_ready[new_load_bank] <= 1'b0;
      end
      if (load_finish) begin
        loading                        <= 1'b0;
        bank_ready[load_bank_register] <= 1'b1;
      end
      if (load_abort) begin
        loading <= 1'b0;
      end
      if (clk_reset_seen) begin
        bank_ready <= 2'b00;
      end
    end
  end

  // Group counts, shown only while the bank is ready
  always_ff @(posedge aclk) begin
    if (load_finish) begin
      bank_groups[load_bank_register] <= load_groups_register;
    end
  end

  // Request toggles
  // Both are held at 0 while the clk domain is seen in reset, because its
  // done toggles are cleared there too.
  always_ff @(posedge aclk) begin
    if (!aclk_reset_n || clk_reset_seen) begin
      job_request  <= 1'b0;
      load_request <= 1'b0;
    end else begin
      if (start_accept) begin
        job_request <= ~job_request;
      end
      if (load_accept) begin
        load_request <= ~load_request;
      end
    end
  end

  // Engine still busy with a job aborted by this domain's reset
  always_ff @(posedge aclk) begin
    if (!aclk_reset_n) begin
      draining <= ~engine_idle_sync;
    end else if (engine_idle_sync) begin
      draining <= 1'b0;
    end
  end

  // Read
  logic [31:0] read_value;
  logic        read_known;

  always_comb begin
    read_known = 1'b1;
    case (read_address)
      ADDRESS_ID:          read_value = ID_VALUE;
      ADDRESS_CONTROL:     read_value = 32'd0;
      ADDRESS_STATUS:      read_value = status_value;
      ADDRESS_IRQ_STATUS:  read_value = {28'd0, irq_status};
      ADDRESS_IRQ_ENABLE:  read_value = {28'd0, irq_enable};
      ADDRESS_JOB:         read_value = job_value;
      ADDRESS_PIXEL_SETS:  read_value = {16'd0, pixel_sets};
      ADDRESS_LOAD:        read_value = load_value;
      ADDRESS_BANK_GROUPS: read_value = bank_groups_value;
      default: begin
        read_value = 32'd0;
        read_known = 1'b0;
      end
    endcase
  end

  always_ff @(posedge aclk) begin
    if (!aclk_reset_n) begin
      read_response <= RESPONSE_OKAY;
    end else if (read_go) begin
      read_response <= read_known ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  always_ff @(posedge aclk) begin
    if (read_go) begin
      read_data <= read_value;
    end
  end

  // Protection and upper data bits are not used
  logic unused_inputs;

  assign unused_inputs = ^{s_axi_awprot, s_axi_arprot, s_axi_wdata[31:16]};

  // ===========================================================================
  // clk side
  // ===========================================================================

  logic job_active;
  logic load_active;
  logic job_take;
  logic load_take;

  assign job_take  = (job_request_sync != job_done_toggle) & ~job_active & ~abort;
  assign load_take = (load_request_sync != load_done_toggle) & ~load_active & ~abort;

  // Job and load fields, copied when the request is taken
  // The aclk registers stay unchanged while BUSY or LOADING is set, so they
  // are stable when the synchronized toggle enables the copy.
  always_ff @(posedge clk) begin
    if (job_take) begin
      job_k_blocks       <= {1'b0, job_k_blocks_minus_one} + 4'd1;
      job_channel_groups <= {1'b0, job_channel_groups_minus_one} + 3'd1;
      job_bank           <= job_bank_register;
      job_clear          <= job_clear_register;
      job_drain          <= job_drain_register;
      job_pixel_sets     <= pixel_sets;
    end
    if (load_take) begin
      load_bank   <= load_bank_register;
      load_groups <= load_groups_register;
    end
  end

  // Done toggles
  // Both are held at 0 while the aclk domain is in reset, because its request
  // toggles return to 0 there.
  always_ff @(posedge clk) begin
    if (!clk_reset_n || abort) begin
      job_active       <= 1'b0;
      load_active      <= 1'b0;
      job_done_toggle  <= 1'b0;
      load_done_toggle <= 1'b0;
      job_start        <= 1'b0;
      load_start       <= 1'b0;
    end else begin
      job_start  <= job_take;
      load_start <= load_take;
      if (job_take) begin
        job_active <= 1'b1;
      end else if (job_active && job_done) begin
        job_active      <= 1'b0;
        job_done_toggle <= job_request_sync;
      end
      if (load_take) begin
        load_active <= 1'b1;
      end else if (load_active && load_done) begin
        load_active      <= 1'b0;
        load_done_toggle <= load_request_sync;
      end
    end
  end

endmodule
