// ----------------------------------------------------------------------------
// ppe_window.sv          Window accumulator, budget compare and outputs
// ----------------------------------------------------------------------------

module ppe_window
  import ppe_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 scan_mode,
  input  logic                 core_reset,
  input  logic                 m3_valid,
  input  logic [PRED_W-1:0]    prediction,
  input  logic                 window_start,
  input  logic [WIN_LEN_W-1:0] win_len_m1,
  input  logic [ENERGY_W-1:0]  budget,
  output logic                 pred_valid,
  output logic [PRED_W-1:0]    pred_value,
  output logic                 win_valid,
  output logic [ENERGY_W-1:0]  win_energy,
  output logic                 trig_over_budget
);

  logic [ENERGY_W-1:0]  energy;
  logic [WIN_LEN_W-1:0] count;
  logic                 open;
  logic [ENERGY_W-1:0]  base;
  logic [ENERGY_W-1:0]  addend;
  logic [ENERGY_W-1:0]  energy_sum;
  logic [ENERGY_W-1:0]  compare_sum;
  logic [ENERGY_W-1:0]  compare_carry;
  logic [ENERGY_W-1:0]  sum_carries;
  logic [CARRY_W-1:0]   compare_carries;
  logic [CARRY_W-1:0]   base_carries;
  logic                 sum_over;
  logic                 base_over;
  logic                 window_close;
  logic                 accumulate_clk;
  logic                 window_clk;

  // --------------------------------------------------------------------------
  // Accumulate loop
  // --------------------------------------------------------------------------

  // The window clear zeroes the feedback operand ahead of the adder, so the
  // loop holds one AND level and the adder, with no mux after it.
  assign base   = energy & {ENERGY_W{open}};
  assign addend = ENERGY_W'(prediction);

  assign sum_carries = ENERGY_W'(prefix_carries({1'b0, base}, {1'b0, addend}));
  assign energy_sum  = base ^ addend ^ sum_carries;

  // base + prediction > budget, as the carry out of base + prediction + ~budget
  assign compare_sum     = base ^ addend ^ ~budget;
  assign compare_carry   = (base & addend) | (base & ~budget) | (addend & ~budget);
  assign compare_carries = prefix_carries({1'b0, compare_sum}, {compare_carry, 1'b0});
  assign sum_over        = compare_carry[ENERGY_W-1] ^ compare_carries[ENERGY_W];

  // base > budget, as the carry out of base + ~budget
  assign base_carries = prefix_carries({1'b0, base}, {1'b0, ~budget});
  assign base_over    = base_carries[ENERGY_W];

  assign window_close = count == win_len_m1;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // The energy register shares this gate and loads a meaningless sum during
  // reset. That sum is never used because the same reset clears open.
  ppe_clock_gate u_accumulate_gate (
    .clk       (clk_core),
    .enable    (m3_valid | core_reset),
    .scan_mode (scan_mode),
    .gated_clk (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    energy <= energy_sum;
    if (core_reset) begin
      pred_value <= '0;
    end else begin
      pred_value <= prediction;
    end
  end

  ppe_clock_gate u_window_gate (
    .clk       (clk_core),
    .enable    ((m3_valid & window_close) | core_reset),
    .scan_mode (scan_mode),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (core_reset) begin
      win_energy <= '0;
    end else begin
      win_energy <= energy_sum;
    end
  end

  // Window state and flags
  always_ff @(posedge clk_core) begin
    if (core_reset | window_start) begin
      count <= '0;
      open  <= 1'b0;
    end else if (m3_valid) begin
      if (window_close) begin
        count <= '0;
        open  <= 1'b0;
      end else begin
        count <= count + 1'b1;
        open  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      pred_valid       <= 1'b0;
      win_valid        <= 1'b0;
      trig_over_budget <= 1'b0;
    end else begin
      pred_valid       <= m3_valid;
      win_valid        <= m3_valid & window_close;
      trig_over_budget <= m3_valid & sum_over & ~base_over;
    end
  end

endmodule
