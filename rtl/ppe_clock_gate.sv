// ----------------------------------------------------------------------------
// ppe_clock_gate.sv      Integrated clock gate wrapper
// ----------------------------------------------------------------------------

module ppe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_mode,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .ENA  (enable),
    .SE   (scan_mode),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
