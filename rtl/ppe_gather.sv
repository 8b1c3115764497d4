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

  // Selectors, one for each count bit. The low select bits come as one-hot
  // lines, a copy for each count bit, so the first level is an AND-OR over
  // groups of LOW_LINES channels and the encoded high bits pick the group.
  localparam int GROUPS = CHANNELS / LOW_LINES;

  logic [FEATURES-1:0][COUNT_W-1:0][LOW_LINES-1:0] select_low;
  logic [COUNT_W-1:0][CHANNELS-1:0]                channel_bit;

  assign select_low = chan_sel_low;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    for (genvar b = 0; b < COUNT_W; b++) begin : g_bit
      assign channel_bit[b][c] = channel[c][b];
    end
  end

  for (genvar i = 0; i < FEATURES; i++) begin : g_select
    for (genvar b = 0; b < COUNT_W; b++) begin : g_bit
      logic [GROUPS-1:0] group_bit;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        assign group_bit[g] = |(select_low[i][b] & channel_bit[b][LOW_LINES*g +: LOW_LINES]);
      end

      assign gathered[i][b] = group_bit[select[i][CHAN_SEL_W-1:LOW_SEL_W]];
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
