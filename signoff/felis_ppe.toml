# ----------------------------------------------------------------------------
# felis_ppe.toml          Sign-off configuration of felis_ppe
# ----------------------------------------------------------------------------

include = ["signoff/felis_ppe.limits.toml", "signoff/felis_ppe.common.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/felis_ppe/results/asap7/felis_ppe/base/1_2_yosys.v"
odb   = "build/felis_ppe/results/asap7/felis_ppe/base/6_final.odb"
gds   = "build/felis_ppe/results/asap7/felis_ppe/base/6_final.gds"

# ----------------------------------------------------------------------------
# Crossing of the enable's hold registers, with the trigger mask's hold copy
# (the others are in the common file)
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
