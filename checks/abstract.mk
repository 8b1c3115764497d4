# ----------------------------------------------------------------------------
# abstract.mk            Monitor windows of the LEF abstract
# ----------------------------------------------------------------------------

ABSTRACT_ODB       ?= $(RESULTS)/6_final.odb
ABSTRACT_LEF       ?= $(VIEWS_DIR)/$(DESIGN).lef
ABSTRACT_DIR       ?= $(CHECKS_DIR)/abstract
ABSTRACT_RUN        = ABSTRACT_ODB=$(ABSTRACT_ODB) $(CHECKS_RUN) -threads 4 checks/abstract.tcl

.PHONY: check-abstract check-abstract-fault

check-abstract:
	@mkdir -p $(ABSTRACT_DIR)
	@log=$(ABSTRACT_DIR)/check.log; \
	ABSTRACT_LEF=$(ABSTRACT_LEF) $(ABSTRACT_RUN) > $$log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|RESULT)' $$log || tail -n 5 $$log; \
	[ $$status -eq 0 ] && grep -q '^RESULT PASS' $$log

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# Each fault is a copy of the written abstract with one awk edit, and the
# check must fail on the named line. The edits that need a window take it
# from the clean run's line: keepout for M1, corridor_m2 and corridor_m3.
ABSTRACT_FAULT_DIR := $(ABSTRACT_DIR)/faults
ABSTRACT_FAULTS    := corridor_m3_closed corridor_pin_m2 keepout_m1_closed implant_closed \
                      obstruction_m6_missing obstruction_polygon pin_polygon outline_narrow

abstract_check_corridor_m3_closed     := corridor_window_M3
abstract_check_corridor_pin_m2        := corridor_window_M2
abstract_check_keepout_m1_closed      := keepout_window_M1
abstract_check_implant_closed         := keepout_implants
abstract_check_obstruction_m6_missing := covered_M6
abstract_check_obstruction_polygon    := lef_obstructions
abstract_check_pin_polygon            := lef_pins
abstract_check_outline_narrow         := outline

abstract_edit_corridor_m3_closed = \
    obs && $$1 == "LAYER" && $$2 == "M3" { print; print "     RECT  " corridor_m3 " ;"; planted++; next }
abstract_edit_corridor_pin_m2 = \
    pin == "ahb_hready" && $$1 == "LAYER" { print "      LAYER M2 ;"; planted++; next } \
    pin == "ahb_hready" && $$1 == "RECT" { split(corridor_m2, box, " "); middle = (box[1] + box[3]) / 2; \
        printf "        RECT  %.3f %.3f %.3f %.3f ;\n", middle - 0.009, box[4] - 0.24, middle + 0.009, box[4]; next }
abstract_edit_keepout_m1_closed = \
    obs && $$1 == "LAYER" && $$2 == "M1" { print; print "     RECT  " keepout " ;"; planted++; next }
abstract_edit_implant_closed = \
    obs && $$1 == "LAYER" && $$2 == "LVTN" { print; print "     RECT  " keepout " ;"; planted++; next }
abstract_edit_obstruction_m6_missing = \
    obs && $$1 == "LAYER" { layer = $$2 } \
    obs && layer == "M6" { planted++; next }
abstract_edit_obstruction_polygon = \
    obs && $$1 == "LAYER" && $$2 == "M5" { print; print "     POLYGON  0 0 1 0 1 1 0 1 ;"; planted++; next }
abstract_edit_pin_polygon = \
    pin == "ahb_hready" && $$1 == "RECT" { print; print "        POLYGON  0 0 1 0 1 1 0 1 ;"; planted++; next }
abstract_edit_outline_narrow = \
    $$1 == "SIZE" { printf "  SIZE %.3f BY %s ;\n", $$2 - 0.054, $$4; planted++; next }

# Sections of the abstract, for the edits
abstract_sections = \
    $$1 == "PIN" { pin = $$2 } $$1 == "END" && $$2 == pin { pin = "" } \
    $$1 == "OBS" { obs = 1 } obs && $$1 == "END" && NF == 1 { obs = 0 }

# Window of a clean PASS line, as four numbers
abstract_window = $$(sed -n 's/^PASS $(1): [a-z]* \([0-9.]* [0-9.]* [0-9.]* [0-9.]*\)[ ,].*/\1/p' $$clean)

abstract_fault = \
    planted=$(ABSTRACT_FAULT_DIR)/$(1).lef; log=$(ABSTRACT_FAULT_DIR)/$(1).log; \
    if awk -v keepout="$$keepout" -v corridor_m2="$$corridor_m2" -v corridor_m3="$$corridor_m3" \
            '$(abstract_sections) $(abstract_edit_$(1)) { print } END { exit !planted }' \
            $(ABSTRACT_LEF) > $$planted; then \
        ABSTRACT_LEF=$$planted $(ABSTRACT_RUN) > $$log 2>&1; \
        status=$$?; \
        grep -E '^(FAIL|RESULT)' $$log; \
        if [ $$status -ne 0 ] && grep -q '^FAIL $(abstract_check_$(1)):' $$log; then \
            echo "PASS fault $(1): check-abstract fails on $(abstract_check_$(1))"; \
        else \
            echo "FAIL fault $(1): exited $$status without a $(abstract_check_$(1)) failure, see $$log"; missed=1; \
        fi; \
    else \
        echo "FAIL fault $(1): not planted in $$planted"; missed=1; \
    fi;

check-abstract-fault:
	@mkdir -p $(ABSTRACT_FAULT_DIR)
	@clean=$(ABSTRACT_FAULT_DIR)/clean.log; \
	ABSTRACT_LEF=$(ABSTRACT_LEF) $(ABSTRACT_RUN) > $$clean 2>&1 \
	    || { grep -E '^(FAIL|RESULT)' $$clean; echo "FAIL fault clean: the written abstract does not pass, see $$clean"; exit 1; }; \
	keepout="$(call abstract_window,keepout_window_M1)"; \
	corridor_m2="$(call abstract_window,corridor_window_M2)"; \
	corridor_m3="$(call abstract_window,corridor_window_M3)"; \
	echo "clean: keep-out $$keepout, corridor M2 $$corridor_m2, corridor M3 $$corridor_m3"; \
	missed=0; \
	$(foreach fault,$(ABSTRACT_FAULTS),$(call abstract_fault,$(fault))) \
	exit $$missed
