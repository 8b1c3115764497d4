# ----------------------------------------------------------------------------
# felis_ppe.common.toml   Settings shared by both grades' sign-off
# ----------------------------------------------------------------------------

# One layout is built, closed at the 1.25 GHz grade, and signed off twice:
# signoff/felis_ppe.toml against the specification's limits at 1.1 GHz, and
# signoff/felis_ppe_1g25.toml against the grade's. Both include this file;
# they differ in their limits, in the grade that their constraints set and in
# the goals that belong to one grade.

design  = "design.json"
patience = 3

[files]
synth = "build/felis_ppe/results/asap7/felis_ppe/base/1_2_yosys.v"
odb   = "build/felis_ppe/results/asap7/felis_ppe/base/6_final.odb"
gds   = "build/felis_ppe/results/asap7/felis_ppe/base/6_final.gds"

# ----------------------------------------------------------------------------
# Crossing of the enable's hold registers, with the trigger mask's hold copy
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.hold_win_len_m1", "u_ahb_regs.hold_budget", "u_ahb_regs.hold_trig_mask"]
reason = "held from the enable write; the shadows and the trigger mask's compute copy load only after the enable has passed its synchronizer"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The LEF abstract and the timing models are kept under views/, and each
# whole run checks that the build gives them again
[[rebuilt]]
committed = "views/felis_ppe.lef"
built     = "build/felis_ppe/views/felis_ppe.lef"

[[rebuilt]]
committed = "views/felis_ppe_*.lib"
built     = "build/felis_ppe/views/felis_ppe_*.lib"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "mux-D scan flops are swapped in after synthesis and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["pred_value[27]", "pred_value[28]", "pred_value[29]", "pred_value[30]", "pred_value[31]"]
reason = "the clamped prediction is below 2^27 at 24 features, so the top five bits of the 32-bit port are 0"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "a slave without burst support tells a transfer by HTRANS[1] alone; SEQ and NONSEQ, IDLE and BUSY are served alike"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.ctrl_enable", "u_ahb_regs.trig_clear_req",
          "u_table_load.request", "u_table_load.reset_seen_ack"]
reason = "fabric levels into clk_core: enable, trigger clear request, commit request, reset-seen acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.state_running", "u_ctrl.state_active", "u_ctrl.trig_level",
          "u_ctrl.trig_clear_ack", "u_table_load.acknowledge", "u_table_load.reset_seen"]
reason = "compute levels into hclk: STATUS state bits, sticky trigger, clear acknowledge, commit acknowledge, reset seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fabric_reset_sync.source_stage"]
reason = "the fabric reset level reaches clk_core only through its reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.commit_macro", "u_ahb_regs.commit_index", "u_ahb_regs.commit_data"]
reason = "held from the accepted commit; the memory write follows the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_table_load.refused"]
reason = "held with the acknowledge; the fabric reads it after the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Second workload seed
# ----------------------------------------------------------------------------

# The bench may hold twelve runs, and releases 1.1 and 1.2 have thirteen
# between them: both workload seeds and the trigger mask's run. The second
# workload seed runs as a bench of its own, from the same bench files,
# which coverage and mutants count (not at a release).
[[extra_bench]]
top      = "ppe_tb"
files    = ["tb/ppe_tb_pkg.sv", "tb/ppe_tb.sv"]
plusargs = ["+test=workload +seed=2"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------------
# Goals measured alike at both grades
# ----------------------------------------------------------------------------

# Release 1.4's aims (FELIS-PPE Specification, section 13): hold and port
# skew do not depend on the period, and both grades sign one layout
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.008

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.008

[[goal]]
figure = "port_skew_ns"
max    = 0.030

[[goal]]
figure = "cell_area_um2"
max    = 7200
