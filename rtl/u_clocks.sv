// ============================================================================
// u_clocks.sv : root muxes, regional gates, reset synchronizers
// ============================================================================

module u_clocks (
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic noc_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic noc_rst_n,

  input  logic ingress_busy,
  input  logic memwr_busy,
  input  logic memrd_busy,
  input  logic frame_busy,
  input  logic core_hold,
  input  logic tint_flush,

  output logic core_clk_root,
  output logic cfg_clk_root,
  output logic noc_clk_root,
  output logic gclk_ingress,
  output logic gclk_memwr,
  output logic gclk_memrd,
  output logic gclk_frame,

  output logic core_rst_sync,
  output logic cfg_rst_sync,
  output logic noc_rst_sync,
  output logic noc_rst_core
);

  // --------------------------------------------------------------------------
  // Root muxes
  // --------------------------------------------------------------------------
  clock_mux u_core_mux (
    .clk_func (core_clk),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (core_clk_root)
  );

  clock_mux u_cfg_mux (
    .clk_func (cfg_clk),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (cfg_clk_root)
  );

  clock_mux u_noc_mux (
    .clk_func (noc_clk),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (noc_clk_root)
  );

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------
  reset_sync u_core_rst_sync (
    .clk       (core_clk_root),
    .rst_n_in  (core_rst_n),
    .test_mode (scan_mode),
    .rst_out   (core_rst_sync)
  );

  reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk_root),
    .rst_n_in  (cfg_rst_n),
    .test_mode (scan_mode),
    .rst_out   (cfg_rst_sync)
  );

  reset_sync u_noc_rst_sync (
    .clk       (noc_clk_root),
    .rst_n_in  (noc_rst_n),
    .test_mode (scan_mode),
    .rst_out   (noc_rst_sync)
  );

  // noc_rst_n seen in core_clk, for the link status only
  reset_sync u_noc_rst_core (
    .clk       (core_clk_root),
    .rst_n_in  (noc_rst_n),
    .test_mode (scan_mode),
    .rst_out   (noc_rst_core)
  );

  // --------------------------------------------------------------------------
  // Regional enables
  // --------------------------------------------------------------------------
  logic force_on;
  logic ingress_enable;
  logic memwr_enable;
  logic memrd_enable;
  logic frame_enable;

  // Gated registers must see every reset and flush edge, so any reset or
  // flush of the core side holds all four regions open.
  assign force_on = core_rst_sync | core_hold | tint_flush;

  always_ff @(posedge core_clk_root) begin
    ingress_enable <= ingress_busy | force_on;
    memwr_enable   <= memwr_busy   | force_on;
    memrd_enable   <= memrd_busy   | force_on;
    frame_enable   <= frame_busy   | force_on;
  end

  // --------------------------------------------------------------------------
  // Regional gates
  // --------------------------------------------------------------------------
  clock_gate u_gate_ingress (
    .clk_in      (core_clk_root),
    .enable      (ingress_enable),
    .test_enable (scan_en),
    .clk_out     (gclk_ingress)
  );

  clock_gate u_gate_memwr (
    .clk_in      (core_clk_root),
    .enable      (memwr_enable),
    .test_enable (scan_en),
    .clk_out     (gclk_memwr)
  );

  clock_gate u_gate_memrd (
    .clk_in      (core_clk_root),
    .enable      (memrd_enable),
    .test_enable (scan_en),
    .clk_out     (gclk_memrd)
  );

  clock_gate u_gate_frame (
    .clk_in      (core_clk_root),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .clk_out     (gclk_frame)
  );

endmodule
