// ============================================================================
// u_csr.sv : AXI4-Lite registers and core handshake
// ============================================================================

module u_csr (
  input  logic         cfg_clk,
  input  logic         cfg_rst,
  input  logic         core_clk,
  input  logic         core_rst,

  // AXI4-Lite target
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [11:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_irq,

  // Control
  output logic         run,
  output logic [31:21] mem_base,

  // Mode table access through u_sched
  input  logic         core_ready,
  output logic         cfg_req_valid,
  output logic         cfg_write,
  output logic [6:0]   cfg_channel,
  output logic [63:0]  cfg_wdata,
  input  logic         cfg_done,
  input  logic [63:0]  cfg_rdata,

  // Counters and status
  input  logic         noc_link_up,
  input  logic         core_idle,
  input  logic         frame_opening,
  input  logic [31:0]  frames_sent,
  input  logic [31:0]  frames_lost,
  input  logic [31:0]  read_errors,
  input  logic [31:0]  write_errors,
  input  logic [31:0]  tid_errors
);

  logic [31:21] register_base;
  logic        request_toggle;
  logic        acknowledge_toggle;
  logic        core_ok;

  logic        link_up_held;
  logic [31:0] frames_sent_held;
  logic [31:0] frames_lost_held;
  logic [31:0] read_errors_held;
  logic [31:0] write_errors_held;
  logic [31:0] tid_errors_held;
  logic [3:0]  error_event;

  // ==========================================================================
  // cfg_clk side
  // ==========================================================================
  csr_target u_target (
    .clk                (cfg_clk),
    .rst                (cfg_rst),
    .csr_awvalid        (csr_awvalid),
    .csr_awready        (csr_awready),
    .csr_awaddr         (csr_awaddr),
    .csr_wvalid         (csr_wvalid),
    .csr_wready         (csr_wready),
    .csr_wdata          (csr_wdata),
    .csr_wstrb          (csr_wstrb),
    .csr_bvalid         (csr_bvalid),
    .csr_bready         (csr_bready),
    .csr_bresp          (csr_bresp),
    .csr_arvalid        (csr_arvalid),
    .csr_arready        (csr_arready),
    .csr_araddr         (csr_araddr),
    .csr_rvalid         (csr_rvalid),
    .csr_rready         (csr_rready),
    .csr_rdata          (csr_rdata),
    .csr_rresp          (csr_rresp),
    .csr_irq            (csr_irq),
    .run                (run),
    .mem_base           (register_base),
    .request_toggle     (request_toggle),
    .acknowledge_toggle (acknowledge_toggle),
    .core_ok            (core_ok),
    .command_write      (cfg_write),
    .command_channel    (cfg_channel),
    .command_wdata      (cfg_wdata),
    .command_rdata      (cfg_rdata),
    .link_up            (link_up_held),
    .core_idle          (core_idle),
    .frames_sent        (frames_sent_held),
    .frames_lost        (frames_lost_held),
    .read_errors        (read_errors_held),
    .write_errors       (write_errors_held),
    .tid_errors         (tid_errors_held),
    .error_event        (error_event)
  );

  // ==========================================================================
  // core_clk side (ungated)
  // ==========================================================================
  csr_core u_core (
    .clk                (core_clk),
    .rst                (core_rst),
    .cfg_rst            (cfg_rst),
    .core_ready         (core_ready),
    .request_toggle     (request_toggle),
    .acknowledge_toggle (acknowledge_toggle),
    .core_ok            (core_ok),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_done           (cfg_done),
    .register_base      (register_base),
    .core_idle          (core_idle),
    .frame_opening      (frame_opening),
    .mem_base           (mem_base),
    .noc_link_up        (noc_link_up),
    .frames_sent        (frames_sent),
    .frames_lost        (frames_lost),
    .read_errors        (read_errors),
    .write_errors       (write_errors),
    .tid_errors         (tid_errors),
    .link_up_held       (link_up_held),
    .frames_sent_held   (frames_sent_held),
    .frames_lost_held   (frames_lost_held),
    .read_errors_held   (read_errors_held),
    .write_errors_held  (write_errors_held),
    .tid_errors_held    (tid_errors_held),
    .error_event        (error_event)
  );

endmodule
