// ----------------------------------------------------------------------------
// ppe_table_load.sv      Table commit handshake into clk_core
// ----------------------------------------------------------------------------

module ppe_table_load
  import ppe_pkg::*;
(
  // Fabric side
  input  logic               hclk,
  input  logic               hresetn,
  input  logic               commit_start,
  input  logic [MACRO_W-1:0] commit_macro,
  input  logic [SET_W-1:0]   commit_index,
  input  logic [WORD_W-1:0]  commit_data,
  output logic               commit_busy,
  output logic               core_in_reset,
  output logic               error_set,

  // Compute side
  input  logic               clk_core,
  input  logic               core_reset,
  input  logic               fabric_reset_core,
  input  logic               state_idle,
  output logic               reset_seen,
  output logic               table_write,
  output logic [MACRO_W-1:0] table_macro,
  output logic [SET_W-1:0]   table_index,
  output logic [WORD_W-1:0]  table_data
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic refused;
  logic reset_seen_sync;
  logic reset_seen_ack;
  logic reset_seen_ack_sync;

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------

  ppe_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  ppe_sync u_reset_seen_sync (
    .clk      (hclk),
    .data_in  (reset_seen),
    .data_out (reset_seen_sync)
  );

  assign core_in_reset = reset_seen_sync;

  // An acknowledge counts only after it has been seen low with the request
  // high. Right after hresetn the compute side can still answer the request
  // that the reset cut, and that answer must not complete a new commit.
  logic acknowledge_armed;
  logic acknowledged;

  assign acknowledged = request & acknowledge_armed & acknowledge_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn || !request) begin
      acknowledge_armed <= 1'b0;
    end else if (!acknowledge_sync) begin
      acknowledge_armed <= 1'b1;
    end
  end

  // The request is dropped at once when a compute reset is seen, because the
  // compute side has lost its own half and waits for the request to fall.
  always_ff @(posedge hclk) begin
    if (!hresetn || reset_seen_sync) begin
      request <= 1'b0;
    end else if (commit_start) begin
      request <= 1'b1;
    end else if (acknowledged) begin
      request <= 1'b0;
    end
  end

  assign commit_busy = request | acknowledge_sync;

  // A request raised since hresetn. The acknowledge is a compute-domain
  // level that hresetn does not clear: at power-up, or for a commit that
  // hresetn cut, it can still be high after the reset edge, and it counts
  // as a commit in flight only once a commit has been accepted since.
  logic request_raised;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request_raised <= 1'b0;
    end else if (commit_start) begin
      request_raised <= 1'b1;
    end
  end

  // A compute reset seen while a commit is in flight cancels it. refused is
  // held from the rise of the acknowledge and read only while
  // acknowledge_sync is high.
  assign error_set = (reset_seen_sync & (request | commit_start | (acknowledge_sync & request_raised)))
                   | (acknowledged & refused);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reset_seen_ack <= 1'b0;
    end else begin
      reset_seen_ack <= reset_seen_sync;
    end
  end

  // --------------------------------------------------------------------------
  // Compute side
  // --------------------------------------------------------------------------

  ppe_sync u_request_sync (
    .clk      (clk_core),
    .data_in  (request),
    .data_out (request_sync)
  );

  ppe_sync u_reset_seen_ack_sync (
    .clk      (clk_core),
    .data_in  (reset_seen_ack),
    .data_out (reset_seen_ack_sync)
  );

  // Held until the fabric has answered, so a reset of a single cycle is
  // still seen there.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end else if (reset_seen_ack_sync) begin
      reset_seen <= 1'b0;
    end
  end

  // A request that was already high when either reset ended is never served.
  logic armed;
  logic handshake_reset;
  logic serve;

  assign handshake_reset = core_reset | fabric_reset_core;
  assign serve           = armed & request_sync & ~acknowledge;

  always_ff @(posedge clk_core) begin
    if (handshake_reset) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (handshake_reset) begin
      acknowledge <= 1'b0;
    end else if (serve) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // No reset, so it cannot change while the fabric may still read it.
  always_ff @(posedge clk_core) begin
    if (serve) begin
      refused <= ~state_idle;
    end
  end

  // --------------------------------------------------------------------------
  // Table write port
  // --------------------------------------------------------------------------

  // The commit hold registers load one hclk cycle before the request rises.
  // The next load needs commit_busy low, or comes at least two hclk cycles
  // after hresetn, and request_sync has fallen by then.
  assign table_write = serve & state_idle;
  assign table_macro = commit_macro;
  assign table_index = commit_index;
  assign table_data  = commit_data;

endmodule
