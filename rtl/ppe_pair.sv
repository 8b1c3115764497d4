// ----------------------------------------------------------------------------
// ppe_pair.sv            Pair operand selects and products
// ----------------------------------------------------------------------------

module ppe_pair
  import ppe_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     scan_mode,
  input  logic                     x1_valid,
  input  logic [FEATURE_BITS-1:0]  features,
  input  logic [PAIR_SEL_BITS-1:0] pair_sel,
  output logic [PRODUCT_BITS-1:0]  products,
  output logic [FEATURE_BITS-1:0]  pu_features
);

  localparam int CODES = 2 ** PAIR_SEL_W;

  logic [CODES-1:0][COUNT_W-1:0]      operand_table;
  logic [2*PAIRS-1:0][PAIR_SEL_W-1:0] code;
  logic [2*PAIRS-1:0][COUNT_W-1:0]    operand;
  logic [PAIRS-1:0][PRODUCT_W-1:0]    product;
  logic                               pair_clk;

  // Codes from FEATURES up select zero
  assign operand_table = (CODES * COUNT_W)'(features);
  assign code          = pair_sel;

  for (genvar k = 0; k < 2 * PAIRS; k++) begin : g_operand
    assign operand[k] = operand_table[code[k]];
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
