// ============================================================================
// csr_core.sv : core_clk side of the register handshake
// ============================================================================

module csr_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_rst,
  input  logic        core_ready,

  // Command handshake with the cfg_clk side
  input  logic        request_toggle,
  output logic        acknowledge_toggle,
  output logic        core_ok,
  output logic        cfg_req_valid,
  input  logic        cfg_done,

  // Window base
  input  logic [31:21] register_base,
  input  logic        core_idle,
  input  logic        frame_opening,
  output logic [31:21] mem_base,

  // Counters and status
  input  logic        noc_link_up,
  input  logic [31:0] frames_sent,
  input  logic [31:0] frames_lost,
  input  logic [31:0] read_errors,
  input  logic [31:0] write_errors,
  input  logic [31:0] tid_errors,
  output logic        link_up_held,
  output logic [31:0] frames_sent_held,
  output logic [31:0] frames_lost_held,
  output logic [31:0] read_errors_held,
  output logic [31:0] write_errors_held,
  output logic [31:0] tid_errors_held,
  output logic [3:0]  error_event
);

  logic request_sample;
  logic request_last;
  logic cfg_rst_sample;
  logic outstanding;
  logic orphan;
  logic hold_phase;
  logic armed;

  // ==========================================================================
  // Command handshake
  // ==========================================================================
  // cfg_clk is core_clk / 2 with aligned edges and timed paths, so the toggle
  // is sampled directly. During a core reset the acknowledge follows the
  // request, and during a cfg reset it follows the request's reset value, so
  // both sides agree again when the reset ends.
  always_ff @(posedge clk) begin
    request_sample <= request_toggle;
    cfg_rst_sample <= cfg_rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_last       <= request_toggle;
      acknowledge_toggle <= request_toggle;
      cfg_req_valid      <= 1'b0;
      outstanding        <= 1'b0;
      orphan             <= 1'b0;
    end else begin
      request_last  <= request_sample;
      cfg_req_valid <= (request_sample ^ request_last) & !cfg_rst_sample;

      if (cfg_req_valid) begin
        outstanding <= 1'b1;
      end else if (cfg_done) begin
        outstanding <= 1'b0;
      end

      // A command cut off by a cfg reset completes without acknowledge
      if (cfg_done) begin
        orphan <= 1'b0;
      end else if (cfg_rst_sample & (outstanding | cfg_req_valid)) begin
        orphan <= 1'b1;
      end

      if (cfg_rst_sample) begin
        acknowledge_toggle <= 1'b0;
      end else if (cfg_done & !orphan) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ok <= 1'b0;
    end else begin
      core_ok <= core_ready & !orphan;
    end
  end

  // ==========================================================================
  // Window base
  // ==========================================================================
  // The core follows MEM_BASE only while no frame is in flight or being
  // opened, so that a cfg reset, which clears the register, moves no access
  // of a frame. The copy and run_enable sample their registers at the same
  // edge, and the copy holds from the open request, so a frame that run lets
  // open uses the base that stood with that run value.
  always_ff @(posedge clk) begin
    if (core_idle & !frame_opening) begin
      mem_base <= register_base;
    end
  end

  // ==========================================================================
  // Counters held for two core cycles
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_phase <= 1'b0;
      armed      <= 1'b0;
    end else begin
      hold_phase <= !hold_phase;
      if (hold_phase) begin
        armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold_phase) begin
      link_up_held      <= noc_link_up;
      frames_sent_held  <= frames_sent;
      frames_lost_held  <= frames_lost;
      read_errors_held  <= read_errors;
      write_errors_held <= write_errors;
      tid_errors_held   <= tid_errors;
    end
  end

  // An event lasts exactly two core cycles, so cfg_clk sees it once.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_event <= 4'd0;
    end else if (hold_phase) begin
      error_event[0] <= armed & (read_errors != read_errors_held);
      error_event[1] <= armed & (write_errors != write_errors_held);
      error_event[2] <= armed & (frames_lost != frames_lost_held);
      error_event[3] <= armed & (tid_errors != tid_errors_held);
    end
  end

endmodule
