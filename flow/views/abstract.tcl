# ----------------------------------------------------------------------------
# abstract.tcl           LEF abstract of felis_ppe
# ----------------------------------------------------------------------------

# Every layer that the block uses is blocked over its whole outline, so the
# top routes to the pins only
read_db $::env(VIEWS_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)
