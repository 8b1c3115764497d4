// ----------------------------------------------------------------------------
// ppe_pkg.sv             Sizes and set table field map
// ----------------------------------------------------------------------------

package ppe_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------

  localparam int FEATURES       = 24;
  localparam int PAIRS          = FEATURES / 2;

  // --------------------------------------------------------------------------
  // Ports and field widths
  // --------------------------------------------------------------------------

  localparam int CHANNELS       = 128;
  localparam int COUNT_W        = 4;
  localparam int PROBE_W        = CHANNELS * COUNT_W;
  localparam int SET_W          = 8;
  localparam int MACRO_W        = 4;
  localparam int CHAN_SEL_W     = $clog2(CHANNELS);
  localparam int PAIR_SEL_W     = $clog2(FEATURES);
  localparam int COEF_W         = 16;
  localparam int PRODUCT_W      = 2 * COUNT_W;
  localparam int PRED_W         = 32;
  localparam int ENERGY_W       = 48;
  localparam int WIN_LEN_W      = 16;

  // One-hot select lines. Only the high pair-select codes that name a
  // feature get a line.
  localparam int LOW_SEL_W       = 2;
  localparam int LOW_LINES       = 2 ** LOW_SEL_W;
  localparam int PAIR_HIGH_LINES = (FEATURES + LOW_LINES - 1) / LOW_LINES;

  // Buses between units
  localparam int FEATURE_BITS   = FEATURES * COUNT_W;
  localparam int CHAN_SEL_BITS  = FEATURES * CHAN_SEL_W;
  localparam int CHAN_LOW_BITS  = FEATURES * COUNT_W * LOW_LINES;
  localparam int PAIR_SEL_BITS  = 2 * PAIRS * PAIR_SEL_W;
  localparam int PAIR_LOW_BITS  = 2 * PAIRS * LOW_LINES;
  localparam int PAIR_HIGH_BITS = 2 * PAIRS * PAIR_HIGH_LINES;
  localparam int PRODUCT_BITS   = PAIRS * PRODUCT_W;
  localparam int COEF_BITS      = FEATURES * COEF_W;
  localparam int PAIR_COEF_BITS = PAIRS * COEF_W;

  // --------------------------------------------------------------------------
  // Set table entry map
  // --------------------------------------------------------------------------

  localparam int CHAN_BASE      = 0;
  localparam int PSEL_BASE      = CHAN_BASE + CHAN_SEL_BITS;
  localparam int COEF_BASE      = PSEL_BASE + PAIR_SEL_BITS;
  localparam int PCOEF_BASE     = COEF_BASE + COEF_BITS;
  localparam int BIAS_BASE      = PCOEF_BASE + PAIR_COEF_BITS;
  localparam int ENTRY_BITS     = BIAS_BASE + COEF_W;

  // Memories and read groups
  localparam int WORD_W         = 128;
  localparam int MACROS         = (ENTRY_BITS + WORD_W - 1) / WORD_W;
  localparam int SEL_MACROS     = (PSEL_BASE + WORD_W - 1) / WORD_W;
  localparam int EARLY_MACROS   = (COEF_BASE + WORD_W - 1) / WORD_W;
  localparam int SEL_END        = SEL_MACROS * WORD_W;
  localparam int PAIR_END       = EARLY_MACROS * WORD_W;

  // --------------------------------------------------------------------------
  // Select decode
  // --------------------------------------------------------------------------

  // One-hot lines of the low select bits
  function automatic logic [LOW_LINES-1:0] low_lines(logic [LOW_SEL_W-1:0] code);
    logic [LOW_LINES-1:0] lines;
    for (int line = 0; line < LOW_LINES; line++) begin
      lines[line] = code == LOW_SEL_W'(line);
    end
    return lines;
  endfunction

  // --------------------------------------------------------------------------
  // MAC tree
  // --------------------------------------------------------------------------

  // Rows left after a number of 3:2 carry-save levels
  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // Levels that bring a number of rows down to two
  function automatic int tree_depth(int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // No entry can drive the sum beyond this magnitude, so SUM_W bits hold it exactly.
  localparam longint MAX_MAGNITUDE = longint'(2) ** (COEF_W - 1)
                                   * (FEATURES * (2 ** COUNT_W - 1)
                                      + PAIRS * (2 ** COUNT_W - 1) ** 2 + 1);
  localparam int SUM_W          = $clog2(MAX_MAGNITUDE) + 1;

  // One row per multiplier bit, the bias and the sign offset
  localparam int TERM_ROWS      = FEATURES * COUNT_W + PAIRS * PRODUCT_W + 2;
  localparam int TREE_LEVELS    = tree_depth(TERM_ROWS);
  localparam int M2_LEVELS      = 5;
  localparam int M1_LEVELS      = TREE_LEVELS - M2_LEVELS;
  localparam int M1_ROWS        = rows_after(TERM_ROWS, M1_LEVELS);

  // Each signed row carries its sign bit inverted, which adds 2**(COEF_W-1) at
  // the row's weight. The offset takes all of these back out in one row.
  localparam longint SIGN_WEIGHTS  = FEATURES * (2 ** COUNT_W - 1)
                                   + PAIRS * (2 ** PRODUCT_W - 1) + 1;
  localparam logic [SUM_W-1:0] SIGN_OFFSET = SUM_W'(-(SIGN_WEIGHTS * 2 ** (COEF_W - 1)));

  // --------------------------------------------------------------------------
  // Carry tree
  // --------------------------------------------------------------------------

  localparam int CARRY_W        = ENERGY_W + 1;

  // Carry into each bit of a + b, from a Kogge-Stone prefix tree. Narrower
  // adders pass zero-extended operands and use the low bits.
  function automatic logic [CARRY_W-1:0] prefix_carries(logic [CARRY_W-1:0] a, logic [CARRY_W-1:0] b);
    logic [CARRY_W-1:0] group_generate;
    logic [CARRY_W-1:0] group_propagate;
    group_generate  = a & b;
    group_propagate = a ^ b;
    for (int span = 1; span < CARRY_W; span = span * 2) begin
      group_generate  = group_generate | (group_propagate & (group_generate << span));
      group_propagate = group_propagate & (group_propagate << span);
    end
    return group_generate << 1;
  endfunction

endpackage
