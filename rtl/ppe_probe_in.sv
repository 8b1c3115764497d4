// ----------------------------------------------------------------------------
// ppe_probe_in.sv        Probe input registers and count delay
// ----------------------------------------------------------------------------

module ppe_probe_in
  import ppe_pkg::*;
(
  input  logic               clk_core,
  input  logic               scan_mode,
  input  logic               p0_valid,
  input  logic               p1_valid,
  input  logic [SET_W-1:0]   probe_set,
  input  logic [PROBE_W-1:0] probe_count,
  output logic [SET_W-1:0]   p0_set,
  output logic [PROBE_W-1:0] p2_count
);

  logic [PROBE_W-1:0] p0_count;
  logic [PROBE_W-1:0] p1_count;
  logic               p1_clk;
  logic               p2_clk;

  // P0 input registers
  // These sample the port in every cycle and are not gated. A gate's enable
  // from probe_valid would have to settle before the gate's clock, which runs
  // ahead of the registers by the depth of the tree behind the gate. Only
  // samples that P0's valid marks are taken further.
  always_ff @(posedge clk_core) begin
    p0_set   <= probe_set;
    p0_count <= probe_count;
  end

  // Count delay while the selects are read
  ppe_clock_gate u_p1_gate (
    .clk       (clk_core),
    .enable    (p0_valid),
    .scan_mode (scan_mode),
    .gated_clk (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_count <= p0_count;
  end

  ppe_clock_gate u_p2_gate (
    .clk       (clk_core),
    .enable    (p1_valid),
    .scan_mode (scan_mode),
    .gated_clk (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_count <= p1_count;
  end

endmodule
