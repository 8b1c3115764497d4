// ----------------------------------------------------------------------------
// asap7_lvt_cells.v      LVT names of kit cells that the RTL instances
// ----------------------------------------------------------------------------

// The kit ships Verilog models for the RVT flavour only, and the function of
// every flavour is the same.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
