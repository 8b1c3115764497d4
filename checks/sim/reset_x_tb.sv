// ----------------------------------------------------------------------------
// reset_x_tb.sv          Four-state check of outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

  // --------------------------------------------------------------------------
  // Ports and the design
  // --------------------------------------------------------------------------

  logic         clk_core      = 1'b0;
  logic         hclk          = 1'b0;
  logic         rst_core_n    = 1'b0;
  logic         hresetn       = 1'b0;
  logic         probe_valid   = 1'b0;
  logic [7:0]   probe_set     = '0;
  logic [511:0] probe_count   = '0;
  logic         pred_valid;
  logic [31:0]  pred_value;
  logic         win_valid;
  logic [47:0]  win_energy;
  logic         trig_over_budget;
  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'b010;
  logic [31:0]  ahb_hwdata    = '0;
  logic         ahb_hready    = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en       = 1'b0;
  logic         scan_mode     = 1'b0;
  logic [7:0]   scan_in       = '0;
  logic [7:0]   scan_out;

  felis_ppe dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .probe_valid      (probe_valid),
    .probe_set        (probe_set),
    .probe_count      (probe_count),
    .pred_valid       (pred_valid),
    .pred_value       (pred_value),
    .win_valid        (win_valid),
    .win_energy       (win_energy),
    .trig_over_budget (trig_over_budget),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // clk_core at 909 ps and hclk at 2.5 ns, with no common edge at the start
  initial begin
    forever begin
      #0.455 clk_core = 1'b1;
      #0.454 clk_core = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      #1.25 hclk = 1'b1;
      #1.25 hclk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Each reset is low from power-up when its delay is 0. Otherwise it is
  // high at power-up and falls after the delay, counted in cycles of its own
  // clock. It is then held for the number of cycles given and released on an
  // edge of its own clock, so the order of the two resets follows from the
  // four counts.
  int core_reset_delay    = 0;
  int core_reset_cycles   = 1;
  int fabric_reset_delay  = 0;
  int fabric_reset_cycles = 1;

  initial begin
    void'($value$plusargs("core_reset_delay=%d", core_reset_delay));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    if (core_reset_delay > 0) begin
      rst_core_n = 1'b1;
      repeat (core_reset_delay) @(posedge clk_core);
      rst_core_n <= 1'b0;
    end
    #0.001;
    repeat (core_reset_cycles) @(posedge clk_core);
    rst_core_n <= 1'b1;
  end

  initial begin
    void'($value$plusargs("fabric_reset_delay=%d", fabric_reset_delay));
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));
    if (fabric_reset_delay > 0) begin
      hresetn = 1'b1;
      repeat (fabric_reset_delay) @(posedge hclk);
      hresetn <= 1'b0;
    end
    #0.001;
    repeat (fabric_reset_cycles) @(posedge hclk);
    hresetn <= 1'b1;
  end

  // rst_core_n acts at the edge after the one that first samples it low,
  // because it is registered once, and hresetn at the edge that samples it.
  // The outputs are checked from then on, with the reset still held or not.
  int core_edges   = 0;
  int fabric_edges = 0;
  int both_edges   = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n || core_edges > 0) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn || fabric_edges > 0) begin
      fabric_edges <= fabric_edges + 1;
    end
  end

  logic core_settled;
  logic fabric_settled;
  logic both_settled;

  assign core_settled   = core_edges >= 2;
  assign fabric_settled = fabric_edges >= 1;

  // Levels that cross between the domains pass two-flop synchronizers, so
  // they are checked from 8 hclk cycles after both resets are released.
  always @(posedge hclk) begin
    if (rst_core_n && hresetn && core_settled && fabric_settled) begin
      both_edges <= both_edges + 1;
    end
  end

  assign both_settled = both_edges >= 8;

  // --------------------------------------------------------------------------
  // Signal groups
  // --------------------------------------------------------------------------

  localparam int GROUPS = 9;

  string  group_name  [GROUPS];
  int     samples     [GROUPS];
  int     unknowns    [GROUPS];
  string  first_bad   [GROUPS];

  initial begin
    group_name[0] = "core control outputs";
    group_name[1] = "core data outputs";
    group_name[2] = "energy register";
    group_name[3] = "AHB control outputs";
    group_name[4] = "AHB read data";
    group_name[5] = "scan outputs";
    group_name[6] = "compute state";
    group_name[7] = "crossings and memory controls";
    group_name[8] = "power-up state";
    for (int group = 0; group < GROUPS; group++) begin
      samples[group]   = 0;
      unknowns[group]  = 0;
      first_bad[group] = "";
    end
  end

  task automatic sample(input int group, input string name, input logic [127:0] value,
                        input logic [127:0] mask);
    samples[group]++;
    if ($isunknown(value & mask)) begin
      if (unknowns[group] == 0) begin
        first_bad[group] = $sformatf("%s = 'h%0h at %0.3f ns", name, value & mask, $realtime);
      end
      unknowns[group]++;
    end
  endtask

  function automatic logic [127:0] ones(input int width);
    return (128'd1 << width) - 128'd1;
  endfunction

  // Memory controls, one pair per macro
  localparam int MACROS = ppe_pkg::MACROS;

  logic [MACROS-1:0] memory_enable;
  logic [MACROS-1:0] memory_write;

  for (genvar m = 0; m < MACROS; m++) begin : g_memory
    assign memory_enable[m] = dut.u_set_table.g_macro[m].u_sram.chip_enable;
    assign memory_write[m]  = dut.u_set_table.g_macro[m].u_sram.write_enable;
  end

  // Sampled half a cycle after the edge of the owning clock
  always @(negedge clk_core) begin
    if (core_settled) begin
      sample(0, "pred_valid", pred_valid, ones(1));
      sample(0, "win_valid", win_valid, ones(1));
      sample(0, "trig_over_budget", trig_over_budget, ones(1));
      sample(1, "pred_value", pred_value, ones(32));
      sample(1, "win_energy", win_energy, ones(48));
      sample(2, "u_window.energy", dut.u_window.energy, ones(48));
      sample(5, "scan_out", scan_out, ones(8));
      sample(6, "u_ctrl.state_running", dut.u_ctrl.state_running, ones(1));
      sample(6, "u_ctrl.state_active", dut.u_ctrl.state_active, ones(1));
      sample(6, "u_ctrl.stage_valid", dut.u_ctrl.stage_valid, ones(8));
      sample(6, "u_ctrl.window_start", dut.u_ctrl.window_start, ones(1));
      sample(6, "u_ctrl.trig_level", dut.u_ctrl.trig_level, ones(1));
      sample(6, "u_ctrl.core_reset", dut.u_ctrl.core_reset, ones(1));
      sample(6, "u_window.count", dut.u_window.count, ones(16));
      sample(6, "u_window.open", dut.u_window.open, ones(1));
    end
    if (both_settled) begin
      sample(7, "u_ctrl.trig_clear_ack", dut.u_ctrl.trig_clear_ack, ones(1));
      sample(7, "u_table_load.table_write", dut.u_table_load.table_write, ones(1));
      sample(7, "u_table_load.reset_seen", dut.u_table_load.reset_seen, ones(1));
      sample(7, "fabric_reset_core", dut.fabric_reset_core, ones(1));
      sample(7, "memory chip enables", memory_enable, ones(MACROS));
      sample(7, "memory write enables", memory_write, ones(MACROS));
    end
  end

  always @(negedge hclk) begin
    if (fabric_settled) begin
      sample(3, "ahb_hreadyout", ahb_hreadyout, ones(1));
      sample(3, "ahb_hresp", ahb_hresp, ones(1));
      sample(4, "ahb_hrdata", ahb_hrdata, ones(32));
    end
    if (both_settled) begin
      sample(7, "u_table_load.commit_busy", dut.u_table_load.commit_busy, ones(1));
      sample(7, "u_table_load.core_in_reset", dut.u_table_load.core_in_reset, ones(1));
      sample(7, "u_table_load.error_set", dut.u_table_load.error_set, ones(1));
      sample(7, "u_ahb_regs.ctrl_enable", dut.u_ahb_regs.ctrl_enable, ones(1));
      sample(7, "u_ahb_regs.status_error", dut.u_ahb_regs.status_error, ones(1));
      sample(7, "u_ahb_regs.trig_clear_req", dut.u_ahb_regs.trig_clear_req, ones(1));
    end
  end

  // Registers must start unknown, or the check proves nothing
  initial begin
    #0.1;
    samples[8] = 1;
    if (dut.u_window.energy !== {48{1'bx}} || dut.u_ctrl.stage_valid !== {8{1'bx}}) begin
      unknowns[8]  = 1;
      first_bad[8] = "u_window.energy or u_ctrl.stage_valid known before any reset";
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  // One read of STATUS once the crossings have settled, so that the
  // synchronized status bits reach the read data
  task automatic read_status();
    @(posedge hclk);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= 12'h004;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    @(posedge hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr  <= '0;
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
    end
  endtask

  initial begin
    int failures;

    wait (both_settled === 1'b1);
    repeat (32) @(posedge hclk);
    read_status();
    repeat (32) @(posedge hclk);

    failures = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (samples[group] == 0) begin
        $display("FAIL %s: never sampled", group_name[group]);
        failures++;
      end else if (unknowns[group] != 0) begin
        $display("FAIL %s: %0d of %0d samples unknown, first %s", group_name[group],
                 unknowns[group], samples[group], first_bad[group]);
        failures++;
      end else begin
        $display("PASS %s: %0d samples known", group_name[group], samples[group]);
      end
    end
    $display("RESULT %s core_reset_delay=%0d core_reset_cycles=%0d fabric_reset_delay=%0d fabric_reset_cycles=%0d",
             failures == 0 ? "PASS" : "FAIL", core_reset_delay, core_reset_cycles, fabric_reset_delay,
             fabric_reset_cycles);
    $finish;
  end

  // A run that never settles is a failure
  initial begin
    #2000;
    $display("RESULT FAIL timeout: resets never settled");
    $finish;
  end

endmodule
