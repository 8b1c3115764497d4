// ----------------------------------------------------------------------------
// ppe_mac.sv             MAC array, carry-save tree and clamp
// ----------------------------------------------------------------------------

module ppe_mac
  import ppe_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      scan_mode,
  input  logic                      pu_valid,
  input  logic                      m1_valid,
  input  logic                      m2_valid,
  input  logic [FEATURE_BITS-1:0]   pu_features,
  input  logic [PRODUCT_BITS-1:0]   products,
  input  logic [COEF_BITS-1:0]      coef,
  input  logic [PAIR_COEF_BITS-1:0] pair_coef,
  input  logic [COEF_W-1:0]         bias,
  output logic [PRED_W-1:0]         prediction
);

  localparam int LINEAR_ROWS = FEATURES * COUNT_W;

  typedef logic [SUM_W-1:0] row_t;

  logic [FEATURES-1:0][COUNT_W-1:0]  feature;
  logic [FEATURES-1:0][COEF_W-1:0]   feature_coef;
  logic [PAIRS-1:0][PRODUCT_W-1:0]   product;
  logic [PAIRS-1:0][COEF_W-1:0]      product_coef;
  logic [TERM_ROWS-1:0][SUM_W-1:0]   term_rows;
  logic [M1_ROWS-1:0][SUM_W-1:0]     m1_rows;
  logic [1:0][SUM_W-1:0]             m2_rows;
  logic [SUM_W-1:0]                  carries;
  logic [SUM_W-1:0]                  total;
  logic                              m1_clk;
  logic                              m2_clk;
  logic                              m3_clk;

  assign feature      = pu_features;
  assign feature_coef = coef;
  assign product      = products;
  assign product_coef = pair_coef;

  // One multiplier bit times a signed coefficient, with the sign bit inverted
  function automatic row_t signed_row(logic multiplier_bit, logic [COEF_W-1:0] coefficient, int shift);
    logic [COEF_W-1:0] masked;
    masked = coefficient & {COEF_W{multiplier_bit}};
    return row_t'({~masked[COEF_W-1], masked[COEF_W-2:0]}) << shift;
  endfunction

  // --------------------------------------------------------------------------
  // Partial product rows
  // --------------------------------------------------------------------------

  // Rows of equal weight sit next to each other, so that the first level
  // compresses aligned rows.
  for (genvar k = 0; k < COUNT_W; k++) begin : g_linear_bit
    for (genvar i = 0; i < FEATURES; i++) begin : g_feature
      assign term_rows[k * FEATURES + i] = signed_row(feature[i][k], feature_coef[i], k);
    end
  end

  for (genvar k = 0; k < PRODUCT_W; k++) begin : g_pair_bit
    for (genvar j = 0; j < PAIRS; j++) begin : g_pair
      assign term_rows[LINEAR_ROWS + k * PAIRS + j] = signed_row(product[j][k], product_coef[j], k);
    end
  end

  assign term_rows[TERM_ROWS-2] = signed_row(1'b1, bias, 0);
  assign term_rows[TERM_ROWS-1] = SIGN_OFFSET;

  // --------------------------------------------------------------------------
  // Carry-save tree, M1_LEVELS levels in M1 and the rest in M2
  // --------------------------------------------------------------------------

  for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_level
    localparam int IN_ROWS  = rows_after(TERM_ROWS, level);
    localparam int OUT_ROWS = rows_after(TERM_ROWS, level + 1);
    localparam int GROUPS   = IN_ROWS / 3;

    logic [IN_ROWS-1:0][SUM_W-1:0]  in_rows;
    logic [OUT_ROWS-1:0][SUM_W-1:0] out_rows;

    if (level == 0) begin : g_terms
      assign in_rows = term_rows;
    end else if (level == M1_LEVELS) begin : g_m1
      assign in_rows = m1_rows;
    end else begin : g_chain
      assign in_rows = g_level[level-1].out_rows;
    end

    // 3:2 compressors
    for (genvar g = 0; g < GROUPS; g++) begin : g_csa
      logic [SUM_W-1:0] a;
      logic [SUM_W-1:0] b;
      logic [SUM_W-1:0] c;

      assign a = in_rows[3 * g];
      assign b = in_rows[3 * g + 1];
      assign c = in_rows[3 * g + 2];

      assign out_rows[2 * g]     = a ^ b ^ c;
      assign out_rows[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    // Rows left over
    for (genvar r = 0; r < IN_ROWS % 3; r++) begin : g_pass
      assign out_rows[2 * GROUPS + r] = in_rows[3 * GROUPS + r];
    end
  end

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  // M1
  ppe_clock_gate u_m1_gate (
    .clk       (clk_core),
    .enable    (pu_valid),
    .scan_mode (scan_mode),
    .gated_clk (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_rows <= g_level[M1_LEVELS-1].out_rows;
  end

  // M2
  ppe_clock_gate u_m2_gate (
    .clk       (clk_core),
    .enable    (m1_valid),
    .scan_mode (scan_mode),
    .gated_clk (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_rows <= g_level[TREE_LEVELS-1].out_rows;
  end

  // M3 final adder and clamp
  assign carries = SUM_W'(prefix_carries(CARRY_W'(m2_rows[0]), CARRY_W'(m2_rows[1])));
  assign total   = m2_rows[0] ^ m2_rows[1] ^ carries;

  ppe_clock_gate u_m3_gate (
    .clk       (clk_core),
    .enable    (m2_valid),
    .scan_mode (scan_mode),
    .gated_clk (m3_clk)
  );

  always_ff @(posedge m3_clk) begin
    prediction <= total[SUM_W-1] ? '0 : PRED_W'(total[SUM_W-2:0]);
  end

endmodule
