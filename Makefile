# ----------------------------------------------------------------------------
# Makefile               Build targets of felis_ppe
# ----------------------------------------------------------------------------

DESIGN        := felis_ppe
PLATFORM      := asap7
BUILD_DIR     ?= build
WORK_HOME     := $(BUILD_DIR)/$(DESIGN)
RESULTS       := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN)/base
REPORTS       := $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN)/base
LOGS          := $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN)/base
FLOW_CONFIG   := flow/$(DESIGN)/config.mk
PYTHON        ?= python3
PYTHON_EXE    ?= python3
OPENROAD      ?= openroad

VERILOG_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(FLOW_CONFIG) \
        WORK_HOME=$(WORK_HOME) \
        NUM_CORES=8 \
        VERILOG_FILES="$(VERILOG_FILES)" \
        DONT_USE_CELLS="$(DONT_USE)"

export TMPDIR ?= /tmp

.PHONY: all prune synth floorplan global-place place cts grt route eco final ci-place ci-checks report ir image review clock-groups clock-groups-fault power-groups outline clean

all: place

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A stage's database is removed when the content of a hook file that it reads
# has changed since it was built, so the flow restarts from that stage. The
# hash of the hooks is kept beside the database, because a fresh checkout
# gives every file a new date.
STAGE_HOOKS := \
    1_synth.odb:flow/$(DESIGN)/synth_scan.tcl,flow/lib/scan.tcl,flow/lib/report.tcl \
    2_1_floorplan.odb:$(FLOW_CONFIG),flow/$(DESIGN)/pins.tcl,flow/$(DESIGN)/plan.tcl,flow/$(DESIGN)/floorplan.tcl,flow/lib/pins.tcl,constraints/felis_ppe.sdc,constraints/felis_ppe_flow.sdc \
    2_2_floorplan_macro.odb:flow/$(DESIGN)/macros.tcl \
    2_4_floorplan_pdn.odb:flow/$(DESIGN)/pdn.tcl \
    3_3_place_gp.odb:flow/$(DESIGN)/place_scan.tcl,flow/lib/scan.tcl \
    3_4_place_resized.odb:flow/$(DESIGN)/place_repair.tcl \
    4_1_cts.odb:flow/$(DESIGN)/cts_pre.tcl,flow/$(DESIGN)/cts_post.tcl,checks/clock_targets.tcl,flow/lib/clock.tcl,flow/lib/channel.tcl,flow/lib/scan.tcl

prune:
	@mkdir -p $(RESULTS)
	@for entry in $(STAGE_HOOKS); do \
	    odb=$(RESULTS)/$${entry%%:*}; \
	    hash=$$(cat $$(echo $${entry#*:} | tr ',' ' ') | sha1sum | cut -c1-40); \
	    if [ -f $$odb ] && [ "$$(cat $$odb.hooks 2>/dev/null)" != "$$hash" ]; then \
	        echo "hooks of $$odb changed: removing it"; rm -f $$odb; \
	    fi; \
	    echo $$hash > $$odb.hooks; \
	done

synth: prune
	$(ORFS) synth

floorplan: prune
	$(ORFS) floorplan

global-place: prune
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place: prune
	$(ORFS) place
	$(MAKE) --no-print-directory report ir image

cts: prune
	$(ORFS) cts

grt: prune
	$(ORFS) grt

route: prune
	$(ORFS) $(RESULTS)/5_2_route.odb

# ECO on the routed database (flow/felis_ppe/eco.tcl): the database is
# extracted (eco_extract.tcl), and leaf clock buffers of late port registers,
# cells of failing setup paths and the clock buffers of registers and
# memories that miss the hold target are swapped to the SLVT cell of the
# same footprint, which needs no new routing. Detailed routing's own database is
# kept as 5_2_route_noeco.odb, and the ECO writes 5_2_route.odb, which fill
# and the final report then read. The ECO runs again when detailed routing
# has written a new database or when the content of its scripts has changed.
ECO_STAMP := $(RESULTS)/5_2_route.odb.eco
ECO_HOOKS := flow/$(DESIGN)/eco.tcl flow/$(DESIGN)/eco_extract.tcl flow/$(DESIGN)/supply_rc.tcl flow/lib/clock.tcl \
             constraints/felis_ppe.sdc constraints/felis_ppe_flow.sdc

eco: route
	@odb=$(RESULTS)/5_2_route.odb; raw=$(RESULTS)/5_2_route_noeco.odb; \
	if [ ! -f $(ECO_STAMP) ] || [ $$odb -nt $(ECO_STAMP) ]; then \
	    cp -p $$odb $$raw && rm -f $(ECO_STAMP) || exit 1; \
	fi; \
	hash=$$(cat $(ECO_HOOKS) | sha1sum | cut -c1-40); \
	if [ "$$(cat $(ECO_STAMP) 2>/dev/null)" != "$$hash" ]; then \
	    export ECO_IN=$$(realpath $$raw) ECO_SPEF=$$(realpath $(RESULTS))/5_2_route_noeco.spef \
	        ECO_OUT=$$(realpath $$odb).new ECO_REPORT=$$(realpath $(REPORTS))/eco.txt; \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract > /dev/null \
	        || { echo "ECO extraction failed, see $(LOGS)/5_2_eco_extract.log"; exit 1; }; \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco.tcl RUN_LOG_NAME_STEM=5_2_eco > /dev/null \
	        || { echo "ECO failed, see $(LOGS)/5_2_eco.log"; exit 1; }; \
	    mv $$odb.new $$odb && echo $$hash > $(ECO_STAMP); \
	fi; \
	cat $(REPORTS)/eco.txt

final: eco
	$(ORFS) finish

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

# Flow through global placement with the scan chains stitched, then the
# constraint, macro and supply checks on that database in each mode. The
# checks legalize a copy in memory, so that the grid check sees cells on
# their rails.
ci-place: global-place
	$(MAKE) --no-print-directory ci-checks CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_LEGALIZE=1

CHECK_ODB      ?= $(RESULTS)/3_place.odb
CHECK_LEGALIZE ?= 0
CHECK_SDC      := constraints/felis_ppe_func.sdc constraints/felis_ppe_shift.sdc \
                  constraints/felis_ppe_1g25_func.sdc constraints/felis_ppe_1g25_shift.sdc constraints/felis_ppe_flow.sdc

ci-checks:
	@mkdir -p $(REPORTS) $(LOGS)
	@for sdc in $(CHECK_SDC); do \
	    name=$$(basename $$sdc .sdc); \
	    CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$$(realpath $$sdc) CHECK_REPORT=$(REPORTS)/check_$$name.txt \
	    CHECK_LEGALIZE=$(CHECK_LEGALIZE) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/place_checks.tcl \
	        RUN_LOG_NAME_STEM=check_$$name > /dev/null 2>&1 & \
	done; \
	wait; \
	for sdc in $(CHECK_SDC); do \
	    name=$$(basename $$sdc .sdc); \
	    log=$(LOGS)/check_$$name.log; \
	    sed -n '/^SDC READ BEGIN/,/^SDC READ END/p' $$log | grep -E 'WARNING|ERROR|Error' \
	        && { echo "FAIL $$sdc: STA messages while reading it"; exit 1; }; \
	    grep -q '^RESULT PASS' $$log || { grep -E '^FAIL|RESULT|Error' $$log; echo "FAIL $$sdc"; exit 1; }; \
	    echo "pass $$sdc"; \
	done
	@echo "ci-checks passed on $(CHECK_ODB)"

# Figures and a layout picture of the placed database
SUMMARY_NAME ?= place

report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/place_summary.tcl RUN_LOG_NAME_STEM=$(SUMMARY_NAME)_summary > /dev/null
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/place_congestion.tcl RUN_LOG_NAME_STEM=$(SUMMARY_NAME)_congestion > /dev/null
	sed -n '/Final congestion report/,/^Total/p' $(LOGS)/$(SUMMARY_NAME)_congestion.log > $(REPORTS)/$(SUMMARY_NAME)_congestion.txt
	cat $(REPORTS)/$(SUMMARY_NAME)_summary.txt $(REPORTS)/$(SUMMARY_NAME)_congestion.txt

# Static drop at the typical corner, memories at 3.5 mW each
ir:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/place_ir.tcl RUN_LOG_NAME_STEM=$(SUMMARY_NAME)_ir > /dev/null
	grep -E '^(Net|Worstcase IR drop|Percentage drop|Total power)' $(LOGS)/$(SUMMARY_NAME)_ir.log \
	    | tee $(REPORTS)/$(SUMMARY_NAME)_ir.txt

IMAGE_ODB ?= $(RESULTS)/3_place.odb
IMAGE_PNG ?= $(REPORTS)/place.png

# IMAGE_NEW, a regular expression of instance names, marks cells such as an
# ECO's
image:
	@mkdir -p $(REPORTS)
	IMAGE_ODB=$(IMAGE_ODB) IMAGE_BOXES=$(REPORTS)/layout_boxes.txt $(if $(IMAGE_NEW),IMAGE_NEW='$(IMAGE_NEW)') \
	    $(OPENROAD) -exit -no_init -no_splash scripts/layout_boxes.tcl > $(LOGS)/layout_boxes.log 2>&1
	$(PYTHON_EXE) scripts/layout_image.py $(REPORTS)/layout_boxes.txt $(IMAGE_PNG)

# Output port and cross-region stage timing of the routed database, at the
# 1.25 GHz grade unless REVIEW_SDC names the other grade's func constraints
REVIEW_SDC ?= constraints/felis_ppe_1g25_func.sdc

review:
	@mkdir -p $(REPORTS)
	REVIEW_ODB=$(RESULTS)/6_final.odb REVIEW_SPEF=$(RESULTS)/6_final.spef REVIEW_SDC=$(REVIEW_SDC) \
	REVIEW_LIBS="$(call CORNER_LIBS,SLOW)" $(OPENROAD) -exit -no_init -no_splash -threads 4 \
	    scripts/review_timing.tcl > $(LOGS)/review_timing.log 2>&1
	sed -n '/^# Worst setup slack/,$$p' $(LOGS)/review_timing.log | grep -v '^\[WARNING' | tee $(REPORTS)/review_timing.txt

# Clock arrival and hold buffers by register group (scripts/clock_groups.tcl)
# at SS and FF, on GROUPS_ODB with GROUPS_SPEF, and on the tree's database
# with placement estimates, against whose hold buffers those added later
# are counted
GROUPS_ODB  ?= $(RESULTS)/6_final.odb
GROUPS_SPEF ?= $(RESULTS)/6_final.spef
GROUPS_TREE ?= $(RESULTS)/4_1_cts.odb
GROUPS_OUT  ?= $(REPORTS)/clock_groups

# Hold buffers in the final database, and those added after the tree, at
# most (release 1.4's aims)
GROUPS_MAX_TOTAL ?= 2000
GROUPS_MAX_ADDED ?= 100

clock-groups:
	@mkdir -p $(GROUPS_OUT)
	@GROUPS_ODB=$(GROUPS_TREE) GROUPS_SPEF= GROUPS_CORNER=slow GROUPS_LIBS="$(call CORNER_LIBS,SLOW)" \
	    GROUPS_BEFORE= GROUPS_NAMES=$(GROUPS_OUT)/tree_hold_names.txt GROUPS_MAX_TOTAL= GROUPS_MAX_ADDED= \
	    $(OPENROAD) -exit -no_init -no_splash -threads 4 scripts/clock_groups.tcl > $(GROUPS_OUT)/tree_slow.txt 2>&1 \
	    || { tail $(GROUPS_OUT)/tree_slow.txt; exit 1; }
	@for corner in slow fast; do \
	    case $$corner in slow) libs="$(call CORNER_LIBS,SLOW)" ;; *) libs="$(call CORNER_LIBS,FAST)" ;; esac; \
	    GROUPS_ODB=$(GROUPS_ODB) GROUPS_SPEF=$(GROUPS_SPEF) GROUPS_CORNER=$$corner GROUPS_LIBS="$$libs" \
	        GROUPS_BEFORE=$(GROUPS_OUT)/tree_hold_names.txt GROUPS_NAMES= \
	        GROUPS_MAX_TOTAL=$(GROUPS_MAX_TOTAL) GROUPS_MAX_ADDED=$(GROUPS_MAX_ADDED) \
	        $(OPENROAD) -exit -no_init -no_splash -threads 4 scripts/clock_groups.tcl > $(GROUPS_OUT)/final_$$corner.txt 2>&1; \
	    grep -q '^# Hold buffers' $(GROUPS_OUT)/final_$$corner.txt || { tail $(GROUPS_OUT)/final_$$corner.txt; exit 1; }; \
	done
	@for file in tree_slow final_slow final_fast; do sed -n '/^# /,$$p' $(GROUPS_OUT)/$$file.txt; done
	@! grep -q '^FAIL' $(GROUPS_OUT)/final_slow.txt $(GROUPS_OUT)/final_fast.txt

# A copy of the tree's database with one memory's clock buffer moved 100 um
# (checks/faults.tcl) must fail the memory clock buffers of clock_groups.tcl
# with a line that the database itself does not give
GROUPS_FAULT := $(GROUPS_OUT)/fault_memory_buffer_far

clock-groups-fault:
	@mkdir -p $(GROUPS_FAULT)
	@FAULT=memory_buffer_far FAULT_IN=$(GROUPS_TREE) FAULT_OUT=$(GROUPS_FAULT)/tree.odb \
	    $(OPENROAD) -exit -no_init -no_splash checks/faults.tcl > $(GROUPS_FAULT)/plant.log 2>&1 \
	    || { echo "FAIL fault memory_buffer_far: not planted, see $(GROUPS_FAULT)/plant.log"; exit 1; }
	@libs="$(call CORNER_LIBS,SLOW)"; \
	for run in clean fault; do \
	    case $$run in clean) odb=$(GROUPS_TREE) ;; *) odb=$(GROUPS_FAULT)/tree.odb ;; esac; \
	    GROUPS_ODB=$$odb GROUPS_SPEF= GROUPS_CORNER=slow GROUPS_LIBS="$$libs" GROUPS_BEFORE= GROUPS_NAMES= \
	        GROUPS_MAX_TOTAL= GROUPS_MAX_ADDED= \
	        $(OPENROAD) -exit -no_init -no_splash -threads 4 scripts/clock_groups.tcl > $(GROUPS_FAULT)/$$run.txt 2>&1; \
	    echo $$? > $(GROUPS_FAULT)/$$run.status; \
	done; \
	rm -f $(GROUPS_FAULT)/tree.odb; \
	grep -q '^# Memory clock buffers' $(GROUPS_FAULT)/clean.txt \
	    || { echo "FAIL fault memory_buffer_far: no memory table on $(GROUPS_TREE), see $(GROUPS_FAULT)/clean.txt"; exit 1; }; \
	grep '^FAIL memory_clock_buffers:' $(GROUPS_FAULT)/clean.txt > $(GROUPS_FAULT)/clean_fails.txt; \
	new=$$(grep '^FAIL memory_clock_buffers:' $(GROUPS_FAULT)/fault.txt | grep -vxF -f $(GROUPS_FAULT)/clean_fails.txt); \
	if [ "$$(cat $(GROUPS_FAULT)/fault.status)" -ne 0 ] && [ -n "$$new" ]; then \
	    echo "PASS fault memory_buffer_far: $$(grep '^moved' $(GROUPS_FAULT)/plant.log)"; echo "$$new"; \
	else \
	    echo "FAIL fault memory_buffer_far: exited $$(cat $(GROUPS_FAULT)/fault.status) without a new memory_clock_buffers failure, see $(GROUPS_FAULT)/fault.txt"; \
	    exit 1; \
	fi

# Power by group from the power table of the final database in each
# configuration's sign-off run, which takes power at its own clock
POWER_RUN      ?= $(SIGNOFF_OUT)
POWER_RUN_1G25 ?= $(SIGNOFF_OUT_1G25)

power-groups:
	@mkdir -p $(REPORTS) $(LOGS)
	@failed=0; \
	for grade in 1g1 1g25; do \
	    case $$grade in 1g1) run=$(POWER_RUN) ;; *) run=$(POWER_RUN_1G25) ;; esac; \
	    log=$(LOGS)/power_groups_$$grade.log; report=$(REPORTS)/power_groups_$$grade.txt; \
	    POWER_ODB=$$run/layout/final.odb POWER_TSV=$$run/power/instances.tsv POWER_OUT=$$report \
	        $(OPENROAD) -exit -no_init -no_splash scripts/power_groups.tcl > $$log 2>&1 \
	        && cat $$report || { tail $$log; failed=1; }; \
	done; \
	exit $$failed

# Outline from the synthesized netlist with scan flops
outline:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/size_outline.tcl

clean:
	rm -rf $(WORK_HOME)

# ----------------------------------------------------------------------------
# Tests and continuous integration
# ----------------------------------------------------------------------------

include checks/Makefile.inc

PYTEST      ?= /usr/bin/python3 -m pytest
# One layout, signed off at 1.1 GHz (the specification's limits) and at the
# 1.25 GHz grade (its own limits)
SIGNOFF_CFG      := signoff/felis_ppe.toml
SIGNOFF_CFG_1G25 := signoff/felis_ppe_1g25.toml
PLACED_DB   := $(RESULTS)/3_place.odb
# CI stages the bench's cases, then runs two phases, and the steps of a
# phase side by side: the model, the bench with coverage and mutants, the
# grade's lock, design and bench, beside the flow to detailed placement at
# 800 ps, then the checks of the placed database with both grades' early
# sign-off
CI_PHASES   := bench-cases \
               test-model:test-function:test-function-1g25:place \
               ci-checks:ci-floorplan:ci-vt:check-faults:test-early:test-early-1g25

.PHONY: test-model bench-cases test-function test-function-1g25 test-early test-early-1g25 ci-floorplan ci-vt ci

test-model:
	$(PYTEST) -q -p no:cacheprovider model

# The bench reads its cases from the folder of
# release 1.2's patched copy, build/eco/src/tests/cases/. That folder is
# staged here as a copy of tests/cases before any run of the bench, and
# replaced when the cases change.
BENCH_CASES := build/eco/src/tests/cases

bench-cases:
	@if ! diff -r -q tests/cases $(BENCH_CASES) > /dev/null 2>&1; then \
	    rm -rf $(BENCH_CASES) && mkdir -p $(dir $(BENCH_CASES)) && cp -r tests/cases $(BENCH_CASES); \
	fi
	@diff -r -q tests/cases $(BENCH_CASES) > /dev/null || { echo "FAIL cases not staged in $(BENCH_CASES)"; exit 1; }

test-function: bench-cases
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci-function

# The grade shares the design and the bench; coverage and mutants run once
test-function-1g25: bench-cases
	signoff run $(SIGNOFF_CFG_1G25) --only lock,design,bench --out $(BUILD_DIR)/signoff/ci-function-1g25

test-early:
	signoff run $(SIGNOFF_CFG) --early $(PLACED_DB) --out $(BUILD_DIR)/signoff/ci-early

test-early-1g25:
	signoff run $(SIGNOFF_CFG_1G25) --early $(PLACED_DB) --out $(BUILD_DIR)/signoff/ci-early-1g25

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_ODB=$(PLACED_DB)

ci-vt:
	$(MAKE) --no-print-directory check-vt VT_ODB=$(PLACED_DB)


# Every step runs. The steps of each phase (a list joined by colons) run
# side by side, each into a log of its own under build/steps, which is
# printed in the list's order once the phase has ended; the closing lines
# give each step's time and count the steps.
STEP_LOGS = $(BUILD_DIR)/steps/$(1)

define run_phases
	@mkdir -p $(STEP_LOGS); passed=0; failed=0; missed=""; times=""; begin=$$(date +%s); \
	for phase in $(2); do \
	    steps=$$(echo $$phase | tr ':' ' '); \
	    for step in $$steps; do \
	        rm -f $(STEP_LOGS)/$$step.status; \
	        ( start=$$(date +%s); \
	          if $(MAKE) --no-print-directory $$step > $(STEP_LOGS)/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
	          echo "$$result $$(($$(date +%s) - start))" > $(STEP_LOGS)/$$step.status ) & \
	    done; \
	    wait; \
	    for step in $$steps; do \
	        echo "== $$step"; cat $(STEP_LOGS)/$$step.log; \
	        read result seconds < $(STEP_LOGS)/$$step.status || { result=FAIL; seconds=0; }; \
	        if [ "$$result" = pass ]; then passed=$$((passed + 1)); \
	        else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	        times="$$times$$(printf '%-26s %-4s %6d s' $$step $$result $$seconds)\n"; \
	    done; \
	done; \
	printf "$(1) step times:\n$$times"; \
	echo "$(1) took $$(($$(date +%s) - begin)) s"; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$(1): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

ci:
	$(call run_phases,ci,$(CI_PHASES))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

include flow/views.mk
include checks/sim.mk
include checks/handoff.mk
include checks/abstract.mk

FINAL_DB         := $(RESULTS)/6_final.odb
SIGNOFF_OUT      := $(BUILD_DIR)/signoff/$(DESIGN)
SIGNOFF_OUT_1G25 := $(BUILD_DIR)/signoff/$(DESIGN)_1g25
SIGNOFF_STEPS    := final views check-abstract check-abstract-fault signoff-run signoff-run-1g25 final-floorplan \
                    final-vt check-clock check-clock-faults check-faults check-scan-shift check-scan-shift-fault \
                    check-reset-x check-reset-x-fault check-handoff-timing check-handoff-timing-fault \
                    check-timing-models check-timing-models-fault clock-groups clock-groups-fault power-groups
FINAL_FAULTS     := $(BUILD_DIR)/checks/final

.PHONY: signoff signoff-run signoff-run-1g25 final-floorplan final-vt

signoff-run: bench-cases
	signoff run $(SIGNOFF_CFG) --out $(SIGNOFF_OUT)

signoff-run-1g25: bench-cases
	signoff run $(SIGNOFF_CFG_1G25) --out $(SIGNOFF_OUT_1G25)

final-floorplan:
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_ODB=$(FINAL_DB)

final-vt:
	$(MAKE) --no-print-directory check-vt VT_ODB=$(FINAL_DB)

# From a clean checkout: every stage to GDS, the views, the whole sign-off
# run of both configurations and the project's own checks, one step after
# another
signoff:
	$(call run_phases,signoff,$(SIGNOFF_STEPS))
