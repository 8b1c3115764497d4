// ----------------------------------------------------------------------------
// ppe_sync.sv            Two-flop level synchronizer
// ----------------------------------------------------------------------------

module ppe_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // No reset, so the first stage has no other input than the foreign level.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
