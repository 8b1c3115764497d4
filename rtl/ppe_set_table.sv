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
  output logic [PAIR_LOW_BITS-1:0]  pair_delay_low,
  output logic [PAIR_HIGH_BITS-1:0] pair_delay_high,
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
  logic [MACROS*WORD_W-1:0]                read_bus;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]                              read_valid;
  logic [SEL_END-1:0]                      select_read;
  logic [COEF_BASE-1:PSEL_BASE]            pair_code_bits;
  logic [2*PAIRS-1:0][PAIR_SEL_W-1:0]      pair_code;
  logic [2*PAIRS-1:0][LOW_LINES-1:0]       pair_low_next;
  logic [2*PAIRS-1:0][PAIR_HIGH_LINES-1:0] pair_high_next;
  logic [ENTRY_BITS-1:PAIR_END]            coef_read;
  logic [ENTRY_BITS-1:COEF_BASE]           coef_entry;
  logic                                    select_clk;
  logic                                    pair_clk;
  logic                                    coef_clk;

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
  // Pair selects, decoded and registered in X1
  // --------------------------------------------------------------------------

  ppe_clock_gate u_pair_gate (
    .clk       (clk_core),
    .enable    (p2_valid),
    .scan_mode (scan_mode),
    .gated_clk (pair_clk)
  );

  // Codes read with the channel selects come from their read registers, the
  // rest straight from the pair group's memories. Each code is registered as
  // one-hot low and high lines, so that the operand select in PU needs no
  // decode, and a code from FEATURES up leaves every high line low.
  assign pair_code_bits[EARLY_PAIR_END-1:PSEL_BASE] = select_read[EARLY_PAIR_END-1:PSEL_BASE];

  if (SEL_END < COEF_BASE) begin : g_pair_codes_read
    assign pair_code_bits[COEF_BASE-1:SEL_END] = read_bus[COEF_BASE-1:SEL_END];
  end

  assign pair_code = pair_code_bits;

  for (genvar k = 0; k < 2 * PAIRS; k++) begin : g_pair_code
    assign pair_low_next[k] = low_lines(pair_code[k][LOW_SEL_W-1:0]);

    for (genvar h = 0; h < PAIR_HIGH_LINES; h++) begin : g_high
      assign pair_high_next[k][h] = pair_code[k][PAIR_SEL_W-1:LOW_SEL_W] == (PAIR_SEL_W - LOW_SEL_W)'(h);
    end
  end

  always_ff @(posedge pair_clk) begin
    pair_delay_low  <= pair_low_next;
    pair_delay_high <= pair_high_next;
  end

  // Coefficients read with the pair selects, delayed into PU
  if (LATE_COEF_BASE < PAIR_END) begin : g_pair_group
    logic [PAIR_END-1:LATE_COEF_BASE] pair_read;
    logic [PAIR_END-1:LATE_COEF_BASE] coef_delay;

    always_ff @(posedge pair_clk) begin
      pair_read <= read_bus[PAIR_END-1:LATE_COEF_BASE];
    end

    always_ff @(posedge coef_clk) begin
      coef_delay <= pair_read;
    end

    assign coef_entry[PAIR_END-1:LATE_COEF_BASE] = coef_delay;
  end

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
