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
  input  logic                 trig_mask,
  output logic                 pred_valid,
  output logic [PRED_W-1:0]    pred_value,
  output logic                 win_valid,
  output logic [ENERGY_W-1:0]  win_energy,
  output logic                 trig_over_budget,
  output logic                 trig_out
);

  localparam int CLEAR_COPIES = 4;
  localparam int CLEAR_SLICE  = ENERGY_W / CLEAR_COPIES;

  logic [ENERGY_W-1:0]     energy;
  logic [WIN_LEN_W-1:0]    count;
  logic                    open;
  logic [CLEAR_COPIES-1:0] open_copy;
  logic [ENERGY_W-1:0]     base;
  logic [ENERGY_W-1:0]     addend;
  logic [ENERGY_W-1:0]     energy_sum;
  logic [ENERGY_W-1:0]     compare_energy;
  logic [ENERGY_W-1:0]     compare_sum;
  logic [ENERGY_W-1:0]     compare_carry;
  logic [ENERGY_W-1:0]     sum_carries;
  logic [CARRY_W-1:0]      compare_carries;
  logic [CARRY_W-1:0]      energy_carries;
  logic [CARRY_W-1:0]      prediction_carries;
  logic                    sum_over;
  logic                    energy_over;
  logic                    prediction_over;
  logic                    over_budget;
  logic                    window_close;
  logic                    accumulate_clk;
  logic                    window_clk;

  // --------------------------------------------------------------------------
  // Accumulate loop
  // --------------------------------------------------------------------------

  // The window clear zeroes the feedback operand ahead of the adder, so the
  // loop holds one AND level and the adder, with no mux after it.
  for (genvar k = 0; k < CLEAR_COPIES; k++) begin : g_clear
    assign base[k*CLEAR_SLICE +: CLEAR_SLICE] = energy[k*CLEAR_SLICE +: CLEAR_SLICE] & {CLEAR_SLICE{open_copy[k]}};
  end

  assign addend = ENERGY_W'(prediction);

  assign sum_carries = ENERGY_W'(prefix_carries({1'b0, base}, {1'b0, addend}));
  assign energy_sum  = base ^ addend ^ sum_carries;

  // The trigger compare is formed for both values of open and picked by open
  // at the end, which keeps open's fan-out to the feedback operand off the
  // trigger path. A closed window has a base of zero, which is never above
  // the budget, so only prediction > budget counts then. The compares read a
  // copy of the energy register, so that the loop's energy bits drive the
  // clear's AND level alone.
  assign compare_sum     = compare_energy ^ addend ^ ~budget;
  assign compare_carry   = (compare_energy & addend) | (compare_energy & ~budget) | (addend & ~budget);
  assign compare_carries = prefix_carries({1'b0, compare_sum}, {compare_carry, 1'b0});
  assign sum_over        = compare_carry[ENERGY_W-1] ^ compare_carries[ENERGY_W];

  // energy > budget and prediction > budget, as the carries out of
  // energy + ~budget and prediction + ~budget
  assign energy_carries     = prefix_carries({1'b0, compare_energy}, {1'b0, ~budget});
  assign energy_over        = energy_carries[ENERGY_W];
  assign prediction_carries = prefix_carries({1'b0, addend}, {1'b0, ~budget});
  assign prediction_over    = prediction_carries[ENERGY_W];

  assign over_budget = open ? sum_over & ~energy_over : prediction_over;

  assign window_close = count == win_len_m1;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  ppe_clock_gate u_accumulate_gate (
    .clk       (clk_core),
    .enable    (m3_valid | core_reset),
    .scan_mode (scan_mode),
    .gated_clk (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (core_reset) begin
      pred_value <= '0;
    end else begin
      pred_value <= prediction;
    end
  end

  // The energy register and its copy for the compares are kept apart in
  // synthesis, which would otherwise merge the two
  (* keep *)
  always_ff @(posedge accumulate_clk) begin
    if (core_reset) begin
      energy <= '0;
    end else begin
      energy <= energy_sum;
    end
  end

  (* keep *)
  always_ff @(posedge accumulate_clk) begin
    if (core_reset) begin
      compare_energy <= '0;
    end else begin
      compare_energy <= energy_sum;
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
    end else if (m3_valid) begin
      if (window_close) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end
  end

  // open picks the trigger compare. It is kept apart from its copies for the
  // clear, which synthesis would otherwise merge it into, so that the copy
  // that takes its place does not carry the compare's fan-out as well.
  (* keep *)
  always_ff @(posedge clk_core) begin
    if (core_reset | window_start) begin
      open <= 1'b0;
    end else if (m3_valid) begin
      open <= ~window_close;
    end
  end

  // Copies of open for the clear, each driving 12 bits of the feedback
  // operand, so that the clear reaches the adder without a buffer tree. They
  // are kept apart in synthesis, which would otherwise merge them into one.
  for (genvar k = 0; k < CLEAR_COPIES; k++) begin : g_open_copy
    (* keep *)
    always_ff @(posedge clk_core) begin
      if (core_reset | window_start) begin
        open_copy[k] <= 1'b0;
      end else if (m3_valid) begin
        open_copy[k] <= ~window_close;
      end
    end
  end

  // trig_over_budget sets the sticky trigger; the port takes the masked copy
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      pred_valid       <= 1'b0;
      win_valid        <= 1'b0;
      trig_over_budget <= 1'b0;
      trig_out         <= 1'b0;
    end else begin
      pred_valid       <= m3_valid;
      win_valid        <= m3_valid & window_close;
      trig_over_budget <= m3_valid & over_budget;
      trig_out         <= m3_valid & over_budget & ~trig_mask;
    end
  end

endmodule
