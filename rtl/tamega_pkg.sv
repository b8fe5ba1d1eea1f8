// ============================================================================
// tamega_pkg.sv  Shared constants of the ALF and ESAO estimator
// ============================================================================

package tamega_pkg;

  // Statistics
  localparam int TERMS          = 54;
  localparam int AUTO_TERMS     = 45;
  localparam int CLASSES        = 18;
  localparam int CLASS_WORDS    = 14;
  localparam int ESAO_CLASSES   = 17;
  localparam int BANDS          = 16;
  localparam int ESAO_ADDRESSES = 204;

  // Result word types
  localparam logic [3:0] WORD_HEADER  = 4'h1;
  localparam logic [3:0] WORD_ALF     = 4'h2;
  localparam logic [3:0] WORD_MAP     = 4'h3;
  localparam logic [3:0] WORD_COEF_A  = 4'h4;
  localparam logic [3:0] WORD_COEF_B  = 4'h5;
  localparam logic [3:0] WORD_ESAO    = 4'h6;
  localparam logic [3:0] WORD_OFFSET  = 4'h7;
  localparam logic [3:0] WORD_TRAILER = 4'hF;

endpackage
