// ============================================================================
// u_sched.sv : channel scheduler with mode and state tables
// ============================================================================

module u_sched
  import luino_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [7:0]        sfn_tick,
  input  logic              run,
  output logic              ready,

  // Register access
  input  logic              cfg_req_valid,
  input  logic              cfg_write,
  input  logic [6:0]        cfg_channel,
  input  logic [63:0]       cfg_wdata,
  output logic              cfg_done,
  output logic [63:0]       cfg_rdata,

  // Ingress descriptor and return
  output logic              ing_valid,
  input  logic              ing_ready,
  output logic [DESC_W-1:0] ing_desc,
  output logic [8:0]        ing_beats,
  output logic              ing_phase,
  output logic [31:0]       ing_residue,
  input  logic              ing_done,
  input  logic [6:0]        ing_done_channel,
  input  logic              ing_done_phase,
  input  logic [31:0]       ing_done_residue,

  // Read descriptor
  output logic              rd_valid,
  input  logic              rd_ready,
  output logic [DESC_W-1:0] rd_desc,

  // Stage completion
  input  logic              wr_frame_done,
  input  logic              fr_drain_done,
  input  logic              fr_frame_done,
  input  logic              writes_outstanding,
  input  logic              reads_outstanding,

  // Regional clock enables
  output logic              ingress_busy,
  output logic              memwr_busy,
  output logic              memrd_busy,
  output logic              frame_busy,
  output logic              frame_opening
);

  // --------------------------------------------------------------------------
  // Table words
  // --------------------------------------------------------------------------
  localparam int MODE_ENABLE    = 0;
  localparam int MODE_MOD_LO    = 1;
  localparam int MODE_M720      = 4;
  localparam int MODE_HDR_LO    = 5;
  localparam int MODE_ROTATE    = 7;
  localparam int MODE_GROUP_LO  = 8;
  localparam int MODE_TPS_LO    = 11;

  localparam int STATE_FRAME_LO = 0;
  localparam int STATE_PHASE    = 16;
  localparam int STATE_RES_LO   = 17;
  localparam int STATE_PN_LO    = 49;
  localparam int STATE_MOD_LO   = 59;

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    CFG_ACCESS,
    CFG_DATA,
    DONE_READ,
    DONE_LATCH,
    DONE_WRITE,
    OPEN_READ,
    OPEN_LATCH,
    OPEN_CALC,
    OPEN_WRITE,
    OPEN_HOLD
  } state_t;

  state_t      state;
  logic [6:0]  clear_addr;

  logic [7:0]  tick;
  logic        run_enable;

  logic        mode_ce;
  logic        mode_we;
  logic [6:0]  mode_addr;
  logic [63:0] mode_wdata;
  logic [63:0] mode_rdata;

  logic        table_ce;
  logic        table_we;
  logic [6:0]  table_addr;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;

  logic        cfg_pending;
  logic        done_pending;
  logic [6:0]  done_channel;
  logic        done_phase;
  logic [31:0] done_residue;
  logic        release_valid;

  logic [127:0] request;
  logic         pick_valid;
  logic [6:0]   pick_channel;
  logic         open_room;

  logic [6:0]  open_channel;
  logic [63:0] mode_word;
  logic [63:0] state_word;
  logic        open_request;
  logic        open_still_due;
  logic        open_commit;
  logic        open_drop;
  logic        open_done;

  logic [DESC_W-1:0] desc;

  // --------------------------------------------------------------------------
  // Open calculation
  // --------------------------------------------------------------------------
  logic [2:0]  mode_mod;
  logic [2:0]  state_mod;
  logic        phase;
  logic [2:0]  applied_mod;
  logic [1:0]  hdr;
  logic        rotate;
  logic [9:0]  pn_current;
  logic [9:0]  pn_start;
  logic [7:0]  pn420_state;
  logic [8:0]  pn945_state;
  logic [9:0]  pn_stored;
  logic [8:0]  beats;
  logic [15:0] frame;

  // ==========================================================================
  // Port registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    tick       <= sfn_tick;
    run_enable <= run;
  end

  // ==========================================================================
  // Tables
  // ==========================================================================
  sram_128x64 u_mode_ram (
    .clk   (clk),
    .ce    (mode_ce),
    .we    (mode_we),
    .addr  (mode_addr),
    .wdata (mode_wdata),
    .rdata (mode_rdata)
  );

  sram_128x64 u_state_ram (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // ==========================================================================
  // Due counters and pick
  // ==========================================================================
  sched_due u_due (
    .clk             (clk),
    .rst             (rst),
    .tick            (tick),
    .mode_write      ((state == IDLE) & cfg_pending & cfg_write),
    .mode_channel    (cfg_channel),
    .mode_enable     (cfg_wdata[MODE_ENABLE]),
    .mode_group      (cfg_wdata[MODE_GROUP_LO +: 3]),
    .open_commit     (open_commit),
    .open_drop       (open_drop),
    .open_channel    (open_channel),
    .release_valid   (release_valid),
    .release_channel (done_channel),
    .request         (request)
  );

  sched_pick u_pick (
    .clk          (clk),
    .rst          (rst),
    .request      (request),
    .last_update  (open_done),
    .last_channel (open_channel),
    .pick_valid   (pick_valid),
    .pick_channel (pick_channel)
  );

  sched_busy u_busy (
    .clk                (clk),
    .rst                (rst),
    .open_commit        (open_commit),
    .ing_done           (ing_done),
    .wr_frame_done      (wr_frame_done),
    .fr_drain_done      (fr_drain_done),
    .fr_frame_done      (fr_frame_done),
    .writes_outstanding (writes_outstanding),
    .reads_outstanding  (reads_outstanding),
    .open_room          (open_room),
    .ingress_busy       (ingress_busy),
    .memwr_busy         (memwr_busy),
    .memrd_busy         (memrd_busy),
    .frame_busy         (frame_busy)
  );

  // ==========================================================================
  // Pending requests
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_pending <= 1'b0;
    end else if (cfg_req_valid) begin
      cfg_pending <= 1'b1;
    end else if (state == IDLE) begin
      cfg_pending <= 1'b0;
    end
  end

  // Ingress frames are at least 234 cycles apart, so one slot holds every return.
  always_ff @(posedge clk) begin
    if (rst) begin
      done_pending <= 1'b0;
    end else if (ing_done) begin
      done_pending <= 1'b1;
    end else if (release_valid) begin
      done_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ing_done) begin
      done_channel <= ing_done_channel;
      done_phase   <= ing_done_phase;
      done_residue <= ing_done_residue;
    end
  end

  assign release_valid = state == DONE_WRITE;

  // ==========================================================================
  // Open calculation
  // ==========================================================================
  assign mode_mod  = mode_word[MODE_MOD_LO + 2] ? MOD_64QAM : mode_word[MODE_MOD_LO +: 3];
  assign state_mod = state_word[STATE_MOD_LO +: 3];
  assign phase     = state_word[STATE_PHASE];

  // Modulation changes only at a codeword boundary
  assign applied_mod = phase ? state_mod : mode_mod;

  assign hdr    = (mode_word[MODE_HDR_LO +: 2] == 2'd3) ? HDR_PN945 : mode_word[MODE_HDR_LO +: 2];
  assign rotate = mode_word[MODE_ROTATE];
  assign frame  = state_word[STATE_FRAME_LO +: 16];

  always_comb begin
    case (applied_mod)
      MOD_4QAM_NR : beats = phase ? 9'd58 : 9'd59;
      MOD_4QAM    : beats = 9'd117;
      MOD_16QAM   : beats = 9'd234;
      MOD_32QAM   : beats = phase ? 9'd292 : 9'd293;
      default     : beats = 9'd351;
    endcase
  end

  // Header start state, stored inverted so that a cleared table reads all ones
  assign pn_current = ~state_word[STATE_PN_LO +: 10];

  // A stored value that is 0 at the header's width would give a constant
  // header, so all ones replaces it.
  assign pn420_state = (pn_current[7:0] == 8'd0) ? 8'hFF : pn_current[7:0];
  assign pn945_state = (pn_current[8:0] == 9'd0) ? 9'h1FF : pn_current[8:0];

  always_comb begin
    case (hdr)
      HDR_PN420 : pn_start = {2'b00, pn420_state};
      HDR_PN595 : pn_start = 10'h3FF;
      default   : pn_start = {1'b0, pn945_state};
    endcase
  end

  always_comb begin
    pn_stored = pn_current;
    if (rotate && hdr == HDR_PN420) begin
      pn_stored[7:0] = {pn420_state[0] ^ pn420_state[2] ^ pn420_state[3] ^ pn420_state[7],
                        pn420_state[7:1]};
    end
    if (rotate && hdr == HDR_PN945) begin
      pn_stored[8:0] = {pn945_state[0] ^ pn945_state[1] ^ pn945_state[2] ^ pn945_state[7],
                        pn945_state[8:1]};
    end
  end

  assign open_request = (state == IDLE) & !cfg_pending & !done_pending & run_enable & pick_valid
                      & open_room & !ing_valid & !rd_valid;
  assign open_commit  = (state == OPEN_CALC) & mode_word[MODE_ENABLE] & open_still_due;
  assign open_drop    = (state == OPEN_CALC) & !mode_word[MODE_ENABLE];
  assign open_done    = (state == OPEN_CALC) & (open_commit | open_drop);

  // From the open request, which follows run_enable, until the busy flags
  // have risen with the commit
  assign frame_opening = open_request | (state == OPEN_READ) | (state == OPEN_LATCH)
                       | (state == OPEN_CALC) | (state == OPEN_WRITE) | (state == OPEN_HOLD);

  // ==========================================================================
  // Table sequencer
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= CLEAR;
      clear_addr <= 7'd0;
      ready      <= 1'b0;
      mode_ce    <= 1'b0;
      table_ce   <= 1'b0;
      cfg_done   <= 1'b0;
    end else begin
      mode_ce  <= 1'b0;
      table_ce <= 1'b0;
      cfg_done <= 1'b0;

      case (state)
        CLEAR: begin
          mode_ce    <= 1'b1;
          mode_we    <= 1'b1;
          mode_addr  <= clear_addr;
          table_ce   <= 1'b1;
          table_we   <= 1'b1;
          table_addr <= clear_addr;
          clear_addr <= clear_addr + 7'd1;
          if (clear_addr == 7'd127) begin
            ready <= 1'b1;
            state <= IDLE;
          end
        end

        IDLE: begin
          if (cfg_pending) begin
            mode_ce   <= 1'b1;
            mode_we   <= cfg_write;
            mode_addr <= cfg_channel;
            state     <= CFG_ACCESS;
          end else if (done_pending) begin
            table_ce   <= 1'b1;
            table_we   <= 1'b0;
            table_addr <= done_channel;
            state      <= DONE_READ;
          end else if (open_request) begin
            mode_ce      <= 1'b1;
            mode_we      <= 1'b0;
            mode_addr    <= pick_channel;
            table_ce     <= 1'b1;
            table_we     <= 1'b0;
            table_addr   <= pick_channel;
            open_channel <= pick_channel;
            state        <= OPEN_READ;
          end
        end

        // Register access
        CFG_ACCESS: begin
          if (mode_we) begin
            cfg_done <= 1'b1;
            state    <= IDLE;
          end else begin
            state    <= CFG_DATA;
          end
        end

        CFG_DATA: begin
          cfg_done <= 1'b1;
          state    <= IDLE;
        end

        // Codeword phase write-back
        DONE_READ: begin
          state <= DONE_LATCH;
        end

        DONE_LATCH: begin
          table_ce <= 1'b1;
          table_we <= 1'b1;
          state    <= DONE_WRITE;
        end

        DONE_WRITE: begin
          state <= IDLE;
        end

        // Frame open
        OPEN_READ: begin
          state <= OPEN_LATCH;
        end

        OPEN_LATCH: begin
          state <= OPEN_CALC;
        end

        OPEN_CALC: begin
          if (open_commit) begin
            table_ce <= 1'b1;
            table_we <= 1'b1;
            state    <= OPEN_WRITE;
          end else begin
            state    <= IDLE;
          end
        end

        // The busy flags rose with the commit. The descriptor waits two cycles
        // for the regional enable flop and its gate.
        OPEN_WRITE: begin
          state <= OPEN_HOLD;
        end

        OPEN_HOLD: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Table data
  // ==========================================================================
  always_ff @(posedge clk) begin
    case (state)
      CLEAR: begin
        mode_wdata  <= '0;
        table_wdata <= '0;
      end

      IDLE: begin
        mode_wdata <= cfg_wdata;
      end

      CFG_DATA: begin
        cfg_rdata <= mode_rdata;
      end

      DONE_LATCH: begin
        table_wdata                       <= table_rdata;
        table_wdata[STATE_PHASE]          <= done_phase;
        table_wdata[STATE_RES_LO +: 32]   <= done_residue;
      end

      // The pick is a few cycles old, so the channel is checked once more.
      OPEN_LATCH: begin
        mode_word      <= mode_rdata;
        state_word     <= table_rdata;
        open_still_due <= request[open_channel];
      end

      OPEN_CALC: begin
        table_wdata                       <= '0;
        table_wdata[STATE_FRAME_LO +: 16] <= frame + 16'd1;
        table_wdata[STATE_PHASE]          <= phase;
        table_wdata[STATE_RES_LO +: 32]   <= state_word[STATE_RES_LO +: 32];
        table_wdata[STATE_PN_LO +: 10]    <= ~pn_stored;
        table_wdata[STATE_MOD_LO +: 3]    <= applied_mod;

        desc[DESC_CHANNEL_LO +: 7] <= open_channel;
        desc[DESC_FRAME_LO +: 16]  <= frame;
        desc[DESC_MOD_LO +: 3]     <= applied_mod;
        desc[DESC_M720]            <= mode_word[MODE_M720];
        desc[DESC_HDR_LO +: 2]     <= hdr;
        desc[DESC_PN_LO +: 10]     <= pn_start;
        desc[DESC_TPS_LO +: 5]     <= mode_word[MODE_TPS_LO +: 5];
        ing_beats                  <= beats;
        ing_phase                  <= phase;
        ing_residue                <= state_word[STATE_RES_LO +: 32];
      end

      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Descriptor outputs
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      ing_valid <= 1'b0;
      rd_valid  <= 1'b0;
    end else if (state == OPEN_HOLD) begin
      ing_valid <= 1'b1;
      rd_valid  <= 1'b1;
    end else begin
      if (ing_ready) begin
        ing_valid <= 1'b0;
      end
      if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

  assign ing_desc = desc;
  assign rd_desc  = desc;

endmodule
