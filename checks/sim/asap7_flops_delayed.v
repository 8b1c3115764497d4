// ----------------------------------------------------------------------------
// asap7_flops_delayed.v  Kit flops with an output delay for netlists
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// The netlist is simulated at zero delay, so a flop behind a deeper clock
// path could see its neighbour's new output in the same time step. Each kit
// flop therefore drives its output 50 ps after the clock edge.

module SDFHx1_delayed (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire flop_qn;

  SDFHx1_ASAP7_75t_R u_cell (
    .QN  (flop_qn),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  assign #0.05 QN = flop_qn;

endmodule

module SDFHx2_delayed (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire flop_qn;

  SDFHx2_ASAP7_75t_R u_cell (
    .QN  (flop_qn),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  assign #0.05 QN = flop_qn;

endmodule

module SDFHx3_delayed (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire flop_qn;

  SDFHx3_ASAP7_75t_R u_cell (
    .QN  (flop_qn),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  assign #0.05 QN = flop_qn;

endmodule

module SDFHx4_delayed (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire flop_qn;

  SDFHx4_ASAP7_75t_R u_cell (
    .QN  (flop_qn),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  assign #0.05 QN = flop_qn;

endmodule

module DFFHQNx1_delayed (
  output QN,
  input  D,
  input  CLK
);

  wire flop_qn;

  DFFHQNx1_ASAP7_75t_R u_cell (
    .QN  (flop_qn),
    .D   (D),
    .CLK (CLK)
  );

  assign #0.05 QN = flop_qn;

endmodule

module DFFHQNx2_delayed (
  output QN,
  input  D,
  input  CLK
);

  wire flop_qn;

  DFFHQNx2_ASAP7_75t_R u_cell (
    .QN  (flop_qn),
    .D   (D),
    .CLK (CLK)
  );

  assign #0.05 QN = flop_qn;

endmodule

module DFFHQNx3_delayed (
  output QN,
  input  D,
  input  CLK
);

  wire flop_qn;

  DFFHQNx3_ASAP7_75t_R u_cell (
    .QN  (flop_qn),
    .D   (D),
    .CLK (CLK)
  );

  assign #0.05 QN = flop_qn;

endmodule
