# ----------------------------------------------------------------------------
# sim.mk                 Scan shift and reset simulations of felis_ppe
# ----------------------------------------------------------------------------

PYTHON       ?= python3
SIM_DIR      ?= build/checks/sim
SIM_RESULTS  ?= build/felis_ppe/results/asap7/felis_ppe/base
SCAN_ODB     ?= $(SIM_RESULTS)/6_final.odb
SCAN_NETLIST ?=
SCAN_CHAINS  ?= $(SIM_RESULTS)/scan_chains_leaf.txt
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

# Each fault is planted in a copy of the RTL, and the check must fail on
# the named signal group. Without the energy reset the energy register stays
# unknown. Without the arm and reset-seen terms of the start, the enable
# synchronizer, which has no reset, leaves the compute state unknown after a
# one-cycle power-up reset.
RESET_X_FAULT := $(SIM_DIR)/reset_x_fault

# $(call reset_x_fault,NAME,FILE,SED_SCRIPT,GROUP)
define reset_x_fault
	@rm -rf $(RESET_X_FAULT)/$(1) && mkdir -p $(RESET_X_FAULT)/$(1)/source
	@cp -r rtl $(RESET_X_FAULT)/$(1)/source/
	@sed -i '$(3)' $(RESET_X_FAULT)/$(1)/source/$(2)
	@if cmp -s $(2) $(RESET_X_FAULT)/$(1)/source/$(2); then \
	    echo "FAIL fault $(1): not planted, $(2) unchanged"; exit 1; \
	fi
	@sh checks/sim/reset_x.sh $(RESET_X_FAULT)/$(1) $(RESET_X_FAULT)/$(1)/source > $(RESET_X_FAULT)/$(1)/check.log 2>&1; \
	status=$$?; \
	grep -E '^(==|FAIL|RESULT)' $(RESET_X_FAULT)/$(1)/check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL $(4):' $(RESET_X_FAULT)/$(1)/check.log; then \
	    echo "PASS fault $(1): check-reset-x fails on the $(4)"; \
	else \
	    echo "FAIL fault $(1): check-reset-x exited $$status without a failure of the $(4)"; \
	    exit 1; \
	fi
endef

check-reset-x-fault:
	$(call reset_x_fault,energy_reset,rtl/ppe_window.sv,/^ *energy *<= .0;/d,energy register)
	$(call reset_x_fault,start_guards,rtl/ppe_ctrl.sv,s/ & enable_armed & enable_sync & ~table_write & ~reset_seen;/ \& enable_sync \& ~table_write;/,compute state)
