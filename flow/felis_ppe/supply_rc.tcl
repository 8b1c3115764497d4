# ----------------------------------------------------------------------------
# supply_rc.tcl          Resistance of the supply-only layers
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021). Values of the extraction rules, in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
