// ----------------------------------------------------------------------------
// ppe_tb_pkg.sv          Testbench sizes and prediction reference
// ----------------------------------------------------------------------------

package ppe_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes and entry field map
  // --------------------------------------------------------------------------

  localparam int FEATURES   = 24;
  localparam int PAIRS      = FEATURES / 2;
  localparam int CHAN_SEL_W = 7;
  localparam int COUNT_W    = 4;
  localparam int PAIR_SEL_W = $clog2(FEATURES);
  localparam int COEF_W     = 16;
  localparam int CHAN_BASE  = 0;
  localparam int PSEL_BASE  = CHAN_BASE + CHAN_SEL_W * FEATURES;
  localparam int COEF_BASE  = PSEL_BASE + 2 * PAIRS * PAIR_SEL_W;
  localparam int PCOEF_BASE = COEF_BASE + COEF_W * FEATURES;
  localparam int BIAS_BASE  = PCOEF_BASE + COEF_W * PAIRS;
  localparam int ENTRY_BITS = BIAS_BASE + COEF_W;
  localparam int MACROS     = (ENTRY_BITS + 127) / 128;
  localparam int LATENCY    = 9;

  typedef logic [MACROS*128-1:0] entry_t;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] A_CTRL       = 12'h000;
  localparam logic [11:0] A_STATUS     = 12'h004;
  localparam logic [11:0] A_WIN_LEN    = 12'h008;
  localparam logic [11:0] A_BUDGET_LO  = 12'h00C;
  localparam logic [11:0] A_BUDGET_HI  = 12'h010;
  localparam logic [11:0] A_TBL_INDEX  = 12'h014;
  localparam logic [11:0] A_TBL_DATA0  = 12'h018;
  localparam logic [11:0] A_TBL_COMMIT = 12'h028;
  localparam logic [11:0] A_PARAMS     = 12'h02C;

  localparam logic [31:0] S_RUNNING    = 32'h01;
  localparam logic [31:0] S_ACTIVE     = 32'h02;
  localparam logic [31:0] S_BUSY       = 32'h04;
  localparam logic [31:0] S_CORE_RESET = 32'h08;
  localparam logic [31:0] S_ERROR      = 32'h10;
  localparam logic [31:0] S_TRIGGER    = 32'h20;

  localparam logic [1:0] T_IDLE   = 2'd0;
  localparam logic [1:0] T_BUSY   = 2'd1;
  localparam logic [1:0] T_NONSEQ = 2'd2;
  localparam logic [1:0] T_SEQ    = 2'd3;

  localparam int R_OKAY  = 0;
  localparam int R_ERROR = 1;
  localparam int R_ANY   = -1;
  localparam int R_LOST  = -2;

  // --------------------------------------------------------------------------
  // Prediction of one sample
  // --------------------------------------------------------------------------

  function automatic logic [3:0] operand(logic [3:0] feature [FEATURES], int code);
    return code < FEATURES ? feature[code] : 4'd0;
  endfunction

  function automatic logic [31:0] predict(entry_t entry, logic [511:0] counts);
    logic [3:0] feature [FEATURES];
    int         sel;
    int         coef;
    int         product;
    longint     total;
    total = longint'($signed(entry[BIAS_BASE +: COEF_W]));
    for (int i = 0; i < FEATURES; i++) begin
      sel = int'(entry[CHAN_BASE + CHAN_SEL_W * i +: CHAN_SEL_W]);
      feature[i] = counts[COUNT_W * sel +: COUNT_W];
      coef = int'($signed(entry[COEF_BASE + COEF_W * i +: COEF_W]));
      total += longint'(coef) * longint'(feature[i]);
    end
    for (int j = 0; j < PAIRS; j++) begin
      product = int'(operand(feature, int'(entry[PSEL_BASE + PAIR_SEL_W * (2 * j) +: PAIR_SEL_W])))
              * int'(operand(feature, int'(entry[PSEL_BASE + PAIR_SEL_W * (2 * j + 1) +: PAIR_SEL_W])));
      coef = int'($signed(entry[PCOEF_BASE + COEF_W * j +: COEF_W]));
      total += longint'(coef) * longint'(product);
    end
    return total > 0 ? 32'(total) : 32'd0;
  endfunction

endpackage
