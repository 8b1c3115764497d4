// ----------------------------------------------------------------------------
// ppe_pair.sv            Pair operand selects and products
// ----------------------------------------------------------------------------

module ppe_pair
  import ppe_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      scan_mode,
  input  logic                      x1_valid,
  input  logic [FEATURE_BITS-1:0]   features,
  input  logic [PAIR_LOW_BITS-1:0]  pair_sel_low,
  input  logic [PAIR_HIGH_BITS-1:0] pair_sel_high,
  output logic [PRODUCT_BITS-1:0]   products,
  output logic [FEATURE_BITS-1:0]   pu_features
);

  localparam int TABLE = PAIR_HIGH_LINES * LOW_LINES;

  logic [PAIR_HIGH_LINES-1:0][LOW_LINES-1:0][COUNT_W-1:0] operand_table;
  logic [2*PAIRS-1:0][LOW_LINES-1:0]                      low;
  logic [2*PAIRS-1:0][PAIR_HIGH_LINES-1:0]                high;
  logic [2*PAIRS-1:0][COUNT_W-1:0]                        operand;
  logic [PAIRS-1:0][PRODUCT_W-1:0]                        product;
  logic                                                   pair_clk;

  // Codes from FEATURES up select zero
  assign operand_table = (TABLE * COUNT_W)'(features);
  assign low           = pair_sel_low;
  assign high          = pair_sel_high;

  // Operand selects, an AND-OR on the low lines within each group of
  // LOW_LINES features and another on the high lines across the groups
  for (genvar k = 0; k < 2 * PAIRS; k++) begin : g_operand
    for (genvar b = 0; b < COUNT_W; b++) begin : g_bit
      logic [PAIR_HIGH_LINES-1:0] group_bit;

      for (genvar h = 0; h < PAIR_HIGH_LINES; h++) begin : g_group
        logic [LOW_LINES-1:0] candidate;

        for (genvar l = 0; l < LOW_LINES; l++) begin : g_line
          assign candidate[l] = operand_table[h][l][b];
        end

        assign group_bit[h] = |(low[k] & candidate);
      end

      assign operand[k][b] = |(high[k] & group_bit);
    end
  end

  for (genvar j = 0; j < PAIRS; j++) begin : g_product
    assign product[j] = PRODUCT_W'(operand[2 * j]) * PRODUCT_W'(operand[2 * j + 1]);
  end

  // Product and feature registers
  ppe_clock_gate u_pair_gate (
    .clk       (clk_core),
    .enable    (x1_valid),
    .scan_mode (scan_mode),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    products    <= product;
    pu_features <= features;
  end

endmodule
