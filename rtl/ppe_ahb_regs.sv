// ----------------------------------------------------------------------------
// ppe_ahb_regs.sv        AHB-Lite slave and control registers
// ----------------------------------------------------------------------------

module ppe_ahb_regs
  import ppe_pkg::*;
(
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  // Bit 0 only tells SEQ from NONSEQ and IDLE from BUSY.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]           ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  input  logic                 commit_busy,
  input  logic                 core_in_reset,
  input  logic                 error_set,
  input  logic                 state_running,
  input  logic                 state_active,
  input  logic                 trig_level,
  input  logic                 trig_clear_ack,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,
  output logic                 ctrl_enable,
  output logic [WIN_LEN_W-1:0] hold_win_len_m1,
  output logic [ENERGY_W-1:0]  hold_budget,
  output logic                 hold_trig_mask,
  output logic                 commit_start,
  output logic [MACRO_W-1:0]   commit_macro,
  output logic [SET_W-1:0]     commit_index,
  output logic [WORD_W-1:0]    commit_data,
  output logic                 trig_clear_req
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0] ADDR_CTRL       = 10'h000;
  localparam logic [9:0] ADDR_STATUS     = 10'h001;
  localparam logic [9:0] ADDR_WIN_LEN    = 10'h002;
  localparam logic [9:0] ADDR_BUDGET_LO  = 10'h003;
  localparam logic [9:0] ADDR_BUDGET_HI  = 10'h004;
  localparam logic [9:0] ADDR_TBL_INDEX  = 10'h005;
  localparam logic [9:0] ADDR_TBL_DATA0  = 10'h006;
  localparam logic [9:0] ADDR_TBL_DATA1  = 10'h007;
  localparam logic [9:0] ADDR_TBL_DATA2  = 10'h008;
  localparam logic [9:0] ADDR_TBL_DATA3  = 10'h009;
  localparam logic [9:0] ADDR_TBL_COMMIT = 10'h00A;
  localparam logic [9:0] ADDR_PARAMS     = 10'h00B;

  // Probe in to trigger out, in clk_core cycles
  localparam int LATENCY = 9;

  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'(LATENCY), 8'(MACROS), 8'(FEATURES)};

  localparam int INDEX_W = MACRO_W + SET_W;

  // --------------------------------------------------------------------------
  // Crossings from clk_core
  // --------------------------------------------------------------------------

  logic running_sync;
  logic active_sync;
  logic trig_sync;
  logic trig_clear_ack_sync;

  ppe_sync u_running_sync (
    .clk      (hclk),
    .data_in  (state_running),
    .data_out (running_sync)
  );

  ppe_sync u_active_sync (
    .clk      (hclk),
    .data_in  (state_active),
    .data_out (active_sync)
  );

  ppe_sync u_trig_sync (
    .clk      (hclk),
    .data_in  (trig_level),
    .data_out (trig_sync)
  );

  ppe_sync u_trig_clear_ack_sync (
    .clk      (hclk),
    .data_in  (trig_clear_ack),
    .data_out (trig_clear_ack_sync)
  );

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  // Every transfer gets one wait state. Its write, read data and response are
  // decided at the end of that cycle, when the effect of the transfer before
  // it, including a commit's busy, is already stored.
  logic       transfer;
  logic       data_phase;
  logic [9:0] address;
  logic       write;
  logic       size_or_align_bad;

  assign transfer   = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign data_phase = ~ahb_hreadyout & ~ahb_hresp;

  always_ff @(posedge hclk) begin
    if (transfer) begin
      address           <= ahb_haddr[11:2];
      write             <= ahb_hwrite;
      size_or_align_bad <= (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic hit_ctrl;
  logic hit_status;
  logic hit_win_len;
  logic hit_budget_lo;
  logic hit_budget_hi;
  logic hit_index;
  logic hit_data;
  logic hit_commit;
  logic hit_params;
  logic mapped;
  logic table_write_access;
  logic refuse_access;
  logic index_bad;
  logic refuse;
  logic done_write;
  logic done_read;
  logic index_write;

  assign hit_ctrl      = address == ADDR_CTRL;
  assign hit_status    = address == ADDR_STATUS;
  assign hit_win_len   = address == ADDR_WIN_LEN;
  assign hit_budget_lo = address == ADDR_BUDGET_LO;
  assign hit_budget_hi = address == ADDR_BUDGET_HI;
  assign hit_index     = address == ADDR_TBL_INDEX;
  assign hit_data      = (address >= ADDR_TBL_DATA0) & (address <= ADDR_TBL_DATA3);
  assign hit_commit    = address == ADDR_TBL_COMMIT;
  assign hit_params    = address == ADDR_PARAMS;
  assign mapped        = address <= ADDR_PARAMS;

  assign table_write_access = write & (hit_index | hit_data | hit_commit);

  assign refuse_access = size_or_align_bad
                       | ~mapped
                       | (write & hit_params)
                       | (table_write_access & commit_busy)
                       | (write & hit_commit & core_in_reset);

  // The macro number check is kept apart, so the late write data reaches
  // only the response and the index register.
  assign index_bad = write & hit_index
                   & (ahb_hwdata[SET_W+MACRO_W-1:SET_W] >= MACRO_W'(MACROS));
  assign refuse    = refuse_access | index_bad;

  assign done_write  = data_phase & write & ~refuse_access;
  assign done_read   = data_phase & ~write & ~refuse_access;
  assign index_write = done_write & hit_index & ~index_bad;

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  // hreadyout and hresp also hold the transfer state: 1/0 idle or done,
  // 0/0 wait state, 0/1 and 1/1 the two ERROR cycles.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else if (data_phase) begin
      ahb_hreadyout <= ~refuse;
      ahb_hresp     <= refuse;
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
    end else if (transfer) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b0;
    end else begin
      ahb_hresp     <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Control and configuration registers
  // --------------------------------------------------------------------------

  logic [WIN_LEN_W-1:0] win_len_m1;
  logic [ENERGY_W-1:0]  budget;

  // A compute reset clears the enable before the fabric answers it, so the
  // engine restarts only with a new enable write.
  always_ff @(posedge hclk) begin
    if (!hresetn || core_in_reset) begin
      ctrl_enable <= 1'b0;
    end else if (done_write && hit_ctrl) begin
      ctrl_enable <= ahb_hwdata[0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      win_len_m1 <= '1;
      budget     <= '1;
    end else if (done_write) begin
      if (hit_win_len) begin
        win_len_m1 <= ahb_hwdata[WIN_LEN_W-1:0];
      end
      if (hit_budget_lo) begin
        budget[31:0] <= ahb_hwdata;
      end
      if (hit_budget_hi) begin
        budget[ENERGY_W-1:32] <= ahb_hwdata[ENERGY_W-33:0];
      end
    end
  end

  // CTRL.trig_mask is read back as written; the engine uses the copy that the
  // enable write holds.
  logic trig_mask;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      trig_mask <= 1'b0;
    end else if (done_write && hit_ctrl) begin
      trig_mask <= ahb_hwdata[1];
    end
  end

  // Loaded only by the write that sets the enable, and kept through hresetn,
  // because clk_core copies them some cycles after the enable crosses. The
  // trigger mask is the one written with the enable.
  always_ff @(posedge hclk) begin
    if (done_write && hit_ctrl && ahb_hwdata[0] && !ctrl_enable) begin
      hold_win_len_m1 <= win_len_m1;
      hold_budget     <= budget;
      hold_trig_mask  <= ahb_hwdata[1];
    end
  end

  // --------------------------------------------------------------------------
  // Table staging registers and commit
  // --------------------------------------------------------------------------

  logic [MACRO_W-1:0] table_macro;
  logic [SET_W-1:0]   table_index;
  logic [WORD_W-1:0]  table_data;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      table_macro <= '0;
      table_index <= '0;
    end else if (index_write) begin
      table_macro <= ahb_hwdata[SET_W+MACRO_W-1:SET_W];
      table_index <= ahb_hwdata[SET_W-1:0];
    end
  end

  for (genvar word = 0; word < WORD_W / 32; word++) begin : g_data
    always_ff @(posedge hclk) begin
      if (!hresetn) begin
        table_data[32*word+31:32*word] <= '0;
      end else if (done_write && address == ADDR_TBL_DATA0 + 10'(word)) begin
        table_data[32*word+31:32*word] <= ahb_hwdata;
      end
    end
  end

  logic commit_accept;

  assign commit_accept = done_write & hit_commit;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      commit_start <= 1'b0;
    end else begin
      commit_start <= commit_accept;
    end
  end

  // Kept through hresetn, so that a commit still in flight writes its whole
  // word or nothing.
  always_ff @(posedge hclk) begin
    if (commit_accept) begin
      commit_macro <= table_macro;
      commit_index <= table_index;
      commit_data  <= table_data;
    end
  end

  // --------------------------------------------------------------------------
  // Sticky status bits
  // --------------------------------------------------------------------------

  logic clear_error;
  logic clear_trigger;

  assign clear_error   = done_write & hit_status & ahb_hwdata[4];
  assign clear_trigger = done_write & hit_status & ahb_hwdata[5];

  // A refused or cancelled commit in the cycle of the clear is kept.
  logic status_error;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_error <= 1'b0;
    end else if (error_set) begin
      status_error <= 1'b1;
    end else if (clear_error) begin
      status_error <= 1'b0;
    end
  end

  // A clear written while the previous one is still in its handshake waits
  // for it to finish, so every write of bit 5 clears the level at least once.
  logic clear_waiting;
  logic clear_wanted;
  logic clear_launch;

  assign clear_wanted = clear_trigger | clear_waiting;
  assign clear_launch = clear_wanted & ~trig_clear_req & ~trig_clear_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      trig_clear_req <= 1'b0;
      clear_waiting  <= 1'b0;
    end else begin
      clear_waiting <= clear_wanted & ~clear_launch;
      if (clear_launch) begin
        trig_clear_req <= 1'b1;
      end else if (trig_clear_ack_sync) begin
        trig_clear_req <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (address)
      ADDR_CTRL: begin
        read_value[1:0] = {trig_mask, ctrl_enable};
      end
      ADDR_STATUS: begin
        read_value[5:0] = {trig_sync, status_error, core_in_reset,
                           commit_busy, active_sync, running_sync};
      end
      ADDR_WIN_LEN: begin
        read_value[WIN_LEN_W-1:0] = win_len_m1;
      end
      ADDR_BUDGET_LO: begin
        read_value = budget[31:0];
      end
      ADDR_BUDGET_HI: begin
        read_value[ENERGY_W-33:0] = budget[ENERGY_W-1:32];
      end
      ADDR_TBL_INDEX: begin
        read_value[INDEX_W-1:0] = {table_macro, table_index};
      end
      ADDR_TBL_DATA0: begin
        read_value = table_data[31:0];
      end
      ADDR_TBL_DATA1: begin
        read_value = table_data[63:32];
      end
      ADDR_TBL_DATA2: begin
        read_value = table_data[95:64];
      end
      ADDR_TBL_DATA3: begin
        read_value = table_data[127:96];
      end
      ADDR_PARAMS: begin
        read_value = PARAMS_VALUE;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else if (done_read) begin
      ahb_hrdata <= read_value;
    end else begin
      ahb_hrdata <= '0;
    end
  end

endmodule
