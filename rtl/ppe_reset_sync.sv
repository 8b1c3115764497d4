// ----------------------------------------------------------------------------
// ppe_reset_sync.sv      Reset level synchronizer into another domain
// ----------------------------------------------------------------------------

module ppe_reset_sync (
  input  logic source_clk,
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_out
);

  // The reset port is registered in its own clock first. Its input delay
  // would otherwise count inside the crossing bound of one clk_core period.
  logic source_stage;

  always_ff @(posedge source_clk) begin
    source_stage <= reset_n_in;
  end

  // No flop has an asynchronous reset, so the level is sampled as data. The
  // output asserts within two destination cycles.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= source_stage;
    second_stage <= first_stage;
  end

  assign reset_out = ~second_stage & ~scan_mode;

endmodule
