// ----------------------------------------------------------------------------
// ppe_set_table.sv       Set table memories and read registers
// ----------------------------------------------------------------------------

module ppe_set_table
  import ppe_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      scan_mode,
  input  logic [SET_W-1:0]          p0_set,
  input  logic                      p0_valid,
  input  logic                      p1_valid,
  input  logic                      p2_valid,
  input  logic                      x1_valid,
  input  logic                      table_write,
  input  logic [MACRO_W-1:0]        table_macro,
  input  logic [SET_W-1:0]          table_index,
  input  logic [WORD_W-1:0]         table_data,
  output logic [CHAN_SEL_BITS-1:0]  chan_sel,
  output logic [CHAN_LOW_BITS-1:0]  chan_sel_low,
  output logic [PAIR_SEL_BITS-1:0]  pair_sel,
  output logic [COEF_BITS-1:0]      coef,
  output logic [PAIR_COEF_BITS-1:0] pair_coef,
  output logic [COEF_W-1:0]         bias
);

  // Pair selects read with the channel selects, and coefficients read with
  // the pair selects
  localparam int EARLY_PAIR_END = SEL_END < COEF_BASE ? SEL_END : COEF_BASE;
  localparam int LATE_COEF_BASE = SEL_END > COEF_BASE ? SEL_END : COEF_BASE;

  // The last memory word is wider than the entry, and its top bits are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MACROS*WORD_W-1:0]          read_bus;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]                        read_valid;
  logic [SEL_END-1:0]                select_read;
  logic [EARLY_PAIR_END-1:PSEL_BASE] pair_delay;
  logic [ENTRY_BITS-1:PAIR_END]      coef_read;
  logic [COEF_BASE-1:PSEL_BASE]      pair_entry;
  logic [ENTRY_BITS-1:COEF_BASE]     coef_entry;
  logic                              select_clk;
  logic                              pair_clk;
  logic                              coef_clk;

  assign read_valid = {p2_valid, p1_valid, p0_valid};

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  // A memory is read in the stage that first needs one of its fields. The
  // group is the number of address registers between P0 and the memory.
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    localparam int GROUP = m < SEL_MACROS ? 0 : (m < EARLY_MACROS ? 1 : 2);

    logic [SET_W-1:0] read_address;
    logic             write_enable;

    if (GROUP == 0) begin : g_direct
      assign read_address = p0_set;
    end else begin : g_chain
      logic [SET_W-1:0] p1_set;

      always_ff @(posedge clk_core) begin
        p1_set <= p0_set;
      end

      if (GROUP == 1) begin : g_p1
        assign read_address = p1_set;
      end else begin : g_p2
        logic [SET_W-1:0] p2_set;

        always_ff @(posedge clk_core) begin
          p2_set <= p1_set;
        end

        assign read_address = p2_set;
      end
    end

    // Table writes come only in IDLE, but take the port first in any case.
    assign write_enable = table_write & (table_macro == MACRO_W'(m));

    ppe_sram u_sram (
      .clk          (clk_core),
      .chip_enable  (write_enable | read_valid[GROUP]),
      .write_enable (write_enable),
      .address      (table_write ? table_index : read_address),
      .write_data   (table_data),
      .read_data    (read_bus[m*WORD_W +: WORD_W])
    );
  end

  // --------------------------------------------------------------------------
  // Select group, registered in P2
  // --------------------------------------------------------------------------

  ppe_clock_gate u_select_gate (
    .clk       (clk_core),
    .enable    (p1_valid),
    .scan_mode (scan_mode),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_read <= read_bus[SEL_END-1:0];
  end

  assign chan_sel = select_read[CHAN_BASE+CHAN_SEL_BITS-1:CHAN_BASE];

  // The low bits of a channel select are decoded in the memory read path,
  // which has time to spare, so that the gather starts on one-hot lines. Each
  // line still drives a gate in every group of its selector, so each count
  // bit of a feature gets its own copy of the lines, kept apart in synthesis,
  // which would otherwise merge the copies back into one.
  for (genvar i = 0; i < FEATURES; i++) begin : g_select_low
    for (genvar b = 0; b < COUNT_W; b++) begin : g_bit
      (* keep *)
      always_ff @(posedge select_clk) begin
        chan_sel_low[LOW_LINES*(COUNT_W*i+b) +: LOW_LINES] <= low_lines(read_bus[CHAN_BASE+CHAN_SEL_W*i +: LOW_SEL_W]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pair group and delayed pair selects, registered in X1
  // --------------------------------------------------------------------------

  ppe_clock_gate u_pair_gate (
    .clk       (clk_core),
    .enable    (p2_valid),
    .scan_mode (scan_mode),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_delay <= select_read[EARLY_PAIR_END-1:PSEL_BASE];
  end

  assign pair_entry[EARLY_PAIR_END-1:PSEL_BASE] = pair_delay;

  if (SEL_END < PAIR_END) begin : g_pair_group
    logic [PAIR_END-1:SEL_END] pair_read;

    always_ff @(posedge pair_clk) begin
      pair_read <= read_bus[PAIR_END-1:SEL_END];
    end

    if (SEL_END < COEF_BASE) begin : g_selects
      assign pair_entry[COEF_BASE-1:SEL_END] = pair_read[COEF_BASE-1:SEL_END];
    end

    // Coefficients in the pair group, delayed into PU
    if (LATE_COEF_BASE < PAIR_END) begin : g_coef_delay
      logic [PAIR_END-1:LATE_COEF_BASE] coef_delay;

      always_ff @(posedge coef_clk) begin
        coef_delay <= pair_read[PAIR_END-1:LATE_COEF_BASE];
      end

      assign coef_entry[PAIR_END-1:LATE_COEF_BASE] = coef_delay;
    end
  end

  assign pair_sel = pair_entry;

  // --------------------------------------------------------------------------
  // Coefficient group, registered in PU
  // --------------------------------------------------------------------------

  ppe_clock_gate u_coef_gate (
    .clk       (clk_core),
    .enable    (x1_valid),
    .scan_mode (scan_mode),
    .gated_clk (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_read <= read_bus[ENTRY_BITS-1:PAIR_END];
  end

  assign coef_entry[ENTRY_BITS-1:PAIR_END] = coef_read;

  // Only when no memory starts inside the pair selects
  if (COEF_BASE < SEL_END) begin : g_select_coef_delay
    logic [SEL_END-1:COEF_BASE] coef_early;
    logic [SEL_END-1:COEF_BASE] coef_late;

    always_ff @(posedge pair_clk) begin
      coef_early <= select_read[SEL_END-1:COEF_BASE];
    end

    always_ff @(posedge coef_clk) begin
      coef_late <= coef_early;
    end

    assign coef_entry[SEL_END-1:COEF_BASE] = coef_late;
  end

  assign coef      = coef_entry[PCOEF_BASE-1:COEF_BASE];
  assign pair_coef = coef_entry[BIAS_BASE-1:PCOEF_BASE];
  assign bias      = coef_entry[ENTRY_BITS-1:BIAS_BASE];

endmodule
