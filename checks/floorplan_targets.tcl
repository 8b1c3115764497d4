# ----------------------------------------------------------------------------
# floorplan_targets.tcl  Floorplan, scan and Vt targets of felis_ppe
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# FELIS-PPE Specification, section 10.1
set target(die_aspect)                1.5
set target(die_aspect_tolerance)      0.01

# FELIS-PPE Specification, sections 2 and 10.1 (cells, taps and memories over
# the core, at floorplan and global placement)
set target(utilization_pct)           48.0
set target(utilization_tolerance_pct) 2.0
set target(fill_masters)              {FILLER* DECAP*}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# FELIS-PPE Specification, section 10.2
set target(keepout_x_fraction)        0.75
set target(keepout_y_fraction)        0.62
set target(keepout_size_um)           20.0
set target(keepout_tolerance_um)      1.0
set target(keepout_blocked_layers)    {M1 M2 M3 M4}
set target(keepout_open_layers)       {M5 M6 M7}

# FELIS-PPE Specification, section 10.2 (access corridor of the monitor, from
# the keep-out's north edge to the die's north edge)
set target(corridor_layer)            M3
set target(corridor_open_layers)      {M2 M3}
set target(corridor_tracks)           120
set target(corridor_width_um)         4.32
set target(corridor_clear_layers)     {M1 M2 M3 M4}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# FELIS-PPE Specification, section 10.2. Each rule: name, port patterns, die
# edge, allowed layers (empty for any), part of the edge.
set target(pin_rules) {
    {probe       {probe_*}                   west  {M4 M6}  whole}
    {results     {pred_* win_* trig_*}       east  {}       whole}
    {fabric      {ahb_* hclk}                north {}       east_half}
    {core_clock  {clk_core}                  north {}       whole}
    {test        {rst_core_n hresetn scan_*} south {}       whole}
}

# FELIS-PPE Specification, section 10.2 (offset from the middle of the east
# edge, as a fraction of its length)
set target(trigger_pin)               trig_over_budget
set target(trigger_offset_fraction)   0.10

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# FELIS-PPE Specification, section 3 (MACROS at 24 features)
set target(macro_master)              fakeram_256x128
set target(macro_count)               7

# FELIS-PPE Specification, section 10.2 (pin edge west in FS, east in S)
set target(macro_orients)             {FS S}
set target(macro_pin_edge_even)       west
set target(macro_pin_edge_odd)        east
set target(macro_read_pins)           {rd_out*}
set target(macro_read_end)            north

# FELIS-PPE Specification, section 10.2 (one row along the south edge, within
# the memory halo of the core edge)
set target(macro_row_gap_um)          2.0

# FELIS-PPE Specification, section 10.2 (from the probe strip to the westmost
# memory: the derived 8.43 um of channel and the 2 um memory halo)
set target(probe_strip_region)        probe_strip
set target(probe_channel_um)          10.43

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# FELIS-PPE Specification, section 10.3
set target(signal_top_layer)          M7
set target(supply_layers)             {M8 M9}
set target(supply_nets)               {VDD VSS}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# FELIS-PPE Specification, section 10.5 (clock of chain i, by index)
set target(scan_chain_clocks)         {clk_core clk_core clk_core clk_core clk_core clk_core clk_core hclk}

# FELIS-PPE Specification, section 10.5 (reset synchronizers join no chain,
# and no chain ends on a synchronizer's first stage)
set target(reset_sync_flops)          {*reset_sync.*}
set target(scan_excluded)             $target(reset_sync_flops)
set target(sync_first_stages)         {*_sync.first_stage*}

# ----------------------------------------------------------------------------
# Vt
# ----------------------------------------------------------------------------

# FELIS-PPE Specification, sections 2 and 10.4 (taps, fill and memories
# excluded)
set target(slvt_max_pct)              28.0
