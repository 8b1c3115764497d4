# ----------------------------------------------------------------------------
# views.mk               Hand-off views of felis_ppe
# ----------------------------------------------------------------------------

DESIGN            ?= felis_ppe
PLATFORM          ?= asap7
BUILD_DIR         ?= build
RESULTS           ?= $(BUILD_DIR)/$(DESIGN)/results/$(PLATFORM)/$(DESIGN)/base
LOGS              ?= $(BUILD_DIR)/$(DESIGN)/logs/$(PLATFORM)/$(DESIGN)/base

VIEWS_WORK        ?= $(BUILD_DIR)/$(DESIGN)
VIEWS_DIR         ?= $(VIEWS_WORK)/views
VIEWS_ODB         ?= $(RESULTS)/6_final.odb
VIEWS_GDS         ?= $(RESULTS)/6_final.gds
VIEWS_PARASITICS  ?= extract
VIEWS_SCRIPTS     := flow/views

# The constraints of another checkout can be named for the views of an
# earlier run
VIEWS_SDC_DIR     ?= constraints

# Flow corner and sign-off corner of each file suffix
VIEWS_CORNER_ss   := slow
VIEWS_CORNER_ff   := fast
VIEWS_LABEL_ss    := SS
VIEWS_LABEL_ff    := FF

# Hand-off SDC of each mode at each corner, at 1.1 GHz and at the 1.25 GHz
# grade. Each name is that of a mode file in the constraints.
VIEWS_MODES       := func shift 1g25_func 1g25_shift
VIEWS_SDC_FILES   := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode)_ss.sdc $(VIEWS_DIR)/$(DESIGN)_$(mode)_ff.sdc)

# Early timing models, which the top reads for min delays only
VIEWS_MIN_LIBS    := $(VIEWS_DIR)/$(DESIGN)_ss_min.lib $(VIEWS_DIR)/$(DESIGN)_ff_min.lib

VIEWS_SOURCE      := $(VIEWS_DIR)/source.txt
VIEWS_FILES       := $(VIEWS_DIR)/$(DESIGN).gds \
                     $(VIEWS_DIR)/$(DESIGN).lef \
                     $(VIEWS_DIR)/$(DESIGN)_ss.lib \
                     $(VIEWS_DIR)/$(DESIGN)_ff.lib \
                     $(VIEWS_MIN_LIBS) \
                     $(VIEWS_DIR)/$(DESIGN).v \
                     $(VIEWS_DIR)/$(DESIGN)_ss.spef \
                     $(VIEWS_DIR)/$(DESIGN)_ff.spef \
                     $(VIEWS_SDC_FILES)

# One openroad session for each view, through the flow's settings. The
# output is written beside its target and moved there only when the session
# has passed, so a failed view never looks built.
VIEWS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=flow/$(DESIGN)/config.mk \
    WORK_HOME=$(VIEWS_WORK) \
    NUM_CORES=4 \
    run

# $(call views_session,SCRIPT,LOG NAME,ENVIRONMENT)
views_session = \
    $(3) VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_OUT=$(abspath $@).part \
        $(VIEWS_RUN) RUN_SCRIPT=$(abspath $(VIEWS_SCRIPTS)/$(1).tcl) RUN_LOG_NAME_STEM=views_$(2) > /dev/null \
        || { tail -n 20 $(LOGS)/views_$(2).log; rm -f $@.part; exit 1; }; \
    mv $@.part $@

.PHONY: views views-gds views-lef views-lib views-netlist views-spef views-sdc views-force

# Sessions run one at a time, so that no more than four threads are taken
.NOTPARALLEL: views views-lib views-spef views-sdc

views: views-gds views-lef views-lib views-netlist views-spef views-sdc
	@ls -l $(VIEWS_FILES)

views-gds:     $(VIEWS_DIR)/$(DESIGN).gds
views-lef:     $(VIEWS_DIR)/$(DESIGN).lef
views-lib:     $(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN)_ff.lib $(VIEWS_MIN_LIBS)
views-netlist: $(VIEWS_DIR)/$(DESIGN).v
views-spef:    $(VIEWS_DIR)/$(DESIGN)_ss.spef $(VIEWS_DIR)/$(DESIGN)_ff.spef
views-sdc:     $(VIEWS_SDC_FILES)

# ----------------------------------------------------------------------------
# Source of the views
# ----------------------------------------------------------------------------

# The file changes only when another database or parasitics mode is named.
# The views of the earlier source are then removed, so that none of them is
# left beside a view that failed, and every view is written again.
$(VIEWS_SOURCE): views-force
	@mkdir -p $(@D)
	@echo "$(abspath $(VIEWS_ODB)) $(VIEWS_PARASITICS)" | cmp -s - $@ \
	    || { rm -f $(VIEWS_FILES); echo "$(abspath $(VIEWS_ODB)) $(VIEWS_PARASITICS)" > $@; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_GDS) $(VIEWS_SOURCE)
	cp $(VIEWS_GDS) $@

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/abstract.tcl $(VIEWS_SOURCE)
	$(call views_session,abstract,lef)

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/netlist.tcl $(VIEWS_SOURCE)
	$(call views_session,netlist,netlist)

views_parasitics = VIEWS_CORNER=$(VIEWS_CORNER_$*) VIEWS_PARASITICS=$(VIEWS_PARASITICS)

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/parasitics.tcl $(VIEWS_SOURCE)
	$(call views_session,parasitics,spef_$*,$(views_parasitics))

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Each model reads the SPEF of its own corner
views_timing = VIEWS_CORNER=$(VIEWS_CORNER_$*) VIEWS_SPEF=$(abspath $<) \
               VIEWS_SDC=$(abspath $(VIEWS_SCRIPTS)/felis_ppe_views.sdc)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_ODB) $(VIEWS_SCRIPTS)/timing_model.tcl \
        $(VIEWS_SCRIPTS)/felis_ppe_views.sdc constraints/felis_ppe.sdc $(VIEWS_SOURCE)
	$(call views_session,timing_model,lib_$*,$(views_timing) VIEWS_LIBRARY=$(DESIGN)_$* VIEWS_DELAY=max)

# The early model differs from the late one in its clock-to-output tables
# only. The static pattern keeps the rule above from taking these names.
$(VIEWS_MIN_LIBS): $(VIEWS_DIR)/$(DESIGN)_%_min.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_ODB) \
        $(VIEWS_SCRIPTS)/timing_model.tcl $(VIEWS_SCRIPTS)/felis_ppe_views.sdc constraints/felis_ppe.sdc $(VIEWS_SOURCE)
	$(call views_session,timing_model,lib_$*_min,$(views_timing) VIEWS_LIBRARY=$(DESIGN)_$*_min VIEWS_DELAY=min)

# The project's constraints count port budgets from the clock tree through
# a procedure of the sign-off installation, which the chip has not got. Each
# hand-off file is read back from the timer with every budget resolved to a
# number on this database and corner, and sources nothing.
views_handoff = VIEWS_CORNER=$(VIEWS_CORNER_$*) VIEWS_LABEL=$(VIEWS_LABEL_$*) VIEWS_SPEF=$(abspath $<) \
                VIEWS_MODE=$(lastword $(subst _, ,$(1))) VIEWS_MODE_SDC=$(abspath $(VIEWS_SDC_DIR)/$(DESIGN)_$(1).sdc) \
                VIEWS_RULE=views-sdc

# One rule for each name of VIEWS_MODES, with the corner as its stem
define views_sdc_rule
$$(VIEWS_DIR)/$$(DESIGN)_$(1)_%.sdc: $$(VIEWS_DIR)/$$(DESIGN)_%.spef $$(VIEWS_ODB) $$(VIEWS_SCRIPTS)/handoff_sdc.tcl \
        $$(VIEWS_SCRIPTS)/libraries.tcl $$(VIEWS_SDC_DIR)/$$(DESIGN)_$(1).sdc $$(VIEWS_SDC_DIR)/$$(DESIGN).sdc $$(VIEWS_SOURCE)
	$$(call views_session,handoff_sdc,sdc_$(1)_$$*,$$(call views_handoff,$(1)))
endef

$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc_rule,$(mode))))
