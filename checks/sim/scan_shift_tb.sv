// ----------------------------------------------------------------------------
// scan_shift_tb.sv       Scan shift and capture of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  // --------------------------------------------------------------------------
  // Ports and the design
  // --------------------------------------------------------------------------

  // Both clocks run together at the 10 ns shift period. No chain crosses
  // clocks, and the flops drive their outputs after the edge, so the common
  // edge is safe.
  logic       clk       = 1'b0;
  logic       scan_en   = 1'b1;
  logic       scan_mode = 1'b1;
  logic [7:0] scan_in   = '0;
  wire  [7:0] scan_out;

  /* verilator lint_off PINCONNECTEMPTY */
  felis_ppe dut (
    .clk_core         (clk),
    .rst_core_n       (1'b1),
    .probe_valid      (1'b0),
    .probe_set        (8'd0),
    .probe_count      (512'd0),
    .pred_valid       (),
    .pred_value       (),
    .win_valid        (),
    .win_energy       (),
    .trig_over_budget (),
    .hclk             (clk),
    .hresetn          (1'b1),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (12'd0),
    .ahb_htrans       (2'b00),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'b010),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (),
    .ahb_hresp        (),
    .ahb_hrdata       (),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Tasks that dump the QN and D pins of every chain flop, one line per chain
  `include "scan_flops.vh"

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Operations, one a line: S bits (shift), C bits (capture), P (dump the
  // chain flops). scan_out is logged before every clock edge.
  string      stimulus_name;
  string      trace_name;
  integer     stimulus;
  integer     trace;
  integer     count;
  logic [7:0] operation;
  logic [7:0] bits;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("trace=%s", trace_name)) begin
      $display("FAIL bench: +stimulus= and +trace= are needed");
      $finish;
    end
    stimulus = $fopen(stimulus_name, "r");
    trace    = $fopen(trace_name, "w");
    if (stimulus == 0 || trace == 0) begin
      $display("FAIL bench: cannot open %s or %s", stimulus_name, trace_name);
      $finish;
    end

    while (!$feof(stimulus)) begin
      count = $fscanf(stimulus, "%s", operation);
      if (count != 1) begin
        break;
      end
      case (operation)
        "S", "C": begin
          count   = $fscanf(stimulus, "%b", bits);
          scan_en = operation == "S";
          scan_in = bits;
          #2.5;
          if (operation == "C") begin
            dump_data(trace);
          end
          $fdisplay(trace, "O %b", scan_out);
          #2.5 clk = 1'b1;
          #5.0 clk = 1'b0;
        end
        "P": begin
          #1.0;
          dump_state(trace);
        end
        default: begin
          $fdisplay(trace, "BAD %s", operation);
          $finish;
        end
      endcase
    end

    #2.5;
    $fdisplay(trace, "O %b", scan_out);
    $fdisplay(trace, "END");
    $fclose(trace);
    $finish;
  end

endmodule
