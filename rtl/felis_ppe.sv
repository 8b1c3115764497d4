// ----------------------------------------------------------------------------
// felis_ppe.sv           FELIS-PPE power-prediction engine top
// ----------------------------------------------------------------------------

module felis_ppe
  import ppe_pkg::*;
(
  // Compute clock and probe port
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 probe_valid,
  input  logic [SET_W-1:0]     probe_set,
  input  logic [PROBE_W-1:0]   probe_count,

  // Results
  output logic                 pred_valid,
  output logic [PRED_W-1:0]    pred_value,
  output logic                 win_valid,
  output logic [ENERGY_W-1:0]  win_energy,
  output logic                 trig_over_budget,

  // AHB-Lite slave
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,

  // Scan chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 scan_mode,
  output logic [7:0]           scan_out
);

  // Control
  logic                      fabric_reset_core;
  logic                      reset_seen;
  logic                      core_reset;
  logic [7:0]                stage_valid;
  logic                      window_start;
  logic [WIN_LEN_W-1:0]      win_len_m1;
  logic [ENERGY_W-1:0]       budget;
  logic                      state_idle;
  logic                      state_running;
  logic                      state_active;
  logic                      trig_level;
  logic                      trig_clear_ack;
  logic                      trig_hit;
  logic                      trig_mask;

  // Fabric registers and table load
  logic                      ctrl_enable;
  logic [WIN_LEN_W-1:0]      hold_win_len_m1;
  logic [ENERGY_W-1:0]       hold_budget;
  logic                      hold_trig_mask;
  logic                      trig_clear_req;
  logic                      commit_start;
  logic [MACRO_W-1:0]        commit_macro;
  logic [SET_W-1:0]          commit_index;
  logic [WORD_W-1:0]         commit_data;
  logic                      commit_busy;
  logic                      core_in_reset;
  logic                      error_set;
  logic                      table_write;
  logic [MACRO_W-1:0]        table_macro;
  logic [SET_W-1:0]          table_index;
  logic [WORD_W-1:0]         table_data;

  // Datapath
  logic [SET_W-1:0]          p0_set;
  logic [PROBE_W-1:0]        p2_count;
  logic [CHAN_SEL_BITS-1:0]  chan_sel;
  logic [CHAN_LOW_BITS-1:0]  chan_sel_low;
  logic [PAIR_LOW_BITS-1:0]  pair_delay_low;
  logic [PAIR_HIGH_BITS-1:0] pair_delay_high;
  logic [COEF_BITS-1:0]      coef;
  logic [PAIR_COEF_BITS-1:0] pair_coef;
  logic [COEF_W-1:0]         bias;
  logic [FEATURE_BITS-1:0]   features;
  logic [FEATURE_BITS-1:0]   pu_features;
  logic [PRODUCT_BITS-1:0]   products;
  logic [PRED_W-1:0]         prediction;

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Control and register interface
  // --------------------------------------------------------------------------

  ppe_reset_sync u_fabric_reset_sync (
    .source_clk (hclk),
    .clk        (clk_core),
    .reset_n_in (hresetn),
    .scan_mode  (scan_mode),
    .reset_out  (fabric_reset_core)
  );

  ppe_ctrl u_ctrl (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .scan_mode         (scan_mode),
    .probe_valid       (probe_valid),
    .ctrl_enable       (ctrl_enable),
    .hold_win_len_m1   (hold_win_len_m1),
    .hold_budget       (hold_budget),
    .hold_trig_mask    (hold_trig_mask),
    .table_write       (table_write),
    .trigger           (trig_hit),
    .trig_clear_req    (trig_clear_req),
    .fabric_reset_core (fabric_reset_core),
    .reset_seen        (reset_seen),
    .core_reset        (core_reset),
    // Acceptance reaches the datapath only through the stage valids.
    /* verilator lint_off PINCONNECTEMPTY */
    .accept            (),
    .probe_load        (),
    /* verilator lint_on PINCONNECTEMPTY */
    .stage_valid       (stage_valid),
    .window_start      (window_start),
    .win_len_m1        (win_len_m1),
    .budget            (budget),
    .state_idle        (state_idle),
    .state_running     (state_running),
    .state_active      (state_active),
    .trig_clear_ack    (trig_clear_ack),
    .trig_level        (trig_level),
    .trig_mask         (trig_mask)
  );

  ppe_ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .commit_busy     (commit_busy),
    .core_in_reset   (core_in_reset),
    .error_set       (error_set),
    .state_running   (state_running),
    .state_active    (state_active),
    .trig_level      (trig_level),
    .trig_clear_ack  (trig_clear_ack),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .ctrl_enable     (ctrl_enable),
    .hold_win_len_m1 (hold_win_len_m1),
    .hold_budget     (hold_budget),
    .hold_trig_mask  (hold_trig_mask),
    .commit_start    (commit_start),
    .commit_macro    (commit_macro),
    .commit_index    (commit_index),
    .commit_data     (commit_data),
    .trig_clear_req  (trig_clear_req)
  );

  ppe_table_load u_table_load (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .commit_start      (commit_start),
    .commit_macro      (commit_macro),
    .commit_index      (commit_index),
    .commit_data       (commit_data),
    .commit_busy       (commit_busy),
    .core_in_reset     (core_in_reset),
    .error_set         (error_set),
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .fabric_reset_core (fabric_reset_core),
    .state_idle        (state_idle),
    .reset_seen        (reset_seen),
    .table_write       (table_write),
    .table_macro       (table_macro),
    .table_index       (table_index),
    .table_data        (table_data)
  );

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  ppe_probe_in u_probe_in (
    .clk_core    (clk_core),
    .scan_mode   (scan_mode),
    .p0_valid    (stage_valid[0]),
    .p1_valid    (stage_valid[1]),
    .probe_set   (probe_set),
    .probe_count (probe_count),
    .p0_set      (p0_set),
    .p2_count    (p2_count)
  );

  ppe_set_table u_set_table (
    .clk_core        (clk_core),
    .scan_mode       (scan_mode),
    .p0_set          (p0_set),
    .p0_valid        (stage_valid[0]),
    .p1_valid        (stage_valid[1]),
    .p2_valid        (stage_valid[2]),
    .x1_valid        (stage_valid[3]),
    .table_write     (table_write),
    .table_macro     (table_macro),
    .table_index     (table_index),
    .table_data      (table_data),
    .chan_sel        (chan_sel),
    .chan_sel_low    (chan_sel_low),
    .pair_delay_low  (pair_delay_low),
    .pair_delay_high (pair_delay_high),
    .coef            (coef),
    .pair_coef       (pair_coef),
    .bias            (bias)
  );

  ppe_gather u_gather (
    .clk_core  (clk_core),
    .scan_mode (scan_mode),
    .p2_valid  (stage_valid[2]),
    .p2_count  (p2_count),
    .chan_sel  (chan_sel),
    .chan_sel_low (chan_sel_low),
    .features  (features)
  );

  ppe_pair u_pair (
    .clk_core      (clk_core),
    .scan_mode     (scan_mode),
    .x1_valid      (stage_valid[3]),
    .features      (features),
    .pair_sel_low  (pair_delay_low),
    .pair_sel_high (pair_delay_high),
    .products      (products),
    .pu_features   (pu_features)
  );

  ppe_mac u_mac (
    .clk_core    (clk_core),
    .scan_mode   (scan_mode),
    .pu_valid    (stage_valid[4]),
    .m1_valid    (stage_valid[5]),
    .m2_valid    (stage_valid[6]),
    .pu_features (pu_features),
    .products    (products),
    .coef        (coef),
    .pair_coef   (pair_coef),
    .bias        (bias),
    .prediction  (prediction)
  );

  ppe_window u_window (
    .clk_core         (clk_core),
    .scan_mode        (scan_mode),
    .core_reset       (core_reset),
    .m3_valid         (stage_valid[7]),
    .prediction       (prediction),
    .window_start     (window_start),
    .win_len_m1       (win_len_m1),
    .budget           (budget),
    .trig_mask        (trig_mask),
    .pred_valid       (pred_valid),
    .pred_value       (pred_value),
    .win_valid        (win_valid),
    .win_energy       (win_energy),
    .trig_over_budget (trig_hit),
    .trig_out         (trig_over_budget)
  );

endmodule
