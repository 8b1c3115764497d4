# ----------------------------------------------------------------------------
# sim.mk                 Scan shift and reset simulations of felis_ppe
# ----------------------------------------------------------------------------

PYTHON       ?= python3
SIM_DIR      ?= build/checks/sim
SIM_RESULTS  ?= build/felis_ppe/results/asap7/felis_ppe/base
SCAN_ODB     ?= $(SIM_RESULTS)/6_final.odb
SCAN_NETLIST ?=
SCAN_CHAINS  ?= $(SIM_RESULTS)/scan_chains.txt
SCAN_FAULT   ?= swap

# A netlist given in SCAN_NETLIST is used in place of the database
SCAN_SOURCE   = $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--odb $(SCAN_ODB))

# Chains that each planted fault must fail
SCAN_FAULT_CHAINS_swap := 1 5
SCAN_FAULT_CHAINS_cut  := 3

.PHONY: check-scan-shift check-scan-shift-fault check-reset-x check-reset-x-fault

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

check-scan-shift:
	$(PYTHON) checks/sim/scan_shift.py $(SCAN_SOURCE) --chains $(SCAN_CHAINS) --out $(SIM_DIR)/scan

# The fault is planted in a copy of the netlist. The check must fail on
# exactly the chains that the fault touches and pass on the others.
check-scan-shift-fault:
	@mkdir -p $(SIM_DIR)
	@log=$(SIM_DIR)/scan_fault_$(SCAN_FAULT).log; \
	$(PYTHON) checks/sim/scan_shift.py $(SCAN_SOURCE) --chains $(SCAN_CHAINS) \
	    --out $(SIM_DIR)/scan_fault_$(SCAN_FAULT) --fault $(SCAN_FAULT) > $$log 2>&1; \
	status=$$?; \
	grep -E '^(fault planted|PASS chain|FAIL chain|    |RESULT)' $$log; \
	wanted="$(SCAN_FAULT_CHAINS_$(SCAN_FAULT))"; \
	failed=$$(sed -n 's/^FAIL chain \([0-9]*\) .*/\1/p' $$log | tr '\n' ' ' | sed 's/ $$//'); \
	passed=$$(grep -c '^PASS chain' $$log); \
	if [ $$status -ne 0 ] && grep -q '^fault planted' $$log && [ -n "$$wanted" ] \
	        && [ "$$failed" = "$$wanted" ] && [ $$((passed + $$(echo $$wanted | wc -w))) -eq 8 ]; then \
	    echo "PASS fault $(SCAN_FAULT): check-scan-shift fails on chains $$failed only"; \
	else \
	    echo "FAIL fault $(SCAN_FAULT): check-scan-shift exited $$status, failed chains '$$failed', wanted '$$wanted', see $$log"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

check-reset-x:
	sh checks/sim/reset_x.sh $(SIM_DIR)/reset_x

# The energy reset is dropped from a copy of the RTL, and the energy
# register group must fail.
RESET_X_FAULT := $(SIM_DIR)/reset_x_fault

check-reset-x-fault:
	@rm -rf $(RESET_X_FAULT) && mkdir -p $(RESET_X_FAULT)/source
	@cp -r rtl $(RESET_X_FAULT)/source/
	@sed -i '/^ *energy *<= .0;/d' $(RESET_X_FAULT)/source/rtl/ppe_window.sv
	@if cmp -s rtl/ppe_window.sv $(RESET_X_FAULT)/source/rtl/ppe_window.sv; then \
	    echo "FAIL fault energy_reset: not planted, no energy reset line in rtl/ppe_window.sv"; exit 1; \
	fi
	@sh checks/sim/reset_x.sh $(RESET_X_FAULT) $(RESET_X_FAULT)/source > $(RESET_X_FAULT)/check.log 2>&1; \
	status=$$?; \
	grep -E '^(==|FAIL|RESULT)' $(RESET_X_FAULT)/check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL energy register' $(RESET_X_FAULT)/check.log; then \
	    echo "PASS fault energy_reset: check-reset-x fails on the energy register"; \
	else \
	    echo "FAIL fault energy_reset: check-reset-x exited $$status without an energy register failure"; \
	    exit 1; \
	fi
