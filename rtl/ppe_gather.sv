// ----------------------------------------------------------------------------
// ppe_gather.sv          Channel gather crossbar
// ----------------------------------------------------------------------------

module ppe_gather
  import ppe_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     scan_mode,
  input  logic                     p2_valid,
  input  logic [PROBE_W-1:0]       p2_count,
  input  logic [CHAN_SEL_BITS-1:0] chan_sel,
  output logic [FEATURE_BITS-1:0]  features
);

  logic [CHANNELS-1:0][COUNT_W-1:0]    channel;
  logic [FEATURES-1:0][CHAN_SEL_W-1:0] select;
  logic [FEATURES-1:0][COUNT_W-1:0]    gathered;
  logic                                feature_clk;

  assign channel = p2_count;
  assign select  = chan_sel;

  // Selectors
  for (genvar i = 0; i < FEATURES; i++) begin : g_select
    assign gathered[i] = channel[select[i]];
  end

  // Feature registers
  ppe_clock_gate u_feature_gate (
    .clk       (clk_core),
    .enable    (p2_valid),
    .scan_mode (scan_mode),
    .gated_clk (feature_clk)
  );

  always_ff @(posedge feature_clk) begin
    features <= gathered;
  end

endmodule
