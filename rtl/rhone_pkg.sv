// ============================================================================
// rhone_pkg.sv   Shared types and constants of Rhone-LDPC
// ============================================================================

package rhone_pkg;

  // Geometry
  localparam int LANES        = 32;
  localparam int LLR_BITS     = 6;
  localparam int COLUMNS      = 48;
  localparam int MAX_CIRC     = 192;
  localparam int WORD_BITS    = LANES * LLR_BITS;
  localparam int NUM_MACROS   = 23;
  localparam int CFG_BITS     = 23;

  // Ring configuration word, bit 0 first (interface, section 6.1)
  typedef struct packed {
    logic [1:0] offset;
    logic [1:0] llr_shift;
    logic [1:0] erase_shift;
    logic [5:0] impulse_k;
    logic       early_term;
    logic [3:0] iter_limit;
    logic [5:0] window;
  } cfg_t;

  localparam cfg_t CFG_DEFAULT = '{
    offset:      2'd1,
    llr_shift:   2'd0,
    erase_shift: 2'd0,
    impulse_k:   6'd36,
    early_term:  1'b0,
    iter_limit:  4'd8,
    window:      6'd63
  };

  // Codeword context, carried from dispatch to the status word
  typedef struct packed {
    logic [6:0] erasures;
    logic [9:0] tag;
    logic [3:0] index;
    logic       burst_end;
    logic       overrun;
    logic       short_cw;
    logic       mod_8psk;
    logic       code_r34;
    logic [1:0] offset;
    logic       early_term;
    logic [3:0] iter_limit;
  } ctx_t;

  // Memory BIST broadcast bus, from the controller to every collar
  typedef struct packed {
    logic       bist_en;
    logic       port_b;
    logic       men;
    logic       wen;
    logic       ren;
    logic [7:0] addr;
    logic       polarity;
    logic       checkerboard;
    logic       compare;
    logic       clear_fail;
  } bist_bus_t;

endpackage
