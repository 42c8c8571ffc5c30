// ============================================================================
// bwca_pkg.sv : sizes, formats and schedule constants
// ============================================================================

package bwca_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int NUM_LANES         = 4;
  localparam int ELEMENTS_PER_LANE = 8;
  localparam int NUM_ELEMENTS      = 32;
  localparam int NUM_LAYERS        = 4;
  localparam int NUM_RE            = 168;
  localparam int SLOT_CYCLES       = 64;
  localparam int TOP_SCAN_CHAINS   = 32;
  localparam int LANE_SCAN_CHAINS  = 3;

  // ---------------------------------------------------------------- formats
  localparam int SAMPLE_W  = 16;   // Q0.15
  localparam int P_W       = 54;   // Q25.28
  localparam int P_GUARD   = 8;    // fraction bits of P below the LSB of delta
  localparam int P_GUARD_DELTA = 1024;  // delta (2^-10) from which Q and P' drop them
  localparam int PI_W      = 38;   // Q17.20
  localparam int G_W       = 42;   // Q21.20
  localparam int R_W       = 18;   // Q2.15
  localparam int K_W       = 18;   // Q3.14 mantissa
  localparam int KS_W      = 4;    // K exponent, 0 to KS_MAX
  localparam int KS_MAX    = 14;
  localparam int OBS_K_W   = NUM_LAYERS * (2 * K_W + KS_W);
  localparam int W_W       = 23;   // Q2.20
  localparam int E_W       = 24;   // Q3.20
  localparam int LAMBDA_W  = 18;   // UQ1.17
  localparam int ILAMBDA_W = 17;   // UQ2.15
  localparam int DELTA_W   = 26;   // Q5.20
  localparam int ERRPOW_W  = 16;

  // ---------------------------------------------------------------- schedule
  // Cycles from the gain unit's start to the loads of its output registers
  localparam int GAIN_U_OUT   = 60;
  localparam int GAIN_K_OUT   = 68;

  // Cycles from obs_valid at a lane pin to res_valid of element 0, layer 0
  localparam int LANE_RES_LAT = 20;

  // Cycles that lane_clk_en must be high at the lane pin before the first
  // and after the last cap_we
  localparam int LANE_CG_LEAD = 1;
  localparam int LANE_CG_TAIL = 0;

  // ---------------------------------------------------------------- defaults
  localparam logic [15:0]          DEFAULT_RB_TAG  = 16'h0000;
  localparam logic [LAMBDA_W-1:0]  DEFAULT_LAMBDA  = 18'd129761;
  localparam logic [ILAMBDA_W-1:0] DEFAULT_ILAMBDA = 17'd33099;
  localparam logic [DELTA_W-1:0]   DEFAULT_DELTA   = 26'd4194304;
  localparam logic [15:0]          DEFAULT_T_PASS  = 16'd16;
  localparam logic [15:0]          DEFAULT_T_WARN  = 16'd256;

  // ---------------------------------------------------------------- configuration set
  typedef struct packed {
    logic [15:0]          rb_tag;
    logic [LAMBDA_W-1:0]  lambda;
    logic [ILAMBDA_W-1:0] ilambda;
    logic [DELTA_W-1:0]   delta;
    logic [15:0]          t_pass;
    logic [15:0]          t_warn;
  } cfg_t;

  localparam cfg_t DEFAULT_CFG = {
    DEFAULT_RB_TAG,
    DEFAULT_LAMBDA,
    DEFAULT_ILAMBDA,
    DEFAULT_DELTA,
    DEFAULT_T_PASS,
    DEFAULT_T_WARN
  };

endpackage
