// ============================================================================
// rtr_pkg.sv
// Felis-RTR shared sizes and encodings
// ============================================================================

package rtr_pkg;

  // Flit and link sizes
  localparam int FLIT_W   = 256;
  localparam int SIDE_W   = 8;
  localparam int VC_W     = 2;
  localparam int NUM_VC   = 4;
  localparam int VC_SLOTS = 16;
  localparam int CRED_W   = 5;

  // Port indices; a flit on input XM travels in +X
  localparam int NUM_PORTS = 5;
  localparam int P_XM  = 0;
  localparam int P_XP  = 1;
  localparam int P_YM  = 2;
  localparam int P_YP  = 3;
  localparam int P_LOC = 4;

  // Prefetch entries per VC, 1 to 3; the sizing parameter of the design
  localparam int PREFETCH_DEPTH = 3;

  // Injection queue
  localparam int NUM_CLASS   = 2;
  localparam int CLASS_SLOTS = 32;

  // Flops clocked by one clock gate at most; a wider bank clones its gate
  localparam int GATE_FLOPS = 64;

  // Configuration word, as held by the CONFIG register
  localparam int CFG_W = 29;

  typedef struct packed {
    logic       enable;
    logic [3:0] dly;
    logic [3:0] dlx;
    logic [3:0] twist;
    logic [3:0] ny_m1;
    logic [3:0] nx_m1;
    logic [3:0] y;
    logic [3:0] x;
  } cfg_t;

endpackage
