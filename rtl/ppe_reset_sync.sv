// ----------------------------------------------------------------------------
// ppe_reset_sync.sv      Reset level synchronizer into another domain
// ----------------------------------------------------------------------------

module ppe_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_out
);

  // The incoming reset is sampled as a plain level, since no flop has an
  // asynchronous reset. The output asserts within two destination cycles.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= reset_n_in;
    second_stage <= first_stage;
  end

  assign reset_out = ~second_stage & ~scan_mode;

endmodule
