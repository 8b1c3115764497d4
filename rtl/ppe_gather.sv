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
  input  logic [CHAN_LOW_BITS-1:0] chan_sel_low,
  output logic [FEATURE_BITS-1:0]  features
);

  logic [CHANNELS-1:0][COUNT_W-1:0]    channel;
  logic [FEATURES-1:0][CHAN_SEL_W-1:0] select;
  logic [FEATURES-1:0][COUNT_W-1:0]    gathered;
  logic                                feature_clk;

  assign channel = p2_count;
  assign select  = chan_sel;

  // Selectors, one for each count bit, each on its own copy of the low
  // select bits
  logic [FEATURES-1:0][COUNT_W-1:0][1:0] select_low;
  logic [COUNT_W-1:0][CHANNELS-1:0]      channel_bit;

  assign select_low = chan_sel_low;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    for (genvar b = 0; b < COUNT_W; b++) begin : g_bit
      assign channel_bit[b][c] = channel[c][b];
    end
  end

  for (genvar i = 0; i < FEATURES; i++) begin : g_select
    for (genvar b = 0; b < COUNT_W; b++) begin : g_bit
      logic [CHAN_SEL_W-1:0] index;

      assign index          = {select[i][CHAN_SEL_W-1:2], select_low[i][b]};
      assign gathered[i][b] = channel_bit[b][index];
    end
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
