// ----------------------------------------------------------------------------
// ppe_tb.sv              FELIS-PPE self-checking top-level testbench
// ----------------------------------------------------------------------------

module ppe_tb;

  import ppe_tb_pkg::*;

  // ==========================================================================
  // Ports and the design
  // ==========================================================================

  logic         clk_core         = 1'b0;
  logic         hclk             = 1'b0;
  logic         rst_core_n       = 1'b0;
  logic         hresetn          = 1'b0;
  logic         probe_valid      = 1'b0;
  logic [7:0]   probe_set        = '0;
  logic [511:0] probe_count      = '0;
  logic         pred_valid;
  logic [31:0]  pred_value;
  logic         win_valid;
  logic [47:0]  win_energy;
  logic         trig_over_budget;
  logic         ahb_hsel         = 1'b0;
  logic [11:0]  ahb_haddr        = '0;
  logic [1:0]   ahb_htrans       = T_IDLE;
  logic         ahb_hwrite       = 1'b0;
  logic [2:0]   ahb_hsize        = 3'd2;
  logic [31:0]  ahb_hwdata       = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en          = 1'b0;
  logic         scan_mode        = 1'b0;
  logic [7:0]   scan_in          = '0;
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

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  localparam real HCLK_PERIOD_NS = 2.5;

  string       test_name    = "workload";
  int          seed         = 1;
  real         core_period  = 0.909;
  real         hclk_phase   = 0.0;
  longint      cyc          = 0;
  longint      hcyc         = 0;
  int          errors       = 0;
  string       first_error  = "";
  bit          finished     = 1'b0;
  int unsigned rng_state    = 32'h1234_5678;

  function automatic void fail(string msg);
    errors++;
    if (errors == 1)
      first_error = msg;
    if (errors <= 25)
      $display("ERROR [%s] %0.3f ns, core cycle %0d: %s", test_name, $realtime, cyc, msg);
  endfunction

  function automatic void note(string msg);
    $display("[%s] %0.3f ns, core cycle %0d: %s", test_name, $realtime, cyc, msg);
  endfunction

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  // The patched copy's cases, whose access list follows CTRL.trig_mask
  localparam string CASE_DIR = "build/eco/src/tests/cases/";

  localparam int MAX_SAMPLES = 4096;
  localparam int MAX_WORDS   = 2048;
  localparam int MAX_ALT     = 64;
  localparam int MAX_PARAMS  = 64;
  localparam int MAX_ACCESS  = 512;

  localparam int P_POS_IDX  = 1;
  localparam int P_ZERO_IDX = 2;
  localparam int P_HEAVY_IDX = 3;
  localparam int P_CFG      = 4;

  logic [551:0] sample_mem [0:MAX_SAMPLES];
  logic [139:0] table_mem  [0:MAX_WORDS];
  logic [139:0] alt_mem    [0:MAX_ALT];
  logic [63:0]  param_mem  [0:MAX_PARAMS];
  logic [127:0] access_mem [0:MAX_ACCESS];
  int           sample_count;
  int           word_count;
  int           alt_count;
  int           loaded_sets [$];

  function automatic logic [7:0] sample_set(int idx);
    return sample_mem[idx + 1][519:512];
  endfunction

  function automatic logic [511:0] sample_counts(int idx);
    return sample_mem[idx + 1][511:0];
  endfunction

  function automatic logic [31:0] sample_pred(int idx);
    return sample_mem[idx + 1][551:520];
  endfunction

  function automatic logic [15:0] cfg_win(int k);
    return param_mem[P_CFG + k][63:48];
  endfunction

  function automatic logic [47:0] cfg_budget(int k);
    return param_mem[P_CFG + k][47:0];
  endfunction

  // ==========================================================================
  // Table as the testbench believes it
  // ==========================================================================

  logic [127:0] tbl_now     [256][MACROS];
  logic [127:0] tbl_base    [256][MACROS];
  bit           set_changed [256];

  localparam int MAX_UNSURE = 4;

  bit           unsure_on    [MAX_UNSURE];
  int           unsure_set   [MAX_UNSURE];
  int           unsure_macro [MAX_UNSURE];
  logic [127:0] unsure_old   [MAX_UNSURE];
  logic [127:0] unsure_new   [MAX_UNSURE];

  function automatic entry_t entry_of(int set_index);
    entry_t entry;
    for (int m = 0; m < MACROS; m++)
      entry[128 * m +: 128] = tbl_now[set_index][m];
    return entry;
  endfunction

  function automatic void table_set_word(int set_index, int macro, logic [127:0] word);
    tbl_now[set_index][macro] = word;
    set_changed[set_index] = 1'b0;
    for (int m = 0; m < MACROS; m++)
      if (tbl_now[set_index][m] !== tbl_base[set_index][m])
        set_changed[set_index] = 1'b1;
  endfunction

  function automatic void table_unsure(int set_index, int macro, logic [127:0] word, string why);
    for (int u = 0; u < MAX_UNSURE; u++) begin
      if (unsure_on[u] && unsure_set[u] == set_index) begin
        fail($sformatf("bench: second open word on set %0d", set_index));
        return;
      end
    end
    for (int u = 0; u < MAX_UNSURE; u++) begin
      if (!unsure_on[u]) begin
        unsure_on[u]    = 1'b1;
        unsure_set[u]   = set_index;
        unsure_macro[u] = macro;
        unsure_old[u]   = tbl_now[set_index][macro];
        unsure_new[u]   = word;
        note($sformatf("set %0d macro %0d may hold the old or the new word (%s)", set_index, macro, why));
        return;
      end
    end
    fail("bench: too many open words");
  endfunction

  function automatic int unsure_slot(int set_index);
    for (int u = 0; u < MAX_UNSURE; u++)
      if (unsure_on[u] && unsure_set[u] == set_index)
        return u;
    return -1;
  endfunction

  // Expected prediction of a sample; an open word is settled by the observed value
  function automatic logic [31:0] expected_pred(int idx, logic [31:0] seen, bit settle);
    int           set_index;
    int           u;
    entry_t       entry;
    logic [31:0]  p_old;
    logic [31:0]  p_new;
    set_index = int'(sample_set(idx));
    u = unsure_slot(set_index);
    if (u < 0)
      return set_changed[set_index] ? predict(entry_of(set_index), sample_counts(idx)) : sample_pred(idx);
    entry = entry_of(set_index);
    p_old = predict(entry, sample_counts(idx));
    entry[128 * unsure_macro[u] +: 128] = unsure_new[u];
    p_new = predict(entry, sample_counts(idx));
    if (!settle)
      return p_old;
    if (seen == p_new && p_new != p_old) begin
      table_set_word(set_index, unsure_macro[u], unsure_new[u]);
      unsure_on[u] = 1'b0;
      note($sformatf("set %0d macro %0d holds the new word", set_index, unsure_macro[u]));
      return p_new;
    end
    if (seen == p_old && p_new != p_old) begin
      unsure_on[u] = 1'b0;
      note($sformatf("set %0d macro %0d holds the old word", set_index, unsure_macro[u]));
    end
    if (seen != p_old && seen != p_new)
      fail($sformatf("set %0d: prediction %0d is neither %0d (old word) nor %0d (new word): partial or wrong table word",
                     set_index, seen, p_old, p_new));
    return seen == p_new ? p_new : p_old;
  endfunction

  // ==========================================================================
  // Configuration epochs
  // ==========================================================================

  // An epoch starts at every enable write that sets CTRL.enable and at every
  // rst_core_n, which is where the window restarts.
  localparam int EPOCHS = 1024;

  int          epoch             = 0;
  logic [15:0] epoch_win [EPOCHS];
  logic [47:0] epoch_budget [EPOCHS];
  bit          epoch_mask [EPOCHS];
  int          epoch_accept [EPOCHS];
  logic        mirror_ctrl       = 1'b0;
  logic        mirror_mask       = 1'b0;
  logic [15:0] mirror_win        = 16'hFFFF;
  logic [47:0] mirror_budget     = 48'hFFFF_FFFF_FFFF;
  logic [15:0] hold_win          = 16'hFFFF;
  logic [47:0] hold_budget       = 48'hFFFF_FFFF_FFFF;
  logic        hold_mask         = 1'b0;

  function automatic void new_epoch(logic [15:0] win, logic [47:0] budget, bit mask);
    epoch++;
    epoch_win[epoch % EPOCHS] = win;
    epoch_budget[epoch % EPOCHS] = budget;
    epoch_mask[epoch % EPOCHS] = mask;
    epoch_accept[epoch % EPOCHS] = 0;
  endfunction

  function automatic logic [31:0] ctrl_value();
    return {30'h0, mirror_mask, mirror_ctrl};
  endfunction

  function automatic void mirror_reset();
    mirror_ctrl = 1'b0;
    mirror_mask = 1'b0;
    mirror_win = 16'hFFFF;
    mirror_budget = 48'hFFFF_FFFF_FFFF;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int    core_high_ps;
  int    core_low_ps;
  string power_up_order = "long";

  initial begin : clocks
    int period_ps;
    int phase_ps;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.909;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("power_up=%s", power_up_order))
      power_up_order = "long";
    period_ps = int'(core_period * 1000.0 + 0.5);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    phase_ps = int'((seed * 977 + test_name.len() * 313 + int'(test_name.getc(0)) * 41) % 2500);
    hclk_phase = phase_ps / 1000.0;
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (test_name.len() << 20) ^ int'(test_name.getc(0));
    reset_ports_at_power_up();
    fork
      forever begin
        #(core_low_ps / 1000.0) clk_core = 1'b1;
        #(core_high_ps / 1000.0) clk_core = 1'b0;
      end
      begin
        #(hclk_phase + 0.2);
        forever begin
          #(HCLK_PERIOD_NS / 2.0) hclk = 1'b1;
          #(HCLK_PERIOD_NS / 2.0) hclk = 1'b0;
        end
      end
    join_none
  end

  always @(posedge clk_core)
    cyc <= cyc + 1;

  always @(posedge hclk)
    hcyc <= hcyc + 1;

  // ==========================================================================
  // Probe driver and output scoreboard (clk_core)
  // ==========================================================================

  localparam int HIST = 32;

  bit          hist_valid       [HIST];
  bit          hist_lost        [HIST];
  bit          hist_must_accept [HIST];
  bit          hist_must_not    [HIST];
  int          hist_idx         [HIST];
  int          hist_epoch       [HIST];
  longint      hist_cycle       [HIST];

  bit          judge_core       = 1'b0;
  bit          stream_on        = 1'b0;
  int          bubble_pct       = 0;
  int          stream_idx       = 0;
  int          stream_lo        = 0;
  int          stream_hi        = 1;
  int          stream_left      = -1;
  longint      samples_driven   = 0;
  bit          tb_must_accept   = 1'b0;
  bit          tb_must_not      = 1'b1;
  bit          known_idle       = 1'b0;
  longint      accept_from      = -1;
  longint      refuse_from      = -1;
  int          core_rst_left    = 12;
  longint      core_reset_cycle = 0;
  longint      core_reset_hcyc  = 0;
  bit          enable_held      = 1'b1;
  longint      zero_at          = -1;
  longint      reset_guard      = 0;
  int          core_pulse_req   = 0;
  int          core_pulse_delay = 0;
  bit          drv_must_accept  = 1'b0;
  longint      core_resets      = 0;

  logic [31:0] last_pred        = '0;
  logic [47:0] last_energy      = '0;
  int          win_epoch        = -1;
  logic [47:0] win_acc          = '0;
  logic [15:0] win_count        = '0;
  bit          win_open         = 1'b0;
  bit          trig_sticky      = 1'b0;
  longint      last_trig_cycle  = -1000;
  longint      last_trig_port   = -1000;
  longint      preds_seen       = 0;
  longint      triggers_seen    = 0;
  longint      masked_seen      = 0;
  longint      masked_closing   = 0;
  longint      windows_seen     = 0;
  int          trig_latency     = -1;
  int          pred_latency     = -1;

  // sustained-throughput window
  bit          measure_on       = 1'b0;
  longint      measure_first    = -1;
  longint      measure_last     = -1;
  longint      measure_preds    = 0;
  real         measure_start_ns = 0.0;
  real         measure_end_ns   = 0.0;

  function automatic void enter_core_reset(longint r);
    int slot;
    for (int k = 1; k < LATENCY - 1; k++) begin
      slot = int'((r - k) % HIST);
      if (hist_valid[slot] && hist_cycle[slot] == r - k)
        hist_lost[slot] = 1'b1;
    end
    zero_at = r + 2;
    reset_guard = r + LATENCY + 1;
    core_reset_cycle = r;
    core_reset_hcyc = hcyc;

    // CTRL.enable is held at 0 until STATUS.core_in_reset has fallen, and the
    // engine waits in IDLE for the next enable write
    enable_held = 1'b1;
    mirror_ctrl = 1'b0;
    tb_must_accept = 1'b0;
    tb_must_not = 1'b1;
    accept_from = -1;
    refuse_from = -1;
    known_idle = 1'b1;
    new_epoch(hold_win, hold_budget, hold_mask);
    core_resets++;
  endfunction

  task automatic core_drive();
    longint n;
    int     slot;
    bit     valid;
    bit     must_not;
    bit     must_accept;
    n = cyc;
    slot = int'(n % HIST);

    // reset port
    if (core_pulse_req > 0) begin
      if (core_pulse_delay > 0) begin
        core_pulse_delay--;
      end else begin
        core_rst_left = core_pulse_req;
        core_pulse_req = 0;
      end
    end
    if (core_rst_left > 0) begin
      if (rst_core_n)
        enter_core_reset(n);
      rst_core_n = 1'b0;
      core_rst_left--;
    end else if (!rst_core_n) begin
      rst_core_n = 1'b1;
      if (!judge_core) begin
        judge_core = 1'b1;
        last_pred = '0;
        last_energy = '0;
      end
    end

    // acceptance expected for the sample of this cycle
    must_not = !rst_core_n || tb_must_not || (refuse_from >= 0 && n >= refuse_from);
    if (accept_from >= 0 && n >= accept_from) begin
      accept_from = -1;
      tb_must_accept = 1'b1;
    end
    must_accept = !must_not && tb_must_accept;

    // sample
    valid = stream_on && stream_left != 0 && (bubble_pct == 0 || rnd_range(0, 99) >= bubble_pct);
    if (valid) begin
      probe_valid = 1'b1;
      probe_set = sample_set(stream_idx);
      probe_count = sample_counts(stream_idx);
      hist_idx[slot] = stream_idx;
      stream_idx = stream_idx + 1 >= stream_hi ? stream_lo : stream_idx + 1;
      samples_driven++;
      if (stream_left > 0)
        stream_left--;
    end else begin
      probe_valid = 1'b0;
      probe_set = 8'(rnd());
      probe_count = sample_counts(rnd_range(0, sample_count - 1)) ^ {16{rnd()}};
    end
    hist_valid[slot] = valid;
    hist_lost[slot] = 1'b0;
    hist_must_accept[slot] = valid && must_accept;
    hist_must_not[slot] = must_not;
    hist_epoch[slot] = epoch;
    hist_cycle[slot] = n;
    drv_must_accept = valid && must_accept;

    // sustained-throughput window
    if (measure_on) begin
      if (!valid)
        fail("bench: a bubble inside the sustained window");
      if (measure_first < 0) begin
        measure_first = n;
        measure_start_ns = $realtime;
      end
      measure_last = n;
      measure_end_ns = $realtime;
    end
  endtask

  function automatic void window_step(int ep, logic [31:0] p, output bit wv, output bit trig);
    logic [47:0] base;
    logic [47:0] total;
    logic [15:0] len_m1;
    logic [47:0] budget;
    if (ep != win_epoch) begin
      win_epoch = ep;
      win_acc = '0;
      win_count = '0;
      win_open = 1'b0;
    end
    len_m1 = epoch_win[ep % EPOCHS];
    budget = epoch_budget[ep % EPOCHS];
    base = win_open ? win_acc : 48'd0;
    total = base + 48'(p);
    trig = total > budget && !(base > budget);
    win_acc = total;
    wv = 1'b0;
    if (win_count == len_m1) begin
      wv = 1'b1;
      win_open = 1'b0;
      win_count = '0;
      last_energy = total;
    end else begin
      win_open = 1'b1;
      win_count++;
    end
  endfunction

  task automatic core_monitor();
    longint      n;
    int          slot;
    bit          have;
    bit          exp_pv;
    bit          exp_wv;
    bit          exp_trig;
    bit          exp_port;
    logic [31:0] p;
    int          ep;
    n = cyc;
    if (!judge_core)
      return;

    // rst_core_n clears every output at the edge that ends cycle r+1
    if (n == zero_at) begin
      last_pred = '0;
      last_energy = '0;
      trig_sticky = 1'b0;
    end

    slot = int'((n - LATENCY) % HIST);
    have = n >= LATENCY && hist_valid[slot] && hist_cycle[slot] == n - LATENCY && !hist_lost[slot];
    exp_pv = 1'b0;
    exp_wv = 1'b0;
    exp_trig = 1'b0;
    exp_port = 1'b0;

    if (have) begin
      ep = hist_epoch[slot] % EPOCHS;
      if (pred_valid) begin
        if (hist_must_not[slot])
          fail($sformatf("sample of cycle %0d was accepted, but no sample may be accepted then (reset, disabled, or no enable write since rst_core_n)",
                         n - LATENCY));
        if (epoch_accept[ep] == 2)
          fail($sformatf("sample of cycle %0d accepted after acceptance had stopped in the same enable period",
                         n - LATENCY));
        epoch_accept[ep] = 1;
        p = expected_pred(hist_idx[slot], pred_value, 1'b1);
        window_step(hist_epoch[slot], p, exp_wv, exp_trig);
        exp_port = exp_trig && !epoch_mask[ep];
        if (exp_trig && epoch_mask[ep]) begin
          masked_seen++;
          if (exp_wv)
            masked_closing++;
        end
        last_pred = p;
        exp_pv = 1'b1;
        preds_seen++;
        if (measure_first >= 0 && n - LATENCY >= measure_first && n - LATENCY <= measure_last)
          measure_preds++;
      end else begin
        if (hist_must_accept[slot])
          fail($sformatf("DR-07: no prediction in cycle %0d for the sample of cycle %0d (latency %0d expected)",
                         n, n - LATENCY, LATENCY));
        if (epoch_accept[ep] == 1)
          epoch_accept[ep] = 2;
      end
    end

    // outputs
    if (pred_valid !== exp_pv) begin
      fail($sformatf("pred_valid %0b, expected %0b%s", pred_valid, exp_pv, latency_hint()));
    end else if (pred_value !== last_pred) begin
      fail($sformatf("pred_value %0d, expected %0d (sample of cycle %0d, set %0d)%s", pred_value, last_pred,
                     n - LATENCY, have ? int'(sample_set(hist_idx[slot])) : -1, latency_hint()));
    end
    if (win_valid !== exp_wv)
      fail($sformatf("win_valid %0b, expected %0b", win_valid, exp_wv));
    if (win_energy !== last_energy)
      fail($sformatf("win_energy %0d, expected %0d", win_energy, last_energy));
    if (trig_over_budget !== exp_port) begin
      if (trig_over_budget && exp_trig)
        fail($sformatf("trig_over_budget 1 for the sample of cycle %0d, whose start took trig_mask 1", n - LATENCY));
      else if (trig_over_budget && n - last_trig_cycle <= 15)
        fail($sformatf("DR-07: trigger in cycle %0d, %0d cycles after the sample of cycle %0d that should have raised it",
                       n, n - last_trig_cycle, last_trig_cycle));
      else
        fail($sformatf("trig_over_budget %0b, expected %0b", trig_over_budget, exp_port));
    end
    if (exp_trig) begin
      last_trig_cycle = n - LATENCY;
      last_trig_port = n;
      trig_sticky = 1'b1;
    end

    // port-to-port latency
    if (exp_port && trig_over_budget) begin
      triggers_seen++;
      if (trig_latency < 0)
        trig_latency = int'(n - hist_cycle[slot]);
      else if (trig_latency != int'(n - hist_cycle[slot]))
        fail($sformatf("DR-07: trigger latency %0d differs from the first one, %0d", n - hist_cycle[slot], trig_latency));
    end
    if (exp_pv && pred_valid) begin
      if (pred_latency < 0)
        pred_latency = int'(n - hist_cycle[slot]);
      else if (pred_latency != int'(n - hist_cycle[slot]))
        fail("DR-07: prediction latency changed");
    end
    if (exp_wv && win_valid)
      windows_seen++;
  endtask

  // When outputs disagree, look for the latency that the observed value fits
  function automatic string latency_hint();
    int slot;
    for (int k = 1; k <= 15; k++) begin
      slot = int'((cyc - k) % HIST);
      if (k != LATENCY && pred_valid && hist_valid[slot] && hist_cycle[slot] == cyc - k
          && unsure_slot(int'(sample_set(hist_idx[slot]))) < 0
          && expected_pred(hist_idx[slot], '0, 1'b0) == pred_value && pred_value != 0)
        return $sformatf(" (the value fits the sample of cycle %0d, latency %0d)", cyc - k, k);
    end
    return "";
  endfunction

  always @(negedge clk_core) begin
    core_monitor();
    core_drive();
  end

  // ==========================================================================
  // Latency assertions
  // ==========================================================================

  // A prediction only ever comes LATENCY cycles after a valid sample
  assert property (@(posedge clk_core) disable iff (!judge_core || cyc < LATENCY + 2)
                   pred_valid |-> $past(probe_valid, LATENCY))
    else fail("assertion: pred_valid without a valid sample LATENCY cycles earlier");

  // A sample that must be accepted gives its prediction LATENCY cycles later
  assert property (@(posedge clk_core) disable iff (!judge_core || cyc <= reset_guard)
                   $past(drv_must_accept, LATENCY) |-> pred_valid)
    else fail("assertion: accepted sample without its prediction LATENCY cycles later");

  // Trigger and window close come only with a prediction
  assert property (@(posedge clk_core) disable iff (!judge_core)
                   (trig_over_budget || win_valid) |-> pred_valid)
    else fail("assertion: trigger or window close without a prediction");

  // ==========================================================================
  // AHB-Lite master, second slave and bus monitor (hclk)
  // ==========================================================================

  typedef struct {
    bit          hsel;
    logic [1:0]  trans;
    bit          write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    int          exp_resp;
    int          id;
    int          gap;
    int          hook;
    int          hook_delay;
    int          hook_width;
  } cmd_t;

  localparam int HOOK_NONE         = 0;
  localparam int HOOK_CORE_RESET   = 1;
  localparam int HOOK_FABRIC_RESET = 2;

  localparam int OWN_NONE  = 0;
  localparam int OWN_DUT   = 1;
  localparam int OWN_OTHER = 2;

  cmd_t        cmd_queue [$];
  int          next_id        = 1;
  int          done_id        = 0;
  int          res_resp   [int];
  logic [31:0] res_rdata  [int];

  bit          judge_fabric   = 1'b0;
  int          fab_rst_left   = 6;
  bit          fab_rst_noise  = 1'b0;
  int          fab_hook_req   = 0;
  int          fab_hook_delay = 0;
  bit          a_on           = 1'b0;
  cmd_t        a_cmd;
  bit          d_on           = 1'b0;
  cmd_t        d_cmd;
  int          d_owner        = OWN_NONE;
  int          d_cycles       = 0;
  logic [1:0]  d_shape [4];
  int          gap_left       = -1;
  bit          prev_ready     = 1'b1;
  bit          prev_resp      = 1'b0;
  logic [31:0] prev_rdata     = '0;
  int          other_wait     = 0;
  bit          other_ready    = 1'b1;
  bit          perform_on     = 1'b0;
  cmd_t        perform_cmd;
  longint      fabric_resets  = 0;
  longint      clear_edge [2] = '{-1, -1};

  assign ahb_hready = (d_owner == OWN_OTHER) ? other_ready :
                      (d_owner == OWN_DUT)   ? ahb_hreadyout : 1'b1;

  function automatic bit is_transfer(cmd_t c);
    return c.trans == T_NONSEQ || c.trans == T_SEQ;
  endfunction

  function automatic void complete(cmd_t c, int owner, bit resp, logic [31:0] rdata);
    int got;
    got = resp ? R_ERROR : R_OKAY;
    if (owner == OWN_DUT && judge_fabric) begin
      if (!is_transfer(c)) begin
        if (d_cycles != 1 || d_shape[0] != 2'b10)
          fail($sformatf("IDLE/BUSY transfer to 0x%03h: response is not OKAY with no wait state", c.addr));
      end else if (resp) begin
        if (d_cycles != 3 || d_shape[0] != 2'b00 || d_shape[1] != 2'b01 || d_shape[2] != 2'b11)
          fail($sformatf("ERROR response to 0x%03h is not wait, ERROR, ERROR (%0d cycles)", c.addr, d_cycles));
      end else begin
        if (d_cycles != 2 || d_shape[0] != 2'b00 || d_shape[1] != 2'b10)
          fail($sformatf("OKAY response to 0x%03h does not take exactly one wait state (%0d cycles)", c.addr, d_cycles));
      end
    end
    if (c.exp_resp != R_ANY && c.exp_resp != got)
      fail($sformatf("%s 0x%03h (size %0d, trans %0d, data 0x%08h): response %s, expected %s",
                     c.write ? "write" : "read", c.addr, c.size, c.trans, c.wdata,
                     got == R_ERROR ? "ERROR" : "OKAY", c.exp_resp == R_ERROR ? "ERROR" : "OKAY"));
    res_resp[c.id] = got;
    res_rdata[c.id] = rdata;
    done_id = c.id;
  endfunction

  function automatic void abort_phases();
    if (d_on) begin
      res_resp[d_cmd.id] = R_LOST;
      res_rdata[d_cmd.id] = '0;
      done_id = d_cmd.id;
    end
    if (a_on) begin
      res_resp[a_cmd.id] = R_LOST;
      res_rdata[a_cmd.id] = '0;
      done_id = a_cmd.id;
    end
    d_on = 1'b0;
    a_on = 1'b0;
    d_owner = OWN_NONE;
    prev_ready = 1'b1;
    prev_resp = 1'b0;
    gap_left = -1;
  endfunction

  function automatic void drive_idle_bus();
    ahb_hsel = 1'b0;
    ahb_htrans = T_IDLE;
    ahb_haddr = 12'(rnd());
    ahb_hwrite = 1'(rnd());
    ahb_hsize = 3'd2;
  endfunction

  task automatic ahb_master_step();
    bit          s_ready;
    bit          s_resp;
    logic [31:0] s_rdata;

    // fabric reset port
    if (fab_hook_req > 0) begin
      if (fab_hook_delay > 0) begin
        fab_hook_delay--;
      end else begin
        fab_rst_left = fab_hook_req;
        fab_hook_req = 0;
      end
    end
    if (fab_rst_left > 0) begin
      if (hresetn) begin
        fabric_resets++;
        if (mirror_ctrl)
          refuse_from = cyc + 6;
        mirror_reset();
        tb_must_accept = 1'b0;
        accept_from = -1;
      end else if (judge_fabric && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0)) begin
        fail("AHB outputs not at their reset values while hresetn is 0");
      end
      hresetn = 1'b0;
      fab_rst_left--;
      abort_phases();
      if (fab_rst_noise) begin
        // a transfer offered while in reset must be ignored
        ahb_hsel = 1'b1;
        ahb_htrans = T_NONSEQ;
        ahb_haddr = A_CTRL;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'd2;
        ahb_hwdata = 32'h1;
      end else begin
        drive_idle_bus();
      end
      return;
    end
    if (!hresetn) begin
      hresetn = 1'b1;
      judge_fabric = 1'b1;
    end

    // the edge that ended the last cycle
    if (prev_ready) begin
      if (d_on)
        complete(d_cmd, d_owner, prev_resp, prev_rdata);
      d_on = a_on;
      d_cmd = a_cmd;
      d_cycles = 0;
      d_owner = !a_on ? OWN_NONE : a_cmd.hsel ? OWN_DUT : is_transfer(a_cmd) ? OWN_OTHER : OWN_NONE;
      if (d_owner == OWN_OTHER)
        other_wait = rnd_range(0, 2);
      if (d_on && d_owner == OWN_DUT && is_transfer(d_cmd) && d_cmd.write) begin
        perform_on = 1'b1;
        perform_cmd = d_cmd;
      end
      a_on = 1'b0;
      if (cmd_queue.size() > 0) begin
        if (gap_left < 0)
          gap_left = cmd_queue[0].gap;
        if (gap_left == 0) begin
          a_cmd = cmd_queue.pop_front();
          a_on = 1'b1;
          gap_left = -1;
        end else begin
          gap_left--;
        end
      end
    end

    // this cycle
    if (a_on) begin
      ahb_hsel = a_cmd.hsel;
      ahb_htrans = a_cmd.trans;
      ahb_haddr = a_cmd.addr;
      ahb_hwrite = a_cmd.write;
      ahb_hsize = a_cmd.size;
    end else begin
      drive_idle_bus();
    end
    ahb_hwdata = (d_on && d_cmd.write) ? d_cmd.wdata : rnd();
    if (d_owner == OWN_OTHER) begin
      other_ready = other_wait == 0;
      if (other_wait > 0)
        other_wait--;
    end else begin
      other_ready = 1'b1;
    end

    // sample this cycle's response
    s_ready = (d_owner == OWN_OTHER) ? other_ready : (d_owner == OWN_DUT) ? ahb_hreadyout : 1'b1;
    s_resp = (d_owner == OWN_DUT) ? ahb_hresp : 1'b0;
    s_rdata = ahb_hrdata;
    if (judge_fabric) begin
      if (d_owner == OWN_DUT) begin
        if (d_cycles < 4)
          d_shape[d_cycles] = {ahb_hreadyout, ahb_hresp};
        d_cycles++;
        if (d_cycles > 8)
          fail($sformatf("no response to the transfer to 0x%03h after 8 cycles", d_cmd.addr));
        if (!(ahb_hreadyout && !ahb_hresp && !d_cmd.write && is_transfer(d_cmd)) && !ahb_hresp && ahb_hrdata !== '0)
          fail($sformatf("ahb_hrdata 0x%08h outside the cycle that completes a read", ahb_hrdata));
      end else begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail("ahb_hreadyout low or ahb_hresp high with no transfer of its own in data phase");
        if (ahb_hrdata !== '0)
          fail($sformatf("ahb_hrdata 0x%08h with no read in data phase", ahb_hrdata));
      end
    end
    prev_ready = s_ready;
    prev_resp = s_resp;
    prev_rdata = s_rdata;
  endtask

  always @(negedge hclk)
    ahb_master_step();

  // A write is performed at the edge that ends its first data-phase cycle
  always @(posedge hclk) begin
    if (perform_on) begin
      perform_on = 1'b0;
      apply_write(perform_cmd);
    end
  end

  function automatic void apply_write(cmd_t c);
    // a write whose write edge is the reset edge is cut
    if (!hresetn)
      return;
    if (c.size == 3'd2) begin
      case (c.addr)
        A_CTRL: begin
          // case 16: a write that sets the enable while STATUS.core_in_reset
          // is surely 1 has no effect, and the bench makes no other while it
          // may be 1. Such a write carries the trig_mask already held, since
          // whether it stores bit 1 is not specified.
          if (c.wdata[0] && enable_held) begin
            if (rst_core_n || cyc - core_reset_cycle < 20)
              fail("bench: enable written while STATUS.core_in_reset may be 1");
            if (c.wdata[1] !== mirror_mask)
              fail("bench: trig_mask changed by an enable write while STATUS.core_in_reset is 1");
          end else begin
            // the engine starts within 4 clk_core cycles from IDLE, and stops within 4
            if (c.wdata[0] && !mirror_ctrl) begin
              hold_win = mirror_win;
              hold_budget = mirror_budget;
              hold_mask = c.wdata[1];
              new_epoch(hold_win, hold_budget, hold_mask);
              refuse_from = -1;
              if (known_idle)
                accept_from = cyc + 5;
              known_idle = 1'b0;
            end
            if (!c.wdata[0] && mirror_ctrl)
              refuse_from = cyc + 5;
            mirror_ctrl = c.wdata[0];
            mirror_mask = c.wdata[1];
          end
        end
        A_STATUS: begin
          if (c.wdata[5]) begin
            clear_edge[0] = clear_edge[1];
            clear_edge[1] = cyc;
          end
        end
        A_WIN_LEN:   mirror_win = c.wdata[15:0];
        A_BUDGET_LO: mirror_budget[31:0] = c.wdata;
        A_BUDGET_HI: mirror_budget[47:32] = c.wdata[15:0];
        default: ;
      endcase
    end
    if (c.hook == HOOK_CORE_RESET) begin
      core_pulse_delay = c.hook_delay;
      core_pulse_req = c.hook_width;
    end else if (c.hook == HOOK_FABRIC_RESET) begin
      fab_hook_delay = c.hook_delay;
      fab_hook_req = c.hook_width;
    end
  endfunction

  // ==========================================================================
  // Register access tasks
  // ==========================================================================

  function automatic cmd_t make_cmd(bit write, logic [11:0] addr, logic [31:0] wdata, int exp_resp);
    cmd_t c;
    c.hsel = 1'b1;
    c.trans = T_NONSEQ;
    c.write = write;
    c.size = 3'd2;
    c.addr = addr;
    c.wdata = wdata;
    c.exp_resp = exp_resp;
    c.id = 0;
    c.gap = 0;
    c.hook = HOOK_NONE;
    c.hook_delay = 0;
    c.hook_width = 0;
    return c;
  endfunction

  function automatic int issue(cmd_t c);
    c.id = next_id++;
    cmd_queue.push_back(c);
    return c.id;
  endfunction

  task automatic wait_done(int id);
    int guard;
    guard = 0;
    while (done_id < id) begin
      @(negedge hclk);
      guard++;
      if (guard > 2000) begin
        fail("watchdog: an AHB transfer did not complete");
        finish_run();
      end
    end
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, int exp_resp = R_OKAY);
    wait_done(issue(make_cmd(1'b1, addr, data, exp_resp)));
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, input int exp_resp = R_OKAY);
    int id;
    id = issue(make_cmd(1'b0, addr, '0, exp_resp));
    wait_done(id);
    data = res_rdata[id];
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data, value, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(A_STATUS, status);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int max_reads, string what);
    logic [31:0] status;
    for (int i = 0; i < max_reads; i++) begin
      read_status(status);
      if ((status & mask) == value)
        return;
    end
    fail($sformatf("%s: STATUS 0x%08h never reached 0x%08h under mask 0x%08h", what, status, value, mask));
  endtask

  task automatic wait_not_busy(string what);
    wait_status(S_BUSY, 32'h0, 40, {what, ": commit busy never fell"});
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // ==========================================================================
  // Engine control
  // ==========================================================================

  task automatic set_config(logic [15:0] win, logic [47:0] budget);
    ahb_write(A_WIN_LEN, {16'h0, win});
    ahb_write(A_BUDGET_LO, budget[31:0]);
    ahb_write(A_BUDGET_HI, {16'h0, budget[47:32]});
  endtask

  task automatic wait_running(string what);
    wait_status(S_RUNNING, S_RUNNING, 20, {what, ": engine did not start"});
    tb_must_accept = 1'b1;
  endtask

  task automatic wait_idle(string what);
    wait_status(S_ACTIVE | S_RUNNING, 32'h0, 20, {what, ": engine did not return to IDLE"});
    if (!mirror_ctrl) begin
      tb_must_not = 1'b1;
      known_idle = 1'b1;
    end
  endtask

  task automatic enable(logic [15:0] win, logic [47:0] budget, string what, bit trig_mask = 1'b0);
    set_config(win, budget);
    tb_must_not = 1'b0;
    ahb_write(A_CTRL, {30'h0, trig_mask, 1'b1});
    wait_running(what);
  endtask

  task automatic disable_engine(string what, bit trig_mask = 1'b0);
    tb_must_accept = 1'b0;
    ahb_write(A_CTRL, {30'h0, trig_mask, 1'b0});
    wait_idle(what);
    wait_core(LATENCY + 3);
  endtask

  task automatic stream(int count, int bubbles);
    bubble_pct = bubbles;
    stream_left = count;
    stream_on = 1'b1;
    while (stream_left != 0)
      @(negedge clk_core);
    stream_on = 1'b0;
    stream_left = -1;
  endtask

  task automatic stream_start(int bubbles);
    bubble_pct = bubbles;
    stream_left = -1;
    stream_on = 1'b1;
  endtask

  task automatic stream_stop();
    stream_on = 1'b0;
    wait_core(1);
  endtask

  // ==========================================================================
  // Table loading
  // ==========================================================================

  // Returns the TBL_COMMIT transfer id so that a caller can queue behind it
  task automatic write_word_regs(int set_index, int macro, logic [127:0] word);
    ahb_write(A_TBL_INDEX, {20'h0, 4'(macro), 8'(set_index)});
    for (int i = 0; i < 4; i++)
      ahb_write(A_TBL_DATA0 + 12'(4 * i), word[32 * i +: 32]);
  endtask

  task automatic commit_word(int set_index, int macro, logic [127:0] word, string what);
    wait_not_busy(what);
    write_word_regs(set_index, macro, word);
    ahb_write(A_TBL_COMMIT, 32'h0);
  endtask

  // A commit in IDLE must be written, and a refused one must leave STATUS.error
  task automatic commit_expect(int set_index, int macro, logic [127:0] word, bit written, string what);
    logic [31:0] status;
    int          ids [10];
    wait_not_busy(what);
    write_word_regs(set_index, macro, word);
    ids[0] = issue(make_cmd(1'b1, A_TBL_COMMIT, 32'h0, R_OKAY));
    for (int i = 1; i < 10; i++)
      ids[i] = issue(make_cmd(1'b0, A_STATUS, '0, R_OKAY));
    wait_done(ids[9]);
    if (!res_rdata[ids[1]][2])
      fail($sformatf("DR-08 %s: STATUS read straight after TBL_COMMIT does not show busy", what));
    if (res_rdata[ids[9]][2])
      fail($sformatf("%s: commit busy still 1 more than 16 hclk cycles after the commit", what));
    wait_not_busy(what);
    read_status(status);
    if (status[4] !== !written)
      fail($sformatf("%s: STATUS.error %0b after a commit that must be %s", what, status[4],
                     written ? "written" : "refused"));
    if (written)
      table_set_word(set_index, macro, word);
    if (status[4])
      ahb_write(A_STATUS, S_ERROR);
  endtask

  task automatic load_table();
    logic [31:0] status;
    int          set_index;
    int          macro;
    for (int i = 1; i <= word_count; i++) begin
      set_index = int'(table_mem[i][139:132]);
      macro = int'(table_mem[i][131:128]);
      commit_word(set_index, macro, table_mem[i][127:0], "table load");
      tbl_now[set_index][macro] = table_mem[i][127:0];
    end
    wait_not_busy("table load");
    read_status(status);
    if (status[4])
      fail("table load: STATUS.error set after commits in IDLE");
  endtask

  // ==========================================================================
  // Start and end of a run
  // ==========================================================================

  task automatic read_case(string name);
    for (int i = 0; i <= MAX_SAMPLES; i++)
      sample_mem[i] = '0;
    for (int i = 0; i <= MAX_WORDS; i++)
      table_mem[i] = '0;
    for (int i = 0; i <= MAX_ALT; i++)
      alt_mem[i] = '0;
    for (int i = 0; i <= MAX_PARAMS; i++)
      param_mem[i] = '0;
    $readmemh({CASE_DIR, name, "_samples.hex"}, sample_mem);
    $readmemh({CASE_DIR, name, "_table.hex"}, table_mem);
    $readmemh({CASE_DIR, name, "_alt.hex"}, alt_mem);
    $readmemh({CASE_DIR, name, "_params.hex"}, param_mem);
    sample_count = int'(sample_mem[0]);
    stream_lo = 0;
    stream_hi = sample_count;
    word_count = int'(table_mem[0]);
    alt_count = int'(alt_mem[0]);
    if (sample_count < 16 || sample_count > MAX_SAMPLES || word_count < MACROS || word_count > MAX_WORDS)
      fail($sformatf("case %s: files missing or malformed (%0d samples, %0d words)", name, sample_count, word_count));
    for (int s = 0; s < 256; s++) begin
      set_changed[s] = 1'b0;
      for (int m = 0; m < MACROS; m++) begin
        tbl_base[s][m] = '0;
        tbl_now[s][m] = '0;
      end
    end
    loaded_sets.delete();
    for (int i = 1; i <= word_count; i++) begin
      tbl_base[int'(table_mem[i][139:132])][int'(table_mem[i][131:128])] = table_mem[i][127:0];
      if (table_mem[i][131:128] == 0)
        loaded_sets.push_back(int'(table_mem[i][139:132]));
    end
    // the testbench's own prediction must agree with the model's on every sample
    for (int s = 0; s < 256; s++)
      for (int m = 0; m < MACROS; m++)
        tbl_now[s][m] = tbl_base[s][m];
    for (int i = 0; i < sample_count; i++) begin
      if (predict(entry_of(int'(sample_set(i))), sample_counts(i)) !== sample_pred(i)) begin
        fail($sformatf("bench: own prediction of sample %0d differs from the model's", i));
        break;
      end
    end
    note($sformatf("case %s: %0d samples, %0d table words over %0d sets, %0d commit words", name,
                   sample_count, word_count, loaded_sets.size(), alt_count));
  endtask

  task automatic init_state();
    for (int i = 0; i < HIST; i++) begin
      hist_valid[i] = 1'b0;
      hist_lost[i] = 1'b0;
      hist_must_accept[i] = 1'b0;
      hist_must_not[i] = 1'b0;
      hist_idx[i] = 0;
      hist_epoch[i] = 0;
      hist_cycle[i] = -1;
    end
    for (int e = 0; e < EPOCHS; e++) begin
      epoch_win[e] = 16'hFFFF;
      epoch_budget[e] = 48'hFFFF_FFFF_FFFF;
      epoch_mask[e] = 1'b0;
      epoch_accept[e] = 0;
    end
    for (int u = 0; u < MAX_UNSURE; u++)
      unsure_on[u] = 1'b0;
    sample_count = 1;
  endtask

  // The long power-up holds both resets from time zero. The others pulse
  // rst_core_n for exactly one clk_core cycle, with hresetn falling before
  // it, at the same time or after it, and a valid sample on the probe port
  // in every cycle from time zero.
  function automatic void reset_ports_at_power_up();
    case (power_up_order)
      "long": ;
      "before": begin
        rst_core_n = 1'b1;
        core_rst_left = 0;
        core_pulse_delay = 6;
        core_pulse_req = 1;
        fab_rst_left = 4;
      end
      "with": begin
        core_rst_left = 0;
        fab_rst_left = 2;
      end
      "after": begin
        core_rst_left = 0;
        hresetn = 1'b1;
        fab_rst_left = 0;
      end
      default: fail($sformatf("unknown power-up order '%s'", power_up_order));
    endcase
    if (power_up_order != "long") begin
      probe_valid = 1'b1;
      probe_set = 8'(rnd());
      probe_count = {16{rnd()}};
    end
  endfunction

  // Outputs are judged from the second cycle after rst_core_n is first
  // sampled 0, and the probe stays valid through the table load when
  // keep_probe is set
  task automatic power_up(bit keep_probe = 1'b0);
    if (power_up_order != "long")
      stream_start(0);
    if (power_up_order == "after") begin
      while (!judge_core)
        @(negedge clk_core);
      wait_core(12);
      fab_hook_delay = 0;
      fab_hook_req = 2;
    end
    while (!judge_core || !judge_fabric)
      @(negedge hclk);
    wait_core_reset_done("power-up");
    read_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "power-up: CTRL");
    known_idle = 1'b1;
    if (!keep_probe)
      stream_stop();
  endtask

  // STATUS.core_in_reset rises within 6 hclk cycles of the reset, so it is
  // read only after that and after the release
  task automatic wait_core_reset_done(string what);
    while (!rst_core_n || core_rst_left > 0 || core_pulse_req > 0 || hcyc < core_reset_hcyc + 8)
      @(negedge hclk);
    wait_status(S_CORE_RESET, 32'h0, 20, {what, ": STATUS.core_in_reset never fell"});
    enable_held = 1'b0;
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    for (int u = 0; u < MAX_UNSURE; u++)
      if (unsure_on[u])
        note($sformatf("set %0d macro %0d: no sample told the old word from the new one", unsure_set[u], unsure_macro[u]));
    note($sformatf("%0d predictions, %0d closed windows, %0d triggers, %0d masked triggers, %0d core resets, %0d fabric resets",
                   preds_seen, windows_seen, triggers_seen, masked_seen, core_resets, fabric_resets));
    if (pred_latency >= 0)
      $display("FIGURE pred_latency_cycles %0d", pred_latency);
    if (trig_latency >= 0)
      $display("FIGURE trigger_latency_cycles %0d", trig_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  // ==========================================================================
  // Shared checks
  // ==========================================================================

  // Every loaded set is used while running, so any table word that changed shows in a prediction
  task automatic check_table_by_traffic(int count, logic [15:0] win, logic [47:0] budget, string what);
    note($sformatf("%s: predictions over every set", what));
    stream_idx = count < sample_count ? sample_count - count : 0;
    enable(win, budget, what);
    stream(count, 10);
    disable_engine(what);
  endtask

  task automatic check_reset_values(string what);
    read_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": CTRL"});
    read_expect(A_WIN_LEN, 32'h0000_FFFF, 32'hFFFF_FFFF, {what, ": WIN_LEN"});
    read_expect(A_BUDGET_LO, 32'hFFFF_FFFF, 32'hFFFF_FFFF, {what, ": BUDGET_LO"});
    read_expect(A_BUDGET_HI, 32'h0000_FFFF, 32'hFFFF_FFFF, {what, ": BUDGET_HI"});
    read_expect(A_TBL_INDEX, 32'h0, 32'hFFFF_FFFF, {what, ": TBL_INDEX"});
    for (int i = 0; i < 4; i++)
      read_expect(A_TBL_DATA0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, {what, ": TBL_DATA"});
    read_expect(A_TBL_COMMIT, 32'h0, 32'hFFFF_FFFF, {what, ": TBL_COMMIT"});
    read_expect(A_PARAMS, {8'h0, 8'(LATENCY), 8'(MACROS), 8'(FEATURES)}, 32'hFFFF_FFFF, {what, ": PARAMS"});
    read_expect(A_STATUS, 32'h0, ~S_RUNNING & ~S_ACTIVE & ~S_TRIGGER, {what, ": STATUS"});
  endtask

  // Sticky trigger: set by any trigger, reads 0 within 8 hclk cycles of its W1C
  task automatic check_sticky_trigger(string what);
    int          ids [5];
    bit          cleared;
    wait_core(LATENCY + 4);
    wait_hclk(4);
    read_expect(A_STATUS, trig_sticky ? S_TRIGGER : 32'h0, S_TRIGGER, {what, ": sticky trigger before clear"});
    void'(issue(make_cmd(1'b1, A_STATUS, S_TRIGGER, R_OKAY)));
    for (int i = 0; i < 5; i++)
      ids[i] = issue(make_cmd(1'b0, A_STATUS, '0, R_OKAY));
    wait_done(ids[4]);
    cleared = 1'b0;
    for (int i = 0; i < 5; i++) begin
      if (!res_rdata[ids[i]][5])
        cleared = 1'b1;
      else if (cleared)
        fail($sformatf("%s: sticky trigger came back after reading 0 with no trigger", what));
    end
    if (res_rdata[ids[4]][5])
      fail($sformatf("DR-06 %s: sticky trigger still 1 more than 8 hclk cycles after its W1C", what));
    trig_sticky = 1'b0;
  endtask

  // ==========================================================================
  // Both resets
  // ==========================================================================

  // Read through a variable, because Verilator takes $realtime as whole ns
  // inside a product
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Clock periods in ps
  function automatic longint core_period_ps();
    return longint'(core_low_ps + core_high_ps);
  endfunction

  function automatic longint hclk_period_ps();
    return longint'(HCLK_PERIOD_NS * 1000.0);
  endfunction

  // First rising edge of each clock at or after a time, in ps
  function automatic longint core_rise_at(longint t);
    if (t <= core_low_ps)
      return core_low_ps;
    return core_low_ps + (t - core_low_ps + core_period_ps() - 1) / core_period_ps() * core_period_ps();
  endfunction

  function automatic longint hclk_rise_at(longint t);
    longint first;
    // hclk starts 0.2 ns after its phase and rises half a period later
    first = longint'(hclk_phase * 1000.0) + 200 + hclk_period_ps() / 2;
    if (t <= first)
      return first;
    return first + (t - first + hclk_period_ps() - 1) / hclk_period_ps() * hclk_period_ps();
  endfunction

  // rst_core_n is first sampled 0 at the clk_core edge given, for one cycle.
  // The request is made 100 ps before the falling edge that drives the port.
  task automatic core_pulse_at(longint rise);
    if (rise - core_low_ps - 100 <= now_ps()) begin
      fail("bench: rst_core_n pulse asked for too late");
      return;
    end
    #((rise - core_low_ps - 100 - now_ps()) / 1000.0);
    if (core_pulse_req > 0 || core_rst_left > 0)
      fail("bench: rst_core_n pulse asked for while another is pending");
    core_pulse_delay = 0;
    core_pulse_req = 1;
    #((rise - 1 - now_ps()) / 1000.0);
    if (rst_core_n !== 1'b0 || clk_core !== 1'b0)
      fail($sformatf("bench: rst_core_n not 0 before the clk_core edge at %0d ps", rise));
  endtask

  // hresetn is first sampled 0 at the hclk edge given, for one cycle
  task automatic fabric_pulse_at(longint rise);
    if (rise - hclk_period_ps() / 2 - 100 <= now_ps()) begin
      fail("bench: hresetn pulse asked for too late");
      return;
    end
    #((rise - hclk_period_ps() / 2 - 100 - now_ps()) / 1000.0);
    if (fab_hook_req > 0 || fab_rst_left > 0)
      fail("bench: hresetn pulse asked for while another is pending");
    fab_hook_delay = 0;
    fab_hook_req = 1;
    #((rise - 1 - now_ps()) / 1000.0);
    if (hresetn !== 1'b0 || hclk !== 1'b0)
      fail($sformatf("bench: hresetn not 0 before the hclk edge at %0d ps", rise));
  endtask

  // A commit of the word that the table already holds, so that its outcome
  // leaves every prediction unchanged. Returns the transfer id and the time
  // of its write edge, which is known in advance on an idle bus.
  task automatic commit_same_word(string what, output int id, output longint write_edge);
    int   s;
    int   macro;
    cmd_t c;
    do
      s = loaded_sets[rnd_range(0, loaded_sets.size() - 1)];
    while (unsure_slot(s) >= 0);
    macro = rnd_range(0, MACROS - 1);
    wait_not_busy(what);
    write_word_regs(s, macro, tbl_now[s][macro]);
    @(posedge hclk);
    expect_bus_idle(what);
    c = make_cmd(1'b1, A_TBL_COMMIT, 32'h0, R_ANY);
    c.gap = 2;
    id = issue(c);
    write_edge = now_ps() + hclk_period_ps() * (c.gap + 2);
  endtask

  // The write enters its data phase half an hclk cycle before the write
  // edge, unless hresetn has cut it by then
  task automatic expect_write_edge(int id, longint write_edge);
    wait ((perform_on && perform_cmd.id == id) || done_id >= id);
    if (done_id < id && now_ps() != write_edge - hclk_period_ps() / 2)
      fail($sformatf("bench: write edge of transfer %0d not at %0d ps", id, write_edge));
  endtask

  // STATUS once the compute reset is acknowledged. No commit was accepted
  // after the hresetn reset edge, so error must read 0 whatever the order of
  // the resets.
  task automatic check_error_after_resets(string what, output bit missed);
    logic [31:0] status;
    missed = 1'b0;
    wait_core_reset_done(what);
    wait_not_busy(what);
    read_status(status);
    if (status[4]) begin
      missed = 1'b1;
      fail($sformatf("%s: STATUS 0x%02h, error set after the hresetn reset edge with no commit since", what, status));
      ahb_write(A_STATUS, S_ERROR);
    end
  endtask

  // Power-up with hresetn before a one-cycle rst_core_n. Registers start at
  // zero in this bench, so each round first leaves the handshake in a state
  // that arbitrary power-up values can also give: a commit with a one-cycle
  // rst_core_n at a random offset from its write edge. A spacing of -1 puts
  // rst_core_n less than one clk_core cycle before the hresetn reset edge,
  // any other is the number of hclk cycles after it.
  task automatic check_power_up_spacings(int rounds);
    int     id;
    int     spacing;
    int     misses;
    bit     missed;
    longint write_edge;
    longint stale_edge;
    longint earliest;
    longint fabric_edge;
    longint core_edge;
    string  what;
    misses = 0;
    note($sformatf("power-up: hresetn, then rst_core_n, %0d rounds from a commit and rst_core_n in flight", rounds));
    for (int k = 0; k < rounds; k++) begin
      spacing = k % 17 - 1;
      if (spacing < 0)
        what = $sformatf("power-up round %0d, rst_core_n just before the hresetn reset edge", k);
      else
        what = $sformatf("power-up round %0d, rst_core_n %0d hclk cycles after hresetn", k, spacing);

      // stale handshake
      commit_same_word(what, id, write_edge);
      stale_edge = core_rise_at(write_edge + rnd_range(-6000, 2000));

      // hresetn, then rst_core_n at the spacing, clear of the stale pulse
      earliest = stale_edge + 3 * core_period_ps();
      if (earliest < write_edge)
        earliest = write_edge;
      fabric_edge = hclk_rise_at(earliest + hclk_period_ps() * rnd_range(0, 4));
      if (spacing < 0)
        core_edge = core_rise_at(fabric_edge - core_period_ps() + 1);
      else
        core_edge = core_rise_at(fabric_edge + hclk_period_ps() * spacing);
      fork
        expect_write_edge(id, write_edge);
        core_pulse_at(stale_edge);
        fabric_pulse_at(fabric_edge);
        core_pulse_at(core_edge);
      join
      wait_done(id);
      check_error_after_resets(what, missed);
      misses += int'(missed);
    end
    note($sformatf("power-up: STATUS.error set after hresetn in %0d of %0d rounds", misses, rounds));
  endtask

  // A commit met by both resets a few hclk cycles apart. hresetn cuts it
  // whichever reset comes first, so its outcome is never reported.
  task automatic check_commit_met_by_resets(bit fabric_first);
    int     id;
    int     misses;
    int     rounds;
    bit     missed;
    longint write_edge;
    longint core_edge;
    longint fabric_edge;
    string  what;
    misses = 0;
    rounds = 0;
    note($sformatf("commit met by %s", fabric_first ? "hresetn, then rst_core_n" : "rst_core_n, then hresetn"));
    for (int offset = 0; offset < (fabric_first ? 3 : 4); offset++) begin
      for (int spacing = 0; spacing < 6; spacing++) begin
        commit_same_word("commit and both resets", id, write_edge);
        if (fabric_first) begin
          what = $sformatf("commit, hresetn %0d hclk cycles after it, rst_core_n %0d hclk cycles later", offset + 1, spacing);
          fabric_edge = hclk_rise_at(write_edge + hclk_period_ps() * (offset + 1));
          core_edge = core_rise_at(fabric_edge + hclk_period_ps() * spacing);
        end else begin
          what = $sformatf("commit, rst_core_n %0d clk_core cycles after it, hresetn %0d hclk cycles later", offset, spacing + 1);
          core_edge = core_rise_at(write_edge + core_period_ps() * offset);
          fabric_edge = hclk_rise_at(core_edge + hclk_period_ps() * (spacing + 1));
        end
        fork
          expect_write_edge(id, write_edge);
          core_pulse_at(core_edge);
          fabric_pulse_at(fabric_edge);
        join
        wait_done(id);
        check_error_after_resets(what, missed);
        misses += int'(missed);
        rounds++;
      end
    end
    note($sformatf("commit met by both resets: STATUS.error set after hresetn in %0d of %0d rounds", misses, rounds));
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    real ratio;
    read_case($sformatf("workload_%0d", seed));
    power_up();
    load_table();

    enable(cfg_win(0), cfg_budget(0), "workload");
    wait_core(3);
    stream_start(0);
    wait_core(2);
    measure_on = 1'b1;
    while (samples_driven < longint'(sample_count) - 8)
      @(negedge clk_core);
    measure_on = 1'b0;
    stream_stop();
    wait_core(LATENCY + 2);
    ratio = real'(measure_preds) / real'(measure_last - measure_first + 1);
    note($sformatf("sustained part: %0d predictions in %0d cycles", measure_preds, measure_last - measure_first + 1));
    if (measure_last - measure_first + 1 < 2000)
      fail("bench: sustained part shorter than 2000 cycles");
    if (measure_preds != measure_last - measure_first + 1)
      fail($sformatf("throughput: %0d predictions in %0d sustained cycles", measure_preds, measure_last - measure_first + 1));
    $display("FIGURE samples_per_cycle %0.6f", ratio);
    $display("FIGURE workload_start_ns %0.3f", measure_start_ns);
    $display("FIGURE workload_end_ns %0.3f", measure_end_ns + LATENCY * core_period);
    disable_engine("workload");

    enable(cfg_win(1), cfg_budget(1), "workload, second configuration");
    stream(400, 15);
    disable_engine("workload, second configuration");
    check_sticky_trigger("workload");
  endtask

  // ==========================================================================
  // Test: window
  // ==========================================================================

  task automatic single_trigger(int offset, string what);
    stream_idx = int'(param_mem[P_POS_IDX]);
    wait_core(offset);
    stream(1, 0);
    check_sticky_trigger(what);
  endtask

  task automatic test_window();
    longint windows_before;
    read_case("mixed");
    power_up();
    load_table();

    // DR-06: one-sample windows, budget 0, triggers in consecutive cycles
    note("DR-06: one-sample windows with budget 0");
    enable(cfg_win(0), cfg_budget(0), "DR-06");
    stream(300, 0);
    check_sticky_trigger("DR-06 consecutive triggers");
    for (int k = 0; k < 4; k++)
      single_trigger(k * 3 + 1, "DR-06 single trigger");
    disable_engine("DR-06");

    note("window of 2, budget at its maximum");
    enable(cfg_win(1), cfg_budget(1), "window 2");
    stream(300, 20);
    disable_engine("window 2");
    enable(cfg_win(4), cfg_budget(4), "window 2, median budget");
    stream(300, 0);
    disable_engine("window 2, median budget");

    note("window of 65,536 over heavy samples, energy and budget above 2^40");
    windows_before = windows_seen;
    stream_lo = int'(param_mem[P_HEAVY_IDX]);
    stream_idx = stream_lo;
    enable(cfg_win(2), cfg_budget(2), "window 65536");
    stream(65536 + 200, 0);
    disable_engine("window 65536");
    stream_lo = 0;
    if (windows_seen != windows_before + 1)
      fail($sformatf("window 65536: %0d windows closed, expected 1", windows_seen - windows_before));

    enable(cfg_win(3), cfg_budget(3), "window 16");
    stream(400, 30);
    disable_engine("window 16");
    enable(cfg_win(6), cfg_budget(6), "window 7");
    stream(300, 5);
    disable_engine("window 7");
    check_sticky_trigger("window");
  endtask

  // ==========================================================================
  // Test: bubbles
  // ==========================================================================

  task automatic test_bubbles();
    read_case("extreme");
    power_up();
    load_table();
    for (int k = 0; k < 3; k++) begin
      enable(cfg_win(k), cfg_budget(k), "bubbles");
      stream(sample_count / 2, 10 + 25 * k);
      wait_core(rnd_range(0, 40));
      stream(sample_count / 2, 60);
      disable_engine("bubbles");
    end
    check_sticky_trigger("bubbles");
  endtask

  // ==========================================================================
  // Test: reset_core
  // ==========================================================================

  task automatic core_reset(int cycles);
    core_pulse_delay = 0;
    core_pulse_req = cycles;
    wait_core(cycles + 2);
  endtask

  // DR-04 (compute side): no sample after the release is accepted until the
  // enable is written again, and an enable write during the reset is lost
  task automatic check_dr04_core_restart();
    longint r;
    note("DR-01, DR-04: rst_core_n alone in mid-traffic, samples on every cycle after release");
    stream_start(0);
    wait_core(40);
    r = core_resets;
    core_pulse_delay = 0;
    core_pulse_req = 120;
    wait_status(S_CORE_RESET, S_CORE_RESET, 5, "DR-01 STATUS shows the compute domain in reset");
    wait_core(20);

    note("case 16: enable written while STATUS.core_in_reset is 1");
    read_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "case 16: CTRL held at 0 during rst_core_n");
    ahb_write(A_CTRL, 32'h1);
    read_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "case 16: CTRL after an enable write during rst_core_n");
    if (rst_core_n || core_resets != r + 1)
      fail("bench: the case 16 writes did not fall inside the reset");

    wait_core_reset_done("DR-04");
    read_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "DR-04: CTRL after rst_core_n");
    wait_core(200);
    enable(cfg_win(3), cfg_budget(3), "DR-04 enable written after rst_core_n");
    wait_core(200);
    stream_stop();
  endtask

  // DR-03: rst_core_n in a pause longer than 20 cycles, then a window from zero
  task automatic check_dr03_reset_in_pause();
    note("DR-03: rst_core_n in a pause of 30 cycles, mid-window");
    stream(7, 0);
    wait_core(30);
    core_reset(10);
    wait_core(4);
    if (pred_value !== '0 || win_energy !== '0)
      fail("DR-03: pred_value or win_energy not cleared by rst_core_n during a pause");
    wait_core_reset_done("DR-03");
    enable(cfg_win(3), cfg_budget(3), "DR-03 enable written after rst_core_n");
    stream(100, 0);
    wait_core(LATENCY + 2);
  endtask

  task automatic test_reset_core();
    logic [31:0] status;
    int          s;
    read_case("mixed");
    power_up();
    load_table();

    // DR-01: a refused commit leaves a word in the hold registers that must never land
    enable(cfg_win(3), cfg_budget(3), "reset_core");
    stream_start(0);
    commit_expect(loaded_sets[0], int'(alt_mem[1][131:128]), alt_mem[1][127:0], 1'b0, "DR-01 refused commit");
    stream_stop();
    check_dr04_core_restart();
    check_dr03_reset_in_pause();

    // DR-01 mid-load: rst_core_n while the table registers are written, engine idle
    enable(cfg_win(3), cfg_budget(3), "DR-01");
    stream_start(0);
    commit_expect(loaded_sets[1], int'(alt_mem[2][131:128]), alt_mem[2][127:0], 1'b0, "DR-01 refused commit");
    stream_stop();
    disable_engine("DR-01 mid-load");
    note("DR-01: rst_core_n alone in mid-load");
    stream_start(20);
    ahb_write(A_TBL_INDEX, {20'h0, alt_mem[3][131:128], 8'(loaded_sets[2])});
    ahb_write(A_TBL_DATA0, alt_mem[3][31:0]);
    core_reset(12);
    ahb_write(A_TBL_DATA0 + 12'd4, alt_mem[3][63:32]);
    ahb_write(A_TBL_DATA0 + 12'd8, alt_mem[3][95:64]);
    ahb_write(A_TBL_DATA0 + 12'd12, alt_mem[3][127:96]);
    wait_core_reset_done("DR-01 mid-load");
    ahb_write(A_TBL_COMMIT, 32'h0);
    wait_not_busy("DR-01 mid-load");
    read_expect(A_STATUS, 32'h0, S_ERROR, "DR-01 mid-load commit in IDLE");
    table_set_word(loaded_sets[2], int'(alt_mem[3][131:128]), alt_mem[3][127:0]);
    stream_stop();
    check_table_by_traffic(300, cfg_win(3), cfg_budget(3), "DR-01 after rst_core_n");

    // R2-3, R2-4: a rst_core_n pulse of one cycle during a commit
    for (int k = 0; k < 3; k++) begin
      cmd_t c;
      int   id;
      s = loaded_sets[3 + k];
      note($sformatf("R2-3/R2-4: one-cycle rst_core_n %0d cycles after a commit to set %0d", 4 * k, s));
      stream_start(30);
      wait_not_busy("R2-3");
      write_word_regs(s, int'(alt_mem[4 + k][131:128]), alt_mem[4 + k][127:0]);
      c = make_cmd(1'b1, A_TBL_COMMIT, 32'h0, R_OKAY);
      c.hook = HOOK_CORE_RESET;
      c.hook_delay = 4 * k;
      c.hook_width = 1;
      id = issue(c);
      wait_done(id);
      wait_status(S_BUSY, 32'h0, 30, "R2-3 commit busy must fall after a one-cycle rst_core_n");
      wait_core_reset_done("R2-3");
      read_status(status);
      if (k == 0 && !status[4])
        fail("R2-4: a commit cancelled by rst_core_n did not set STATUS.error");
      if (status[4]) begin
        table_unsure(s, int'(alt_mem[4 + k][131:128]), alt_mem[4 + k][127:0], "commit met rst_core_n");
        ahb_write(A_STATUS, S_ERROR);
      end else begin
        table_set_word(s, int'(alt_mem[4 + k][131:128]), alt_mem[4 + k][127:0]);
      end
      stream_stop();
      // no stuck state: the next commit is written
      commit_expect(loaded_sets[(4 + k) % loaded_sets.size()], int'(alt_mem[8 + k][131:128]), alt_mem[8 + k][127:0],
                    1'b1, "R2-3 next commit");
    end

    // STATUS[3]: a commit while the compute domain is in reset gets ERROR
    note("commit while the compute domain is in reset");
    core_pulse_delay = 0;
    core_pulse_req = 80;
    wait_status(S_CORE_RESET, S_CORE_RESET, 10, "STATUS[3] during rst_core_n");
    write_word_regs(loaded_sets[7], int'(alt_mem[12][131:128]), alt_mem[12][127:0]);
    ahb_write(A_TBL_COMMIT, 32'h0, R_ERROR);
    wait_core_reset_done("STATUS[3]");
    wait_not_busy("STATUS[3]");

    // commit met by rst_core_n, then hresetn
    check_commit_met_by_resets(1'b0);

    check_table_by_traffic(600, cfg_win(6), cfg_budget(6), "DR-01 no word changed without a commit");
    check_sticky_trigger("reset_core");
  endtask

  // ==========================================================================
  // Test: reset_fabric
  // ==========================================================================

  task automatic fabric_reset(int cycles, bit noise);
    fab_rst_noise = noise;
    fab_hook_delay = 0;
    fab_hook_req = cycles;
    while (fab_hook_req > 0 || fab_rst_left > 0 || !hresetn)
      @(negedge hclk);
    fab_rst_noise = 1'b0;
  endtask

  // DR-04 (fabric side): transfers whose address phase is the first cycle after hresetn
  task automatic check_dr04_fabric_first_transfer();
    int id_write;
    int id_read;
    note("DR-04: write and read in the first cycle after hresetn");
    ahb_write(A_WIN_LEN, 32'h0000_0777);
    fab_rst_left = 2;
    wait_hclk(1);
    id_write = issue(make_cmd(1'b1, A_WIN_LEN, 32'h0000_1234, R_OKAY));
    id_read = issue(make_cmd(1'b0, A_WIN_LEN, '0, R_OKAY));
    wait_done(id_read);
    if (res_resp[id_write] != R_OKAY || res_rdata[id_read] !== 32'h0000_1234)
      fail($sformatf("DR-04: write in the first cycle after hresetn lost (read back 0x%08h)", res_rdata[id_read]));
    fab_rst_left = 3;
    wait_hclk(1);
    id_read = issue(make_cmd(1'b0, A_WIN_LEN, '0, R_OKAY));
    wait_done(id_read);
    if (res_resp[id_read] != R_OKAY || res_rdata[id_read] !== 32'h0000_FFFF)
      fail($sformatf("DR-04: read in the first cycle after hresetn gave 0x%08h, expected the reset value", res_rdata[id_read]));
    fab_rst_left = 2;
    wait_hclk(1);
    tb_must_not = 1'b0;
    id_write = issue(make_cmd(1'b1, A_CTRL, 32'h1, R_OKAY));
    wait_done(id_write);
    wait_running("DR-04 enable in the first cycle after hresetn");
  endtask

  task automatic test_reset_fabric();
    cmd_t c;
    int   id;
    int   s;
    read_case("mixed");
    power_up();
    load_table();

    // DR-01: hresetn alone in mid-traffic, with a refused word in the hold registers
    enable(cfg_win(6), cfg_budget(6), "reset_fabric");
    stream_start(0);
    commit_expect(loaded_sets[0], int'(alt_mem[1][131:128]), alt_mem[1][127:0], 1'b0, "DR-01 refused commit");
    wait_core(50);
    note("DR-01: hresetn alone in mid-traffic");
    fabric_reset(3, 1'b1);
    check_reset_values("DR-01 after hresetn");
    wait_idle("DR-01 hresetn stops the engine");
    wait_core(LATENCY + 3);
    stream_stop();
    check_table_by_traffic(300, cfg_win(3), cfg_budget(3), "DR-01 after hresetn");

    // DR-04
    stream_start(10);
    check_dr04_fabric_first_transfer();
    wait_core(200);
    stream_stop();
    disable_engine("DR-04");

    // DR-01 mid-load: hresetn between table register writes
    note("DR-01: hresetn alone in mid-load");
    stream_start(25);
    ahb_write(A_TBL_INDEX, {20'h0, alt_mem[2][131:128], 8'(loaded_sets[1])});
    ahb_write(A_TBL_DATA0, alt_mem[2][31:0]);
    ahb_write(A_TBL_DATA0 + 12'd4, alt_mem[2][63:32]);
    fabric_reset(2, 1'b0);
    check_reset_values("DR-01 mid-load");
    stream_stop();

    // R2-2: hresetn during a commit writes the whole word or nothing
    for (int k = 0; k < 3; k++) begin
      s = loaded_sets[2 + k];
      note($sformatf("R2-2: hresetn %0d hclk cycles after a commit to set %0d", 2 * k, s));
      stream_start(30);
      wait_not_busy("R2-2");
      write_word_regs(s, int'(alt_mem[3 + k][131:128]), alt_mem[3 + k][127:0]);
      c = make_cmd(1'b1, A_TBL_COMMIT, 32'h0, R_OKAY);
      c.hook = HOOK_FABRIC_RESET;
      c.hook_delay = 2 * k;
      c.hook_width = 2;
      id = issue(c);
      wait_done(id);
      while (fab_hook_req > 0 || fab_rst_left > 0 || !hresetn)
        @(negedge hclk);
      table_unsure(s, int'(alt_mem[3 + k][131:128]), alt_mem[3 + k][127:0], "commit met hresetn");
      wait_not_busy("R2-2 after hresetn");
      read_expect(A_STATUS, 32'h0, S_ERROR | S_CORE_RESET, "R2-2 STATUS after hresetn");
      stream_stop();
      commit_expect(loaded_sets[(5 + k) % loaded_sets.size()], int'(alt_mem[8 + k][131:128]), alt_mem[8 + k][127:0],
                    1'b1, "R2-2 next commit");
    end
    check_table_by_traffic(600, cfg_win(3), cfg_budget(3), "R2-2 whole words only");

    // commit met by hresetn, then rst_core_n
    check_commit_met_by_resets(1'b1);

    // R2-1: hresetn right after the enable write
    for (int k = 0; k < 6; k++) begin
      note($sformatf("R2-1: hresetn %0d hclk cycles after the enable write", k % 2));
      set_config(cfg_win(0), cfg_budget(0));
      stream_start(0);
      wait_core(rnd_range(0, 7));
      tb_must_not = 1'b0;
      c = make_cmd(1'b1, A_CTRL, 32'h1, R_OKAY);
      c.hook = HOOK_FABRIC_RESET;
      c.hook_delay = k % 2;
      c.hook_width = 2;
      id = issue(c);
      wait_done(id);
      while (fab_hook_req > 0 || fab_rst_left > 0 || !hresetn)
        @(negedge hclk);
      wait_idle("R2-1 engine stops after hresetn");
      wait_core(LATENCY + 3);
      stream_stop();
    end
    // the configuration now in force is the reset value of WIN_LEN and BUDGET
    tb_must_not = 1'b0;
    ahb_write(A_CTRL, 32'h1);
    wait_running("R2-1 enable with reset configuration");
    stream(300, 0);
    disable_engine("R2-1");
    check_sticky_trigger("reset_fabric");
  endtask

  // ==========================================================================
  // Test: table_commit
  // ==========================================================================

  task automatic test_table_commit();
    int          ids [3];
    int          refused;
    int          written;
    logic [31:0] status;
    logic [31:0] data0;
    read_case("mixed");
    power_up();
    load_table();

    // IDLE: written, and DR-08: STATUS straight after a commit shows busy
    note("DR-08: STATUS read straight after a commit");
    wait_not_busy("DR-08");
    write_word_regs(loaded_sets[0], int'(alt_mem[1][131:128]), alt_mem[1][127:0]);
    ids[0] = issue(make_cmd(1'b1, A_TBL_COMMIT, 32'h0, R_OKAY));
    ids[1] = issue(make_cmd(1'b0, A_STATUS, '0, R_OKAY));
    wait_done(ids[1]);
    if (!res_rdata[ids[1]][2])
      fail("DR-08: STATUS read straight after TBL_COMMIT does not show busy");
    wait_not_busy("DR-08");
    read_expect(A_STATUS, 32'h0, S_ERROR, "commit in IDLE");
    table_set_word(loaded_sets[0], int'(alt_mem[1][131:128]), alt_mem[1][127:0]);

    // busy: table registers straight after a commit get ERROR and change nothing (R2-5)
    note("R2-5: table register writes straight after a commit");
    for (int k = 0; k < 3; k++) begin
      logic [11:0] addr;
      addr = k == 0 ? A_TBL_DATA0 : k == 1 ? A_TBL_INDEX : A_TBL_COMMIT;
      wait_not_busy("R2-5");
      write_word_regs(loaded_sets[1], int'(alt_mem[2 + k][131:128]), alt_mem[2 + k][127:0]);
      ids[0] = issue(make_cmd(1'b1, A_TBL_COMMIT, 32'h0, R_OKAY));
      ids[1] = issue(make_cmd(1'b1, addr, 32'h0000_0013, R_ERROR));
      wait_done(ids[1]);
      wait_not_busy("R2-5");
      table_set_word(loaded_sets[1], int'(alt_mem[2 + k][131:128]), alt_mem[2 + k][127:0]);
      read_expect(A_TBL_DATA0, alt_mem[2 + k][31:0], 32'hFFFF_FFFF, "R2-5 TBL_DATA0 unchanged by a write while busy");
      read_expect(A_TBL_INDEX, {20'h0, alt_mem[2 + k][131:128], 8'(loaded_sets[1])}, 32'hFFFF_FFFF,
                  "R2-5 TBL_INDEX unchanged by a write while busy");
      read_expect(A_STATUS, 32'h0, S_ERROR, "R2-5 no refused commit");
    end

    // RUNNING: refused
    note("commit while RUNNING");
    enable(cfg_win(3), cfg_budget(3), "commit while RUNNING");
    stream_start(0);
    commit_expect(loaded_sets[2], int'(alt_mem[5][131:128]), alt_mem[5][127:0], 1'b0, "commit while RUNNING");
    wait_core(100);

    // DR-02: disable and commit back to back under traffic
    refused = 0;
    written = 0;
    for (int k = 0; k < 6; k++) begin
      cmd_t c;
      int   s;
      int   macro;
      s = loaded_sets[(3 + k) % loaded_sets.size()];
      macro = int'(alt_mem[6 + k][131:128]);
      note($sformatf("DR-02: disable and commit %0d hclk cycles apart", 2 * k));
      wait_not_busy("DR-02");
      write_word_regs(s, macro, alt_mem[6 + k][127:0]);
      tb_must_accept = 1'b0;
      ids[0] = issue(make_cmd(1'b1, A_CTRL, 32'h0, R_OKAY));
      c = make_cmd(1'b1, A_TBL_COMMIT, 32'h0, R_OKAY);
      c.gap = 2 * k;
      ids[1] = issue(c);
      wait_done(ids[1]);
      wait_not_busy("DR-02");
      read_status(status);
      if (status[4]) begin
        refused++;
        ahb_write(A_STATUS, S_ERROR);
      end else begin
        written++;
        table_set_word(s, macro, alt_mem[6 + k][127:0]);
      end
      if (k == 0 && !status[4])
        fail("DR-02: a commit straight behind the disable write, with samples in flight, was written (DRAINING must refuse)");
      wait_idle("DR-02");
      wait_core(LATENCY + 3);
      enable(cfg_win(3 + k % 2), cfg_budget(3 + k % 2), "DR-02 traffic after the commit");
      wait_core(200);
    end
    note($sformatf("DR-02: %0d commits refused, %0d written", refused, written));
    stream_stop();
    disable_engine("DR-02");

    // compute domain in reset: ERROR while STATUS[3]
    note("commit while the compute domain is in reset");
    core_pulse_delay = 0;
    core_pulse_req = 80;
    wait_status(S_CORE_RESET, S_CORE_RESET, 10, "STATUS[3] during rst_core_n");
    ahb_write(A_TBL_COMMIT, 32'h0, R_ERROR);
    wait_core_reset_done("commit during rst_core_n");
    wait_not_busy("commit during rst_core_n");
    read_expect(A_STATUS, 32'h0, S_ERROR, "commit with ERROR sets no error bit");

    check_table_by_traffic(600, cfg_win(6), cfg_budget(6), "table after commits");
    check_sticky_trigger("table_commit");
  endtask

  // ==========================================================================
  // Test: enable
  // ==========================================================================

  // DR-05: disable, reprogram and enable back to back while samples are in flight
  task automatic check_dr05_reprogram_in_flight(int from_cfg, int to_cfg, bit early);
    int ids [5];
    note($sformatf("DR-05: configuration %0d to %0d, %s", from_cfg, to_cfg,
                   early ? "written before the disable" : "written between disable and enable"));
    enable(cfg_win(from_cfg), cfg_budget(from_cfg), "DR-05");
    stream_start(0);
    wait_core(rnd_range(20, 60));
    if (early)
      set_config(cfg_win(to_cfg), cfg_budget(to_cfg));
    wait_hclk(rnd_range(0, 3));
    tb_must_accept = 1'b0;
    ids[0] = issue(make_cmd(1'b1, A_CTRL, 32'h0, R_OKAY));
    if (!early) begin
      ids[1] = issue(make_cmd(1'b1, A_WIN_LEN, {16'h0, cfg_win(to_cfg)}, R_OKAY));
      ids[2] = issue(make_cmd(1'b1, A_BUDGET_LO, cfg_budget(to_cfg)[31:0], R_OKAY));
      ids[3] = issue(make_cmd(1'b1, A_BUDGET_HI, {16'h0, cfg_budget(to_cfg)[47:32]}, R_OKAY));
    end
    ids[4] = issue(make_cmd(1'b1, A_CTRL, 32'h1, R_OKAY));
    tb_must_not = 1'b0;
    wait_done(ids[4]);
    wait_running("DR-05");
    wait_core(150);
    stream_stop();
  endtask

  task automatic test_enable();
    int ids [3];
    read_case("mixed");
    power_up();
    load_table();

    // enable and disable under traffic
    for (int k = 0; k < 6; k++) begin
      int cfg;
      cfg = rnd_range(0, 7);
      if (cfg == 2 || cfg == 5)
        cfg = 3;
      stream_start(rnd_range(0, 30));
      wait_core(rnd_range(0, 30));
      enable(cfg_win(cfg), cfg_budget(cfg), "enable under traffic");
      wait_core(rnd_range(50, 250));
      disable_engine("disable under traffic");
      stream_stop();
    end

    check_dr05_reprogram_in_flight(0, 5, 1'b1);
    check_dr05_reprogram_in_flight(5, 0, 1'b1);
    check_dr05_reprogram_in_flight(0, 1, 1'b0);
    check_dr05_reprogram_in_flight(1, 0, 1'b0);
    check_dr05_reprogram_in_flight(0, 5, 1'b0);
    disable_engine("DR-05");

    // R2-1: BUDGET written straight after the enable write is not in force
    note("R2-1: BUDGET write straight after the enable write");
    set_config(cfg_win(0), cfg_budget(0));
    tb_must_not = 1'b0;
    ids[0] = issue(make_cmd(1'b1, A_CTRL, 32'h1, R_OKAY));
    ids[1] = issue(make_cmd(1'b1, A_BUDGET_LO, 32'hFFFF_FFFF, R_OKAY));
    ids[2] = issue(make_cmd(1'b1, A_BUDGET_HI, 32'h0000_FFFF, R_OKAY));
    wait_done(ids[2]);
    wait_running("R2-1");
    stream(200, 0);
    if (trig_sticky == 1'b0)
      fail("R2-1: no trigger with budget 0 in force");
    disable_engine("R2-1");
    enable(cfg_win(0), 48'hFFFF_FFFF_FFFF, "R2-1 budget at the next enable");
    stream(200, 0);
    disable_engine("R2-1");

    // an enable write while enabled reloads nothing
    note("enable written again while RUNNING");
    enable(cfg_win(7), cfg_budget(7), "second enable write");
    stream_start(0);
    wait_core(100);
    set_config(cfg_win(0), cfg_budget(0));
    ahb_write(A_CTRL, 32'h1);
    wait_core(300);
    note("rst_core_n stops the engine, and the next enable write loads the configuration written since");
    core_pulse_delay = 0;
    core_pulse_req = 3;
    wait_core_reset_done("rst_core_n while RUNNING");
    read_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after rst_core_n while RUNNING");
    wait_core(100);
    tb_must_not = 1'b0;
    ahb_write(A_CTRL, 32'h1);
    wait_running("enable written after rst_core_n");
    wait_core(300);
    stream_stop();
    disable_engine("enable written after rst_core_n");
    check_sticky_trigger("enable");
  endtask

  // ==========================================================================
  // Test: all_sets
  // ==========================================================================

  // Every set holds its own entry, so a memory address bit that is stuck
  // merges two sets, and the selects rotate so that every selector takes
  // every channel and every pair code
  task automatic test_all_sets();
    read_case("all_sets");
    power_up();
    load_table();
    enable(cfg_win(0), cfg_budget(0), "all_sets");
    stream(sample_count, 0);
    disable_engine("all_sets");
    enable(cfg_win(1), cfg_budget(1), "all_sets, one-sample windows");
    stream(sample_count, 25);
    disable_engine("all_sets, one-sample windows");
    check_sticky_trigger("all_sets");
  endtask

  // ==========================================================================
  // Test: trigger
  // ==========================================================================

  // Case 15: a W1C of the trigger while the clear before it is still in its
  // handshake clears again, so a trigger between the two writes is cleared.
  // The stream stops at a sweep of offsets around the two writes.
  task automatic check_clear_in_progress();
    int          ids [2];
    int          needed;
    cmd_t        c;
    logic [31:0] status;
    note("case 15: second W1C of the trigger while the first clear is in progress");
    needed = 0;
    enable(16'h0, 48'h0, "clear in progress");
    for (int d = 0; d < 12; d++) begin
      stream_start(0);
      wait_core(30);
      ids[0] = issue(make_cmd(1'b1, A_STATUS, S_TRIGGER, R_OKAY));
      c = make_cmd(1'b1, A_STATUS, S_TRIGGER, R_OKAY);
      c.gap = 2;
      ids[1] = issue(c);
      wait_core(d);
      stream_stop();
      wait_done(ids[1]);
      wait_hclk(16);
      read_status(status);
      if (last_trig_port <= clear_edge[1] - 2) begin
        if (last_trig_port >= clear_edge[0] + 5)
          needed++;
        if (status[5])
          fail($sformatf("case 15: sticky trigger still 1 at 16 hclk cycles after a second W1C (last trigger %0d, W1C edges after cycles %0d and %0d)",
                         last_trig_port, clear_edge[0], clear_edge[1]));
      end else begin
        ahb_write(A_STATUS, S_TRIGGER);
        wait_hclk(8);
        read_expect(A_STATUS, 32'h0, S_TRIGGER, "case 15: W1C with no trigger near");
      end
      trig_sticky = 1'b0;
    end
    disable_engine("clear in progress");
    note($sformatf("case 15: %0d of 12 offsets put a trigger between the first clear and the second W1C", needed));
    if (needed == 0)
      fail("bench: no trigger fell between a first clear and the second W1C");
  endtask

  // hresetn first sampled 0 at the write edge of a W1C cuts it, and one cycle
  // later it does not
  task automatic check_clear_cut_by_reset();
    cmd_t c;
    for (int k = 0; k < 2; k++) begin
      note($sformatf("hresetn %0d hclk cycles after the write edge of a trigger W1C", k));
      enable(16'h0, 48'h0, "clear and hresetn");
      stream(8, 0);
      disable_engine("clear and hresetn");
      wait_hclk(4);
      read_expect(A_STATUS, S_TRIGGER, S_TRIGGER, "sticky trigger before W1C and hresetn");
      c = make_cmd(1'b1, A_WIN_LEN, 32'h0000_0123, R_OKAY);
      c.hook = HOOK_FABRIC_RESET;
      c.hook_delay = 1 + k;
      c.hook_width = 2;
      void'(issue(c));
      void'(issue(make_cmd(1'b1, A_STATUS, S_TRIGGER, R_ANY)));
      while (fab_hook_req > 0 || fab_rst_left > 0 || !hresetn || cmd_queue.size() > 0)
        @(negedge hclk);
      wait_hclk(8);
      if (k == 0) begin
        read_expect(A_STATUS, S_TRIGGER, S_TRIGGER, "W1C cut by hresetn at its write edge cleared the sticky trigger");
        ahb_write(A_STATUS, S_TRIGGER);
        wait_hclk(8);
      end
      read_expect(A_STATUS, 32'h0, S_TRIGGER, "sticky trigger after W1C");
      trig_sticky = 1'b0;
    end
  endtask

  task automatic test_trigger();
    read_case("trigger");
    power_up();
    load_table();

    // budget compare at every bit, with one-sample windows of exact predictions
    note("budget bits");
    for (int k = 0; P_CFG + k <= MAX_PARAMS && param_mem[P_CFG + k] != '0; k++) begin
      enable(cfg_win(k), cfg_budget(k), $sformatf("budget 0x%012h", cfg_budget(k)));
      stream(4, 0);
      disable_engine("budget bits");
    end

    check_clear_in_progress();
    check_clear_cut_by_reset();
    check_sticky_trigger("trigger");
  endtask

  // ==========================================================================
  // Test: power_up
  // ==========================================================================

  // The probe is valid in every cycle from time zero. No sample may be
  // accepted, and every output stays 0, until the enable write that follows
  // STATUS.core_in_reset reading 0.
  task automatic test_power_up();
    read_case("mixed");
    power_up(1'b1);
    load_table();
    wait_core(200);
    if (preds_seen != 0)
      fail("power-up: predictions before the first enable write");

    note("first enable write after power-up, probe still valid in every cycle");
    enable(cfg_win(3), cfg_budget(3), "power-up");
    wait_core(600);
    stream_stop();
    disable_engine("power-up");
    if (preds_seen < 500)
      fail($sformatf("power-up: %0d predictions after the enable write, expected 500 or more", preds_seen));

    // hresetn and rst_core_n, 4 rounds at each spacing
    check_power_up_spacings(68);
    check_sticky_trigger("power_up");
  endtask

  // ==========================================================================
  // Test: trigger_mask
  // ==========================================================================

  // The bus must be idle, so that a transfer issued now takes the next address phase
  function automatic void expect_bus_idle(string what);
    if (cmd_queue.size() != 0 || a_on || d_on)
      fail($sformatf("bench: %s: bus not idle", what));
  endfunction

  // CTRL read whose address phase is the first hclk cycle after rst_core_n
  // rises. The enable is held at 0 by then, and trig_mask keeps its value.
  task automatic core_reset_first_read(string what);
    int id;
    while (rst_core_n)
      @(negedge clk_core);
    @(posedge rst_core_n);
    expect_bus_idle(what);
    id = issue(make_cmd(1'b0, A_CTRL, '0, R_OKAY));
    wait_done(id);
    if (res_rdata[id] !== ctrl_value())
      fail($sformatf("%s: CTRL 0x%08h in the first hclk cycle after rst_core_n, expected 0x%08h",
                     what, res_rdata[id], ctrl_value()));
  endtask

  // CTRL read queued while hresetn is 0, so that its address phase is the
  // first hclk cycle after the release. CTRL then reads 0, trig_mask included.
  task automatic fabric_reset_first_read(string what);
    int id;
    while (hresetn)
      @(negedge hclk);
    expect_bus_idle(what);
    id = issue(make_cmd(1'b0, A_CTRL, '0, R_OKAY));
    wait_done(id);
    if (res_resp[id] != R_OKAY || res_rdata[id] !== 32'h0)
      fail($sformatf("%s: CTRL 0x%08h in the first hclk cycle after hresetn, expected 0", what, res_rdata[id]));
  endtask

  // hresetn is released first and rst_core_n 40 clk_core cycles after time
  // zero, each followed by a CTRL read in the first hclk cycle
  task automatic power_up_first_reads();
    fabric_reset_first_read("power-up");
    if (rst_core_n)
      fail("bench: rst_core_n released before hresetn");
    core_reset_first_read("power-up");
    power_up();
  endtask

  task automatic mask_windows(int cfg, bit trig_mask, string what);
    stream_idx = 0;
    enable(cfg_win(cfg), cfg_budget(cfg), what, trig_mask);
    read_expect(A_CTRL, ctrl_value(), 32'hFFFF_FFFF, {what, ": CTRL after the enable write"});
    stream(300, 10);
    disable_engine(what, trig_mask);
    read_expect(A_CTRL, ctrl_value(), 32'hFFFF_FFFF, {what, ": CTRL after the disable write"});
  endtask

  // Port triggers (trig_mask 0 taken) or masked ones seen over some cycles
  task automatic expect_triggers(bit masked, int cycles, string what);
    longint seen_before;
    seen_before = masked ? masked_seen : triggers_seen;
    wait_core(cycles);
    if ((masked ? masked_seen : triggers_seen) == seen_before)
      fail($sformatf("bench: %s: no %s trigger in %0d cycles", what, masked ? "masked" : "port", cycles));
  endtask

  // A write while RUNNING changes the value read back at once, and the port
  // follows the mask taken at the start until the next start. Each start
  // takes bit 1 of its own enable write, whatever CTRL read before it.
  task automatic check_mask_write_while_running();
    note("trig_mask written while RUNNING");
    stream_idx = 0;
    enable(cfg_win(0), cfg_budget(0), "trig_mask 0 taken", 1'b0);
    stream_start(0);
    wait_core(60);
    ahb_write(A_CTRL, 32'h3);
    read_expect(A_CTRL, 32'h3, 32'hFFFF_FFFF, "trig_mask written 1 while RUNNING: CTRL");
    expect_triggers(1'b0, 200, "trig_mask written 1 while RUNNING");

    tb_must_accept = 1'b0;
    ahb_write(A_CTRL, 32'h2);
    read_expect(A_CTRL, 32'h2, 32'hFFFF_FFFF, "disable write with trig_mask 1: CTRL");
    wait_idle("disable write with trig_mask 1");
    wait_core(LATENCY + 3);
    tb_must_not = 1'b0;
    ahb_write(A_CTRL, 32'h1);
    wait_running("enable write with trig_mask 0 after CTRL read 2");
    read_expect(A_CTRL, 32'h1, 32'hFFFF_FFFF, "enable write with trig_mask 0: CTRL");
    expect_triggers(1'b0, 200, "enable write with trig_mask 0 after CTRL read 2");
    disable_engine("trig_mask 0 taken");

    enable(cfg_win(0), cfg_budget(0), "trig_mask 1 taken", 1'b1);
    wait_core(60);
    ahb_write(A_CTRL, 32'h1);
    read_expect(A_CTRL, 32'h1, 32'hFFFF_FFFF, "trig_mask written 0 while RUNNING: CTRL");
    expect_triggers(1'b1, 200, "trig_mask written 0 while RUNNING");
    ahb_write(A_CTRL, 32'h3);
    ahb_write(A_CTRL, 32'h1);
    expect_triggers(1'b1, 200, "enable written again while RUNNING");
    stream_stop();
    disable_engine("trig_mask 1 taken");
  endtask

  // Disable and enable back to back with samples in flight: the samples of
  // the old start keep its mask
  task automatic check_mask_in_flight(bit from_mask, bit to_mask);
    int ids [2];
    note($sformatf("trig_mask %0b to %0b, disable and enable back to back with samples in flight", from_mask, to_mask));
    enable(cfg_win(0), cfg_budget(0), "mask in flight", from_mask);
    stream_start(0);
    wait_core(rnd_range(20, 60));
    wait_hclk(rnd_range(0, 3));
    tb_must_accept = 1'b0;
    ids[0] = issue(make_cmd(1'b1, A_CTRL, {30'h0, from_mask, 1'b0}, R_OKAY));
    ids[1] = issue(make_cmd(1'b1, A_CTRL, {30'h0, to_mask, 1'b1}, R_OKAY));
    tb_must_not = 1'b0;
    wait_done(ids[1]);
    wait_running("mask in flight");
    expect_triggers(to_mask, 150, "mask in flight");
    stream_stop();
    disable_engine("mask in flight");
  endtask

  // rst_core_n alone with trig_mask 1 taken: the port stays 0, CTRL keeps
  // trig_mask, and the next start takes the mask of its own enable write
  task automatic check_mask_core_reset(bit next_mask);
    note($sformatf("rst_core_n alone in mid-traffic with trig_mask 1, next start with trig_mask %0b", next_mask));
    stream_idx = 0;
    enable(cfg_win(0), cfg_budget(0), "rst_core_n with trig_mask 1", 1'b1);
    stream_start(0);
    expect_triggers(1'b1, 100, "before rst_core_n");
    core_pulse_delay = 0;
    core_pulse_req = 40;
    core_reset_first_read("rst_core_n with trig_mask 1");
    wait_core_reset_done("rst_core_n with trig_mask 1");
    read_expect(A_CTRL, 32'h2, 32'hFFFF_FFFF, "CTRL after rst_core_n with trig_mask 1");
    check_sticky_trigger("rst_core_n with trig_mask 1");
    wait_core(50);
    tb_must_not = 1'b0;
    ahb_write(A_CTRL, {30'h0, next_mask, 1'b1});
    wait_running("enable write after rst_core_n");
    read_expect(A_CTRL, {30'h0, next_mask, 1'b1}, 32'hFFFF_FFFF, "CTRL after the enable write that follows rst_core_n");
    expect_triggers(next_mask, 200, "start after rst_core_n");
    stream_stop();
    disable_engine("start after rst_core_n");
  endtask

  // hresetn alone with trig_mask 1 taken: CTRL reads 0, the samples that
  // drain keep the mask, and the next start takes the mask of its own write
  task automatic check_mask_fabric_reset();
    longint seen_before;
    note("hresetn alone in mid-traffic with trig_mask 1");
    stream_idx = 0;
    enable(cfg_win(0), cfg_budget(0), "hresetn with trig_mask 1", 1'b1);
    stream_start(0);
    wait_core(100);
    seen_before = masked_seen;
    fab_rst_left = 3;
    fabric_reset_first_read("hresetn with trig_mask 1");
    check_reset_values("after hresetn with trig_mask 1");
    wait_idle("hresetn with trig_mask 1");
    wait_core(LATENCY + 3);
    if (masked_seen == seen_before)
      fail("bench: no masked trigger around hresetn");

    enable(cfg_win(0), cfg_budget(0), "trig_mask 0 after hresetn", 1'b0);
    expect_triggers(1'b0, 200, "trig_mask 0 after hresetn");
    disable_engine("trig_mask 0 after hresetn");
    enable(cfg_win(0), cfg_budget(0), "trig_mask 1 after hresetn", 1'b1);
    expect_triggers(1'b1, 200, "trig_mask 1 after hresetn");
    disable_engine("trig_mask 1 after hresetn");

    // hresetn right after an enable write with trig_mask 1: a start, if any, is masked
    for (int k = 0; k < 2; k++) begin
      cmd_t c;
      int   id;
      note($sformatf("hresetn %0d hclk cycles after an enable write with trig_mask 1", k));
      set_config(cfg_win(0), cfg_budget(0));
      tb_must_not = 1'b0;
      c = make_cmd(1'b1, A_CTRL, 32'h3, R_OKAY);
      c.hook = HOOK_FABRIC_RESET;
      c.hook_delay = k;
      c.hook_width = 2;
      id = issue(c);
      wait_done(id);
      fabric_reset_first_read("hresetn after an enable write with trig_mask 1");
      wait_idle("hresetn after an enable write with trig_mask 1");
      wait_core(LATENCY + 3);
    end
    stream_stop();
  endtask

  task automatic test_trigger_mask();
    read_case("mixed");

    // rst_core_n held from time zero until after hresetn has ended
    core_rst_left = 40;
    power_up_first_reads();
    load_table();

    // mask 1: the port stays 0 and the rest is unchanged
    note("trig_mask 1: windows of 16 and of 2 samples, and one-sample windows with budget 0");
    mask_windows(3, 1'b1, "trig_mask 1, window 16");
    mask_windows(4, 1'b1, "trig_mask 1, window 2");
    mask_windows(0, 1'b1, "trig_mask 1, window 1");
    check_sticky_trigger("trig_mask 1");
    if (masked_seen == masked_closing)
      fail("bench: no masked trigger in mid-window");
    if (masked_closing == 0)
      fail("bench: no masked trigger on a closing sample");
    enable(cfg_win(0), cfg_budget(0), "trig_mask 1, single triggers", 1'b1);
    for (int k = 0; k < 3; k++)
      single_trigger(k * 3 + 1, "STATUS.trigger after a single masked trigger");
    disable_engine("trig_mask 1, single triggers", 1'b1);

    // mask 0: as release 1.1, with the same samples
    note("trig_mask 0: the same windows");
    mask_windows(3, 1'b0, "trig_mask 0, window 16");
    mask_windows(4, 1'b0, "trig_mask 0, window 2");
    mask_windows(0, 1'b0, "trig_mask 0, window 1");
    check_sticky_trigger("trig_mask 0");
    if (triggers_seen == 0 || trig_latency != LATENCY)
      fail($sformatf("trig_mask 0: %0d triggers on the port, latency %0d, expected %0d",
                     triggers_seen, trig_latency, LATENCY));

    check_mask_write_while_running();
    check_mask_in_flight(1'b0, 1'b1);
    check_mask_in_flight(1'b1, 1'b0);
    check_mask_core_reset(1'b0);
    check_mask_core_reset(1'b1);
    check_mask_fabric_reset();
    check_sticky_trigger("trigger_mask");
  endtask

  // ==========================================================================
  // Test: ahb_errors
  // ==========================================================================

  task automatic test_ahb_errors();
    int           count;
    int           ids [$];
    logic [127:0] rows [$];
    cmd_t         c;
    logic [127:0] row;
    for (int i = 0; i <= MAX_ACCESS; i++)
      access_mem[i] = '0;
    $readmemh({CASE_DIR, "ahb_list.hex"}, access_mem);
    count = int'(access_mem[0]);
    if (count < 10 || count > MAX_ACCESS)
      fail("ahb_errors: access list missing or malformed");
    power_up();
    check_reset_values("reset values");
    for (int i = 1; i <= count + 1; i++) begin
      row = i <= count ? access_mem[i] : {4'd1, 124'h0};
      if (row[127:124] == 4'd1) begin
        foreach (ids[j]) begin
          wait_done(ids[j]);
          if (rows[j][98] && (res_rdata[ids[j]] & rows[j][31:0]) !== (rows[j][63:32] & rows[j][31:0]))
            fail($sformatf("access list: read 0x%03h gave 0x%08h, expected 0x%08h", rows[j][111:100],
                           res_rdata[ids[j]], rows[j][63:32]));
        end
        ids.delete();
        rows.delete();
        wait_not_busy("access list");
        continue;
      end
      c = make_cmd(row[122], row[111:100], row[95:64], row[99] ? R_ERROR : R_OKAY);
      c.hsel = row[123];
      c.trans = row[121:120];
      c.size = row[118:116];
      c.gap = int'(row[115:112]);
      if (!c.hsel)
        c.exp_resp = R_OKAY;
      ids.push_back(issue(c));
      rows.push_back(row);
    end
    note($sformatf("%0d accesses of the list played", count));
    read_expect(A_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS at the end of the access list");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    real limit_ns;
    init_state();
    #0.001;
    note($sformatf("seed %0d, clk_core %0.3f ns, hclk %0.3f ns from %0.3f ns", seed, core_period, HCLK_PERIOD_NS, hclk_phase + 0.2));
    limit_ns = test_name == "window" || test_name == "all_sets" ? 400_000.0 : 150_000.0;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
        finish_run();
      end
    join_none
    case (test_name)
      "workload":     test_workload();
      "window":       test_window();
      "bubbles":      test_bubbles();
      "reset_core":   test_reset_core();
      "reset_fabric": test_reset_fabric();
      "table_commit": test_table_commit();
      "enable":       test_enable();
      "ahb_errors":   test_ahb_errors();
      "all_sets":     test_all_sets();
      "trigger":      test_trigger();
      "power_up":     test_power_up();
      "trigger_mask": test_trigger_mask();
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_core(LATENCY + 4);
    finish_run();
  end

endmodule
