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
# At the default step of 1.05 the placer diverges in the east column region
# (GPL-0307) while the main overflow is still high
export MAX_PLACE_STEP_COEF        = 1.02
# Timing-driven placement places its early repair's buffers with their nets.
# Without it, repair after placement puts about twice as many buffers on the
# select, probe and crossbar nets and takes utilization over 50%. The mode
# diverges (GPL-0307) at the default net weight limit and converges with the
# limit at 1.5 (FELIS-PPE Run Records, section 21).
export GPL_TIMING_DRIVEN          = 1
export GLOBAL_PLACEMENT_ARGS      = -timing_driven_net_weight_max 1.5
# The routability loop is off, because it never meets its target here and
# its reverts to the early snapshot can end in GPL-0307. Global route judges
# congestion instead.
export GPL_ROUTABILITY_DRIVEN     = 0
export POST_GLOBAL_PLACE_TCL      = $(FLOW_BLOCK_DIR)/place_scan.tcl
export POST_RESIZE_TCL            = $(FLOW_BLOCK_DIR)/place_repair.tcl

# Extraction after routing reads up to about 5% more slew than the global
# route estimate on high-fanout nets, which can pass the 320 ps Liberty limit
export SLEW_MARGIN                = 15
export CAP_MARGIN                 = 10
export SETUP_SLACK_MARGIN         = 0
# Hold is repaired to 15 ps, because extraction takes up to about 7 ps of
# hold from the scan shift paths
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
