// ============================================================================
// luino_fba.sv : DTMB frame body assembler, top level
// ============================================================================

module luino_fba
  import luino_pkg::*;
#(
  parameter int BURST_ENTRIES = 56
) (
  // Clocks, resets and test
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         noc_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         noc_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // SFN ticks
  input  logic [7:0]   sfn_tick,

  // Codeword stream
  input  logic         cw_tvalid,
  output logic         cw_tready,
  input  logic [63:0]  cw_tdata,
  input  logic [6:0]   cw_tid,
  input  logic         cw_tlast,
  output logic         cw_req_valid,
  output logic [6:0]   cw_req_tid,
  output logic [8:0]   cw_req_beats,

  // Symbol stream
  output logic         sym_tvalid,
  input  logic         sym_tready,
  output logic [31:0]  sym_tdata,
  output logic [6:0]   sym_tid,
  output logic         sym_tlast,
  output logic [1:0]   sym_tuser,

  // Memory port
  output logic         mem_awvalid,
  input  logic         mem_awready,
  output logic [6:0]   mem_awid,
  output logic [31:0]  mem_awaddr,
  output logic [7:0]   mem_awlen,
  output logic [2:0]   mem_awsize,
  output logic [1:0]   mem_awburst,
  output logic         mem_wvalid,
  input  logic         mem_wready,
  output logic [127:0] mem_wdata,
  output logic [15:0]  mem_wstrb,
  output logic         mem_wlast,
  input  logic         mem_bvalid,
  output logic         mem_bready,
  input  logic [6:0]   mem_bid,
  input  logic [1:0]   mem_bresp,
  output logic         mem_arvalid,
  input  logic         mem_arready,
  output logic [6:0]   mem_arid,
  output logic [31:0]  mem_araddr,
  output logic [7:0]   mem_arlen,
  output logic [2:0]   mem_arsize,
  output logic [1:0]   mem_arburst,
  input  logic         mem_rvalid,
  output logic         mem_rready,
  input  logic [6:0]   mem_rid,
  input  logic [127:0] mem_rdata,
  input  logic [1:0]   mem_rresp,
  input  logic         mem_rlast,

  // Registers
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
  output logic         csr_irq
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic core_clk_root;
  logic cfg_clk_root;
  logic noc_clk_root;
  logic gclk_ingress;
  logic gclk_memwr;
  logic gclk_memrd;
  logic gclk_frame;
  logic core_rst_sync;
  logic cfg_rst_sync;
  logic noc_rst_sync;
  logic noc_rst_core;

  logic ingress_busy;
  logic memwr_busy;
  logic memrd_busy;
  logic frame_busy;
  logic frame_opening;
  logic core_hold;
  logic tint_flush;

  u_clocks u_clocks (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .noc_clk       (noc_clk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .noc_rst_n     (noc_rst_n),
    .ingress_busy  (ingress_busy),
    .memwr_busy    (memwr_busy),
    .memrd_busy    (memrd_busy),
    .frame_busy    (frame_busy),
    .core_hold     (core_hold),
    .tint_flush    (tint_flush),
    .core_clk_root (core_clk_root),
    .cfg_clk_root  (cfg_clk_root),
    .noc_clk_root  (noc_clk_root),
    .gclk_ingress  (gclk_ingress),
    .gclk_memwr    (gclk_memwr),
    .gclk_memrd    (gclk_memrd),
    .gclk_frame    (gclk_frame),
    .core_rst_sync (core_rst_sync),
    .cfg_rst_sync  (cfg_rst_sync),
    .noc_rst_sync  (noc_rst_sync),
    .noc_rst_core  (noc_rst_core)
  );

  // Core reset distribution, one register per region. The core side stays in
  // reset until the fabric port's reset handshake has completed.
  logic sched_rst;
  logic ingress_rst;
  logic memwr_rst;
  logic memrd_rst;
  logic frame_rst;

  always_ff @(posedge core_clk_root) begin
    sched_rst   <= core_rst_sync | core_hold;
    ingress_rst <= core_rst_sync | core_hold;
    memwr_rst   <= core_rst_sync | core_hold;
    memrd_rst   <= core_rst_sync | core_hold;
    frame_rst   <= core_rst_sync | core_hold;
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Unit links
  // --------------------------------------------------------------------------
  logic              run;
  logic [31:21]      mem_base;
  logic              sched_ready;

  logic              cfg_req_valid;
  logic              cfg_write;
  logic [6:0]        cfg_channel;
  logic [63:0]       cfg_wdata;
  logic              cfg_done;
  logic [63:0]       cfg_rdata;

  logic              ing_valid;
  logic              ing_ready;
  logic [DESC_W-1:0] ing_desc;
  logic [8:0]        ing_beats;
  logic              ing_phase;
  logic [31:0]       ing_residue;
  logic              ing_done;
  logic [6:0]        ing_done_channel;
  logic              ing_done_phase;
  logic [31:0]       ing_done_residue;

  logic              rd_valid;
  logic              rd_ready;
  logic [DESC_W-1:0] rd_desc;

  logic              wt_wr_en;
  logic              wt_wr_bank;
  logic [7:0]        wt_wr_addr;
  logic [127:0]      wt_wr_data;
  logic [1:0]        wt_bank_free;
  logic              wt_bank_full;
  logic [DESC_W-1:0] wt_full_desc;

  logic              fr_valid;
  logic              fr_ready;
  logic [DESC_W-1:0] fr_desc;
  logic              rt_rd_en;
  logic              rt_rd_bank;
  logic [7:0]        rt_rd_row_lo;
  logic [7:0]        rt_rd_row_hi;
  logic [63:0]       rt_rd_data_lo;
  logic [63:0]       rt_rd_data_hi;
  logic              rt_drained;

  logic              wr_frame_done;
  logic              rd_frame_done;
  logic              fr_drain_done;
  logic              fr_frame_done;
  logic              writes_outstanding;
  logic              reads_outstanding;

  logic              link_up;
  logic [31:0]       frames_lost;
  logic [31:0]       frames_sent;
  logic [31:0]       read_errors;
  logic [31:0]       write_errors;
  logic [31:0]       tid_errors;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  u_csr u_csr (
    .cfg_clk       (cfg_clk_root),
    .cfg_rst       (cfg_rst_sync),
    .core_clk      (core_clk_root),
    .core_rst      (sched_rst),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready),
    .csr_awaddr    (csr_awaddr),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (csr_bready),
    .csr_bresp     (csr_bresp),
    .csr_arvalid   (csr_arvalid),
    .csr_arready   (csr_arready),
    .csr_araddr    (csr_araddr),
    .csr_rvalid    (csr_rvalid),
    .csr_rready    (csr_rready),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp),
    .csr_irq       (csr_irq),
    .run           (run),
    .mem_base      (mem_base),
    .core_ready    (sched_ready),
    .cfg_req_valid (cfg_req_valid),
    .cfg_write     (cfg_write),
    .cfg_channel   (cfg_channel),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata),
    .noc_link_up   (link_up & !noc_rst_core),
    .core_idle     (!(frame_busy | memwr_busy)),
    .frame_opening (frame_opening),
    .frames_sent   (frames_sent),
    .frames_lost   (frames_lost),
    .read_errors   (read_errors),
    .write_errors  (write_errors),
    .tid_errors    (tid_errors)
  );

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------
  u_sched u_sched (
    .clk                (core_clk_root),
    .rst                (sched_rst),
    .sfn_tick           (sfn_tick),
    .run                (run),
    .ready              (sched_ready),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_write          (cfg_write),
    .cfg_channel        (cfg_channel),
    .cfg_wdata          (cfg_wdata),
    .cfg_done           (cfg_done),
    .cfg_rdata          (cfg_rdata),
    .ing_valid          (ing_valid),
    .ing_ready          (ing_ready),
    .ing_desc           (ing_desc),
    .ing_beats          (ing_beats),
    .ing_phase          (ing_phase),
    .ing_residue        (ing_residue),
    .ing_done           (ing_done),
    .ing_done_channel   (ing_done_channel),
    .ing_done_phase     (ing_done_phase),
    .ing_done_residue   (ing_done_residue),
    .rd_valid           (rd_valid),
    .rd_ready           (rd_ready),
    .rd_desc            (rd_desc),
    .wr_frame_done      (wr_frame_done),
    .fr_drain_done      (fr_drain_done),
    .fr_frame_done      (fr_frame_done),
    .writes_outstanding (writes_outstanding),
    .reads_outstanding  (reads_outstanding),
    .ingress_busy       (ingress_busy),
    .memwr_busy         (memwr_busy),
    .memrd_busy         (memrd_busy),
    .frame_busy         (frame_busy),
    .frame_opening      (frame_opening)
  );

  // --------------------------------------------------------------------------
  // Ingress packer
  // --------------------------------------------------------------------------
  u_ingress u_ingress (
    .clk              (gclk_ingress),
    .rst              (ingress_rst),
    .ing_valid        (ing_valid),
    .ing_ready        (ing_ready),
    .ing_desc         (ing_desc),
    .ing_beats        (ing_beats),
    .ing_phase        (ing_phase),
    .ing_residue      (ing_residue),
    .ing_done         (ing_done),
    .ing_done_channel (ing_done_channel),
    .ing_done_phase   (ing_done_phase),
    .ing_done_residue (ing_done_residue),
    .cw_req_valid     (cw_req_valid),
    .cw_req_tid       (cw_req_tid),
    .cw_req_beats     (cw_req_beats),
    .cw_tvalid        (cw_tvalid),
    .cw_tready        (cw_tready),
    .cw_tdata         (cw_tdata),
    .cw_tid           (cw_tid),
    .wt_wr_en         (wt_wr_en),
    .wt_wr_bank       (wt_wr_bank),
    .wt_wr_addr       (wt_wr_addr),
    .wt_wr_data       (wt_wr_data),
    .wt_bank_free     (wt_bank_free),
    .wt_bank_full     (wt_bank_full),
    .wt_full_desc     (wt_full_desc),
    .tid_errors       (tid_errors)
  );

  // --------------------------------------------------------------------------
  // Time interleaver
  // --------------------------------------------------------------------------
  u_tint #(
    .BURST_ENTRIES (BURST_ENTRIES)
  ) u_tint (
    .core_clk           (core_clk_root),
    .memwr_clk          (gclk_memwr),
    .memrd_clk          (gclk_memrd),
    .noc_clk            (noc_clk_root),
    .core_rst_sync      (core_rst_sync),
    .noc_rst_sync       (noc_rst_sync),
    .memwr_rst          (memwr_rst),
    .memrd_rst          (memrd_rst),
    .mem_base           (mem_base),
    .core_hold          (core_hold),
    .tint_flush         (tint_flush),
    .link_up            (link_up),
    .frames_lost        (frames_lost),
    .wt_wr_en           (wt_wr_en),
    .wt_wr_bank         (wt_wr_bank),
    .wt_wr_addr         (wt_wr_addr),
    .wt_wr_data         (wt_wr_data),
    .wt_bank_free       (wt_bank_free),
    .wt_bank_full       (wt_bank_full),
    .wt_full_desc       (wt_full_desc),
    .rd_valid           (rd_valid),
    .rd_ready           (rd_ready),
    .rd_desc            (rd_desc),
    .fr_valid           (fr_valid),
    .fr_ready           (fr_ready),
    .fr_desc            (fr_desc),
    .rt_rd_en           (rt_rd_en),
    .rt_rd_bank         (rt_rd_bank),
    .rt_rd_row_lo       (rt_rd_row_lo),
    .rt_rd_row_hi       (rt_rd_row_hi),
    .rt_rd_data_lo      (rt_rd_data_lo),
    .rt_rd_data_hi      (rt_rd_data_hi),
    .rt_drained         (rt_drained),
    .wr_frame_done      (wr_frame_done),
    .rd_frame_done      (rd_frame_done),
    .writes_outstanding (writes_outstanding),
    .reads_outstanding  (reads_outstanding),
    .write_errors       (write_errors),
    .read_errors        (read_errors),
    .mem_awvalid        (mem_awvalid),
    .mem_awready        (mem_awready),
    .mem_awid           (mem_awid),
    .mem_awaddr         (mem_awaddr),
    .mem_awlen          (mem_awlen),
    .mem_awsize         (mem_awsize),
    .mem_awburst        (mem_awburst),
    .mem_wvalid         (mem_wvalid),
    .mem_wready         (mem_wready),
    .mem_wdata          (mem_wdata),
    .mem_wstrb          (mem_wstrb),
    .mem_wlast          (mem_wlast),
    .mem_bvalid         (mem_bvalid),
    .mem_bready         (mem_bready),
    .mem_bresp          (mem_bresp),
    .mem_arvalid        (mem_arvalid),
    .mem_arready        (mem_arready),
    .mem_arid           (mem_arid),
    .mem_araddr         (mem_araddr),
    .mem_arlen          (mem_arlen),
    .mem_arsize         (mem_arsize),
    .mem_arburst        (mem_arburst),
    .mem_rvalid         (mem_rvalid),
    .mem_rready         (mem_rready),
    .mem_rid            (mem_rid),
    .mem_rdata          (mem_rdata),
    .mem_rresp          (mem_rresp),
    .mem_rlast          (mem_rlast)
  );

  // --------------------------------------------------------------------------
  // Frame builder and symbol port
  // --------------------------------------------------------------------------
  u_frame u_frame (
    .clk           (gclk_frame),
    .rst           (frame_rst),
    .fr_valid      (fr_valid),
    .fr_ready      (fr_ready),
    .fr_desc       (fr_desc),
    .rt_rd_en      (rt_rd_en),
    .rt_rd_bank    (rt_rd_bank),
    .rt_rd_row_lo  (rt_rd_row_lo),
    .rt_rd_row_hi  (rt_rd_row_hi),
    .rt_rd_data_lo (rt_rd_data_lo),
    .rt_rd_data_hi (rt_rd_data_hi),
    .rt_drained    (rt_drained),
    .fr_drain_done (fr_drain_done),
    .fr_frame_done (fr_frame_done),
    .frames_sent   (frames_sent),
    .sym_tvalid    (sym_tvalid),
    .sym_tready    (sym_tready),
    .sym_tdata     (sym_tdata),
    .sym_tid       (sym_tid),
    .sym_tlast     (sym_tlast),
    .sym_tuser     (sym_tuser)
  );

endmodule
