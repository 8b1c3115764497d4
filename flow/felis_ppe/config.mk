# ----------------------------------------------------------------------------
# config.mk              ORFS settings of felis_ppe
# ----------------------------------------------------------------------------

export DESIGN_NAME                = felis_ppe
export DESIGN_NICKNAME            = felis_ppe
export PLATFORM                   = asap7

BLOCK_DIR                        := $(dir $(lastword $(MAKEFILE_LIST)))
export FLOW_LIB_DIR               = $(abspath $(BLOCK_DIR)/../lib)
export FLOW_BLOCK_DIR             = $(abspath $(BLOCK_DIR))
export PROJECT_DIR               ?= $(abspath $(BLOCK_DIR)/../..)

# The top-level Makefile passes VERILOG_FILES from design.json
export SDC_FILE                   = $(PROJECT_DIR)/constraints/felis_ppe_flow.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND         = slang
export CORNER                     = WC
export ASAP7_USE_VT               = LVT SLVT
export DFF_LIB_FILE               = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ADDER_MAP_FILE             =
export SYNTH_ARGS                 = -noabc
export ABC_AREA                   = 0
export ABC_CLOCK_PERIOD_IN_PS     = 800

export ADDITIONAL_LEFS            = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS            = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Scan flops replace the plain ones as soon as the netlist is in the database
export POST_SYNTH_TCL             = $(FLOW_BLOCK_DIR)/synth_scan.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS                    = slow fast
export SLOW_LIB_FILES             = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES             = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline by scripts/size_outline.tcl (make outline) on the synthesized
# netlist with scan flops: 6,213 um2 of cells, 194 um2 of taps (estimate)
# and 9,831 um2 of memories at 48% give 33,830 um2 of core. Rows of 0.27 um
# and sites of 0.054 um round it to 226.422 x 149.850 um, inside a 3:2 die
# with margins of 2 um. Frozen at RTL freeze.
export DIE_AREA                   = 0 0 230.445 153.630
export CORE_AREA                  = 1.998 1.890 228.420 151.740

# Global placement strips the synthesis buffers anyway, and a setup repair
# without wires here would only follow the unbuffered scan enable
export REMOVE_ABC_BUFFERS         = 1

export FOOTPRINT_TCL              = $(FLOW_BLOCK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL         = $(FLOW_BLOCK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL        = $(FLOW_BLOCK_DIR)/macros.tcl
export MACRO_PLACE_HALO           = 2 2
export MACRO_ROWS_HALO_X          = 2
export MACRO_ROWS_HALO_Y          = 2
export PDN_TCL                    = $(FLOW_BLOCK_DIR)/pdn.tcl

export MIN_ROUTING_LAYER          = M2
export MAX_ROUTING_LAYER          = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY              = 0.62
# The placer diverged in the east column region (GPL-0307) at the default
# step of 1.05, with the main overflow still at 0.92
export MAX_PLACE_STEP_COEF        = 1.02
# Timing-driven placement diverged (GPL-0307) in five of eleven placements
# of the closure changes: runs r13 and r18, and three retries of r18's
# netlist at step limits of 1.01 and 1.00 and with revert disabled. Runs
# r19 and r20 placed without it, and repair after placement then put 6,028
# buffers on the select, probe and crossbar nets (r17, timing-driven: 3,048),
# which took the final utilization to 50.81%. Timing-driven placement places
# its early repair's buffers with their nets. On the head's netlist it
# diverged again at the default net weight limit, with fewer nets
# reweighted, a larger step or a higher density, and converged with the
# limit at 1.5: 3,484 buffers and 49.17% at global route (FELIS-PPE Run
# Records, run r21).
export GPL_TIMING_DRIVEN          = 1
export GLOBAL_PLACEMENT_ARGS      = -timing_driven_net_weight_max 1.5
# The routability loop never met its target (weighted congestion 1.04 in
# nine rounds of run r12, for 1.1% inflation in the end), and its reverts to
# the early snapshot ended in GPL-0307 once the reset change had gone in.
# Global route judges congestion instead.
export GPL_ROUTABILITY_DRIVEN     = 0
export POST_GLOBAL_PLACE_TCL      = $(FLOW_BLOCK_DIR)/place_scan.tcl
export POST_RESIZE_TCL            = $(FLOW_BLOCK_DIR)/place_repair.tcl

# Extraction after routing read up to 5% more slew than the global route
# estimate on high-fanout nets, over the 320 ps Liberty limit
export SLEW_MARGIN                = 15
export CAP_MARGIN                 = 10
export SETUP_SLACK_MARGIN         = 0
# Extraction took 7 ps of the 10 ps hold margin on scan shift paths (run r2)
export HOLD_SLACK_MARGIN          = 15
export TNS_END_PERCENT            = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers, as the flops. Timing repair waits for the port budgets of the
# built tree, which POST_CTS_TCL reads before it repairs.
export CTS_BUF_LIST               = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL                = $(FLOW_BLOCK_DIR)/cts_pre.tcl
export POST_CTS_TCL               = $(FLOW_BLOCK_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING     = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export OR_SEED                    = 7
export SKIP_REPORT_METRICS        = 1

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL       = $(FLOW_BLOCK_DIR)/supply_rc.tcl
