// ============================================================================
// frame_header.sv : PN header sequence generator
// ============================================================================

module frame_header
  import luino_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       load,
  input  logic [1:0] load_hdr,
  input  logic [8:0] load_pn_state,
  input  logic       step,
  output logic       header_bit,
  output logic       header_last
);

  // ---------------------------------------------------------------------------
  // Header lengths
  // ---------------------------------------------------------------------------
  localparam logic [9:0] LAST_PN420 = 10'd419;
  localparam logic [9:0] LAST_PN595 = 10'd594;
  localparam logic [9:0] LAST_PN945 = 10'd944;

  logic [1:0] generator;
  logic [9:0] state;
  logic [9:0] symbols_left;
  logic       feedback;
  logic [9:0] start_state;
  logic [9:0] start_left;

  // Start state and length
  always_comb begin
    case (load_hdr)
      HDR_PN420: begin
        start_state = {2'b00, load_pn_state[7:0]};
        start_left  = LAST_PN420;
      end
      HDR_PN595: begin
        start_state = 10'h3FF;
        start_left  = LAST_PN595;
      end
      default: begin
        start_state = {1'b0, load_pn_state[8:0]};
        start_left  = LAST_PN945;
      end
    endcase
  end

  // Fibonacci feedback of the GB 20600-2006 generators
  always_comb begin
    case (generator)
      HDR_PN420: feedback = state[0] ^ state[2] ^ state[3] ^ state[7];
      HDR_PN595: feedback = state[0] ^ state[7];
      default:   feedback = state[0] ^ state[1] ^ state[2] ^ state[7];
    endcase
  end

  // Shift register
  always_ff @(posedge clk) begin
    if (load) begin
      generator <= load_hdr;
      state     <= start_state;
    end else if (step) begin
      case (generator)
        HDR_PN420: state <= {2'b00, feedback, state[7:1]};
        HDR_PN595: state <= {feedback, state[9:1]};
        default:   state <= {1'b0, feedback, state[8:1]};
      endcase
    end
  end

  // Symbol count
  always_ff @(posedge clk) begin
    if (rst) begin
      symbols_left <= '0;
    end else if (load) begin
      symbols_left <= start_left;
    end else if (step && symbols_left != 10'd0) begin
      symbols_left <= symbols_left - 10'd1;
    end
  end

  assign header_bit  = state[0];
  assign header_last = (symbols_left == 10'd0);

endmodule
