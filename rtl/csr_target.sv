// ============================================================================
// csr_target.sv : AXI4-Lite target and register file
// ============================================================================

module csr_target (
  input  logic        clk,
  input  logic        rst,

  // AXI4-Lite
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:0] csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_irq,

  // Control
  output logic        run,
  output logic [31:21] mem_base,

  // Mode table command to the core side
  output logic        request_toggle,
  input  logic        acknowledge_toggle,
  input  logic        core_ok,
  output logic        command_write,
  output logic [6:0]  command_channel,
  output logic [63:0] command_wdata,
  input  logic [63:0] command_rdata,

  // Counters and status from the core side
  input  logic        link_up,
  input  logic        core_idle,
  input  logic [31:0] frames_sent,
  input  logic [31:0] frames_lost,
  input  logic [31:0] read_errors,
  input  logic [31:0] write_errors,
  input  logic [31:0] tid_errors,
  input  logic [3:0]  error_event
);

  // ==========================================================================
  // Register map (word offsets)
  // ==========================================================================
  localparam logic [9:0] REG_ID           = 10'h000;
  localparam logic [9:0] REG_CTRL         = 10'h001;
  localparam logic [9:0] REG_STATUS       = 10'h002;
  localparam logic [9:0] REG_IRQ_STATUS   = 10'h003;
  localparam logic [9:0] REG_IRQ_ENABLE   = 10'h004;
  localparam logic [9:0] REG_MEM_BASE     = 10'h005;
  localparam logic [9:0] REG_FRAMES_SENT  = 10'h006;
  localparam logic [9:0] REG_FRAMES_LOST  = 10'h007;
  localparam logic [9:0] REG_READ_ERRORS  = 10'h008;
  localparam logic [9:0] REG_WRITE_ERRORS = 10'h009;
  localparam logic [9:0] REG_TID_ERRORS   = 10'h00A;
  localparam logic [9:0] REG_MODE_CHANNEL = 10'h00C;
  localparam logic [9:0] REG_MODE_LO      = 10'h00D;
  localparam logic [9:0] REG_MODE_HI      = 10'h00E;
  localparam logic [9:0] REG_MODE_CMD     = 10'h00F;

  localparam logic [31:0] ID_VALUE = 32'h4C46_0200;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_READ  = 2'd2;

  // Port registers; address bits [1:0] are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] aw_sample_addr;
  logic [11:0] ar_sample_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        aw_sample_valid;
  logic        w_sample_valid;
  logic [31:0] w_sample_data;
  logic [3:0]  w_sample_strb;
  logic        ar_sample_valid;

  // Accepted transfers
  logic        aw_accepted;
  logic        w_accepted;
  logic        ar_accepted;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [9:0]  write_offset;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [9:0]  read_offset;

  // Registers
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [6:0]  mode_channel;
  logic [31:0] mode_lo;
  logic [31:0] mode_hi;

  logic        write_go;
  logic        write_mapped;
  logic        command_start;
  logic        command_wait;
  logic        command_end;
  logic [1:0]  command_resp;
  logic [31:0] byte_mask;
  logic [3:0]  irq_clear;

  logic        read_go;
  logic        read_mapped;
  logic [31:0] read_value;

  // ==========================================================================
  // Port registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    aw_sample_valid <= csr_awvalid;
    aw_sample_addr  <= csr_awaddr;
    w_sample_valid  <= csr_wvalid;
    w_sample_data   <= csr_wdata;
    w_sample_strb   <= csr_wstrb;
    ar_sample_valid <= csr_arvalid;
    ar_sample_addr  <= csr_araddr;
  end

  // ==========================================================================
  // Address and data acceptance
  // ==========================================================================
  // Ready is raised only for a transfer seen in the port register and refused
  // for two cycles, so a cycle with ready high always completes a transfer and
  // the accepted fields are in the port register one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      csr_awready <= 1'b0;
      csr_wready  <= 1'b0;
      csr_arready <= 1'b0;
      aw_accepted <= 1'b0;
      w_accepted  <= 1'b0;
      ar_accepted <= 1'b0;
    end else begin
      csr_awready <= core_ok & aw_sample_valid & !aw_held & !csr_awready & !aw_accepted;
      csr_wready  <= core_ok & w_sample_valid & !w_held & !csr_wready & !w_accepted;
      csr_arready <= core_ok & ar_sample_valid & !ar_held & !csr_arready & !ar_accepted;
      aw_accepted <= csr_awready;
      w_accepted  <= csr_wready;
      ar_accepted <= csr_arready;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_accepted) begin
      write_offset <= aw_sample_addr[11:2];
    end
    if (w_accepted) begin
      write_data <= w_sample_data;
      write_strb <= w_sample_strb;
    end
    if (ar_accepted) begin
      read_offset <= ar_sample_addr[11:2];
    end
  end

  // ==========================================================================
  // Write decode
  // ==========================================================================
  assign write_go = aw_held & w_held & !csr_bvalid & !command_wait;

  always_comb begin
    case (write_offset)
      REG_ID, REG_CTRL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_MEM_BASE,
      REG_FRAMES_SENT, REG_FRAMES_LOST, REG_READ_ERRORS, REG_WRITE_ERRORS, REG_TID_ERRORS,
      REG_MODE_CHANNEL, REG_MODE_LO, REG_MODE_HI, REG_MODE_CMD : write_mapped = 1'b1;
      default                                                  : write_mapped = 1'b0;
    endcase
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      byte_mask[8 * i +: 8] = {8{write_strb[i]}};
    end
  end

  assign command_start = write_go & (write_offset == REG_MODE_CMD) & write_strb[0]
                       & ((write_data[1:0] == CMD_WRITE) | (write_data[1:0] == CMD_READ));

  assign irq_clear = (write_go & (write_offset == REG_IRQ_STATUS)) ? (write_data[3:0] & byte_mask[3:0]) : 4'd0;

  // ==========================================================================
  // Mode table command
  // ==========================================================================
  // A command that meets a core reset, or finds the core not ready, ends with
  // SLVERR and leaves the mode table in an unknown state for that channel.
  assign command_end  = command_wait & (!core_ok | (acknowledge_toggle == request_toggle));
  assign command_resp = core_ok ? RESP_OKAY : RESP_SLVERR;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_toggle <= 1'b0;
      command_wait   <= 1'b0;
    end else if (command_start & core_ok) begin
      request_toggle <= !request_toggle;
      command_wait   <= 1'b1;
    end else if (command_end) begin
      command_wait   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_start) begin
      command_write <= write_data[1:0] == CMD_WRITE;
    end
  end

  assign command_channel = mode_channel;
  assign command_wdata   = {mode_hi, mode_lo};

  // ==========================================================================
  // Registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      run          <= 1'b0;
      irq_enable   <= 4'd0;
      mem_base     <= '0;
      mode_channel <= 7'd0;
      mode_lo      <= 32'd0;
      mode_hi      <= 32'd0;
    end else begin
      if (write_go) begin
        case (write_offset)
          REG_CTRL         : run          <= (run & !byte_mask[0]) | (write_data[0] & byte_mask[0]);
          REG_IRQ_ENABLE   : irq_enable   <= (irq_enable & ~byte_mask[3:0]) | (write_data[3:0] & byte_mask[3:0]);
          REG_MEM_BASE     : mem_base     <= (mem_base & ~byte_mask[31:21]) | (write_data[31:21] & byte_mask[31:21]);
          REG_MODE_CHANNEL : mode_channel <= (mode_channel & ~byte_mask[6:0]) | (write_data[6:0] & byte_mask[6:0]);
          REG_MODE_LO      : mode_lo      <= (mode_lo & ~byte_mask) | (write_data & byte_mask);
          REG_MODE_HI      : mode_hi      <= (mode_hi & ~byte_mask) | (write_data & byte_mask);
          default          : begin
          end
        endcase
      end
      if (command_end & core_ok & !command_write) begin
        mode_lo <= command_rdata[31:0];
        mode_hi <= command_rdata[63:32];
      end
    end
  end

  // A new event wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 4'd0;
      csr_irq    <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | error_event;
      csr_irq    <= |(irq_status & irq_enable);
    end
  end

  // ==========================================================================
  // Write response
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held    <= 1'b0;
      w_held     <= 1'b0;
      csr_bvalid <= 1'b0;
    end else begin
      if (aw_accepted) begin
        aw_held <= 1'b1;
      end
      if (w_accepted) begin
        w_held <= 1'b1;
      end
      if ((write_go & !(command_start & core_ok)) | command_end) begin
        aw_held    <= 1'b0;
        w_held     <= 1'b0;
        csr_bvalid <= 1'b1;
      end else if (csr_bready) begin
        csr_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      csr_bresp <= RESP_OKAY;
    end else if (command_end) begin
      csr_bresp <= command_resp;
    end else if (command_start) begin
      csr_bresp <= RESP_SLVERR;
    end else if (write_go) begin
      csr_bresp <= write_mapped ? RESP_OKAY : RESP_DECERR;
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================
  assign read_go = ar_held & !csr_rvalid;

  always_comb begin
    read_mapped = 1'b1;
    case (read_offset)
      REG_ID           : read_value = ID_VALUE;
      REG_CTRL         : read_value = {31'd0, run};
      REG_STATUS       : read_value = {29'd0, core_idle, link_up, core_ok};
      REG_IRQ_STATUS   : read_value = {28'd0, irq_status};
      REG_IRQ_ENABLE   : read_value = {28'd0, irq_enable};
      REG_MEM_BASE     : read_value = {mem_base, 21'd0};
      REG_FRAMES_SENT  : read_value = frames_sent;
      REG_FRAMES_LOST  : read_value = frames_lost;
      REG_READ_ERRORS  : read_value = read_errors;
      REG_WRITE_ERRORS : read_value = write_errors;
      REG_TID_ERRORS   : read_value = tid_errors;
      REG_MODE_CHANNEL : read_value = {25'd0, mode_channel};
      REG_MODE_LO      : read_value = mode_lo;
      REG_MODE_HI      : read_value = mode_hi;
      REG_MODE_CMD     : read_value = 32'd0;
      default          : begin
        read_value  = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_held    <= 1'b0;
      csr_rvalid <= 1'b0;
    end else begin
      if (ar_accepted) begin
        ar_held <= 1'b1;
      end
      if (read_go) begin
        ar_held    <= 1'b0;
        csr_rvalid <= 1'b1;
      end else if (csr_rready) begin
        csr_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      csr_rresp <= RESP_OKAY;
    end else if (read_go) begin
      csr_rresp <= read_mapped ? RESP_OKAY : RESP_DECERR;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      csr_rdata <= read_value;
    end
  end

endmodule
