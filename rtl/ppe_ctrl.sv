// ----------------------------------------------------------------------------
// ppe_ctrl.sv            Compute state, valid pipeline and shadows
// ----------------------------------------------------------------------------

module ppe_ctrl
  import ppe_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 scan_mode,
  input  logic                 probe_valid,
  input  logic                 ctrl_enable,
  input  logic [WIN_LEN_W-1:0] hold_win_len_m1,
  input  logic [ENERGY_W-1:0]  hold_budget,
  input  logic                 hold_trig_mask,
  input  logic                 table_write,
  input  logic                 trigger,
  input  logic                 trig_clear_req,
  input  logic                 fabric_reset_core,
  input  logic                 reset_seen,
  output logic                 core_reset,
  output logic                 accept,
  output logic                 probe_load,
  output logic [7:0]           stage_valid,
  output logic                 window_start,
  output logic [WIN_LEN_W-1:0] win_len_m1,
  output logic [ENERGY_W-1:0]  budget,
  output logic                 state_idle,
  output logic                 state_running,
  output logic                 state_active,
  output logic                 trig_clear_ack,
  output logic                 trig_level,
  output logic                 trig_mask
);

  // --------------------------------------------------------------------------
  // Reset fanout register
  // --------------------------------------------------------------------------

  logic reset_request;

  always_ff @(posedge clk_core) begin
    reset_request <= ~rst_core_n;
  end

  assign core_reset = reset_request & ~scan_mode;

  // --------------------------------------------------------------------------
  // Crossings from the fabric
  // --------------------------------------------------------------------------

  logic enable_sync;
  logic trig_clear_sync;

  ppe_sync u_enable_sync (
    .clk      (clk_core),
    .data_in  (ctrl_enable),
    .data_out (enable_sync)
  );

  ppe_sync u_trig_clear_sync (
    .clk      (clk_core),
    .data_in  (trig_clear_req),
    .data_out (trig_clear_sync)
  );

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------

  // IDLE is active = 0, RUNNING is running = 1, DRAINING is active = 1 with
  // running = 0. Both bits are registers because each crosses to STATUS alone.
  // After a compute reset the engine starts only on an enable that has been
  // seen at 0 since the reset began, so that an enable level left from before
  // the reset, or from power-up in either domain, is never taken for a write.
  // The synchronizer still shows older levels for two cycles, so a 0 counts
  // from the third cycle on. No start either while the reset waits for the
  // fabric's answer, because the fabric clears the enable before it answers.
  logic enable_flushed;
  logic enable_armed;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      enable_flushed <= 1'b0;
      enable_armed   <= 1'b0;
    end else begin
      enable_flushed <= 1'b1;
      if (enable_flushed && !enable_sync) begin
        enable_armed <= 1'b1;
      end
    end
  end

  // IDLE is entered only with the pipeline empty and admits no sample, so the
  // start needs no check of its own that the pipeline is empty.
  logic empty;
  logic start;

  assign empty = ~|stage_valid;
  assign start = ~state_active & enable_armed & enable_sync & ~table_write & ~reset_seen;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      state_running <= 1'b0;
      state_active  <= 1'b0;
    end else if (start) begin
      state_running <= 1'b1;
      state_active  <= 1'b1;
    end else if (state_running) begin
      if (!enable_sync) begin
        state_running <= 1'b0;
      end
    end else if (state_active) begin
      if (empty) begin
        state_active <= 1'b0;
      end
    end
  end

  assign state_idle = ~state_active;

  // --------------------------------------------------------------------------
  // Window restart and shadow configuration
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      window_start <= 1'b0;
    end else begin
      window_start <= start;
    end
  end

  // The hold registers change only with the write that sets the enable, and
  // start follows that write through both synchronizer stages, so they are
  // stable when sampled here.
  always_ff @(posedge clk_core) begin
    if (start) begin
      win_len_m1 <= hold_win_len_m1;
      budget     <= hold_budget;
      trig_mask  <= hold_trig_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Sample admission and valid pipeline
  // --------------------------------------------------------------------------

  assign accept     = state_running & rst_core_n & ~core_reset;
  assign probe_load = probe_valid & accept;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], probe_load};
    end
  end

  // --------------------------------------------------------------------------
  // Sticky trigger and its clear handshake
  // --------------------------------------------------------------------------

  // A trigger in the cycle of the clear is kept.
  logic trig_clear;

  assign trig_clear = trig_clear_sync & ~trig_clear_ack;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      trig_level <= 1'b0;
    end else if (trigger) begin
      trig_level <= 1'b1;
    end else if (trig_clear) begin
      trig_level <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset || fabric_reset_core) begin
      trig_clear_ack <= 1'b0;
    end else begin
      trig_clear_ack <= trig_clear_sync;
    end
  end

endmodule
