# ----------------------------------------------------------------------------
# handoff.mk             Checks of the hand-off timing views
# ----------------------------------------------------------------------------

STA                  ?= sta
HANDOFF_VIEWS        ?= $(VIEWS_DIR)
HANDOFF_SIGNOFF      ?= $(SIGNOFF_OUT)
HANDOFF_SIGNOFF_1G25 ?= $(SIGNOFF_OUT_1G25)
HANDOFF_DIR          ?= $(CHECKS_DIR)/handoff
HANDOFF_RUN           = $(STA) -threads 4 -no_splash -exit

.PHONY: check-handoff-timing check-handoff-timing-fault check-timing-models check-timing-models-fault

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------

# One plain session for each grade, mode and corner, on the hand-off netlist,
# SPEF and SDC, against the worst slacks and endpoint slacks of the sign-off
# run of that grade's configuration
handoff_timing = HANDOFF_GRADE=$(6) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(3)" \
    HANDOFF_NETLIST=$(HANDOFF_VIEWS)/$(DESIGN).v HANDOFF_SPEF=$(HANDOFF_VIEWS)/$(DESIGN)_$(4).spef \
    HANDOFF_SDC=$(5) HANDOFF_SIGNOFF=$(7) $(HANDOFF_RUN) checks/handoff_timing.tcl

# Table for a run record
handoff_format = '%-5s  %-6s  %-6s  %9s  %9s  %9s  %9s  %10s  %10s  %9s\n'
handoff_rule   = printf $(handoff_format) ===== ====== ====== ========= ========= ========= ========= \
                     ========== ========== =========
handoff_header = printf $(handoff_format) Grade Mode Corner "Setup ps" Sign-off "Hold ps" Sign-off \
                     "Setup ends" "Hold ends" "Diff ps"

check-handoff-timing:
	@mkdir -p $(HANDOFF_DIR)
	@failed=0; rows=$(HANDOFF_DIR)/timing_rows.txt; : > $$rows; \
	for grade in 1g1 1g25; do \
	    case $$grade in \
	        1g1) prefix=$(DESIGN); run=$(HANDOFF_SIGNOFF) ;; \
	        *)   prefix=$(DESIGN)_$$grade; run=$(HANDOFF_SIGNOFF_1G25) ;; \
	    esac; \
	    for mode in func shift; do \
	        for corner in ss ff; do \
	            case $$corner in ss) libs="$(call CORNER_LIBS,SLOW)" ;; *) libs="$(call CORNER_LIBS,FAST)" ;; esac; \
	            label=$$(echo $$corner | tr a-z A-Z); \
	            log=$(HANDOFF_DIR)/timing_$${grade}_$${mode}_$$corner.log; \
	            $(call handoff_timing,$$mode,$$label,$$libs,$$corner,$(HANDOFF_VIEWS)/$${prefix}_$${mode}_$$corner.sdc,$$grade,$$run) \
	                > $$log 2>&1 || failed=1; \
	            grep -E '^(PASS|FAIL|RESULT|       )' $$log; \
	            grep -q '^RESULT PASS' $$log || failed=1; \
	            sed -n 's/^ROW //p' $$log >> $$rows; \
	        done; \
	    done; \
	done; \
	echo; $(handoff_rule); $(handoff_header); $(handoff_rule); cat $$rows; $(handoff_rule); \
	exit $$failed

# The trigger's -max output budget is dropped from a copy of the func SS
# file at 1.1 GHz. The clean file must pass on the setup endpoints, and the
# copy fail.
HANDOFF_FAULT := $(HANDOFF_DIR)/fault_trigger_budget

check-handoff-timing-fault:
	@mkdir -p $(HANDOFF_FAULT)
	@sdc=$(HANDOFF_VIEWS)/$(DESIGN)_func_ss.sdc; planted=$(HANDOFF_FAULT)/$(DESIGN)_func_ss.sdc; \
	libs="$(call CORNER_LIBS,SLOW)"; \
	awk '/^set_output_delay .* -max .*\[get_ports \{trig_over_budget\}\]$$/ { dropped++; next } { print } \
	    END { exit dropped != 1 }' $$sdc > $$planted \
	    || { echo "FAIL fault trigger_budget: not planted, no single -max output delay of trig_over_budget in $$sdc"; exit 1; }; \
	$(call handoff_timing,func,SS,$$libs,ss,$$sdc,1g1,$(HANDOFF_SIGNOFF)) > $(HANDOFF_FAULT)/clean.log 2>&1; \
	$(call handoff_timing,func,SS,$$libs,ss,$$planted,1g1,$(HANDOFF_SIGNOFF)) > $(HANDOFF_FAULT)/check.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|RESULT|       )' $(HANDOFF_FAULT)/check.log; \
	clean=$$(grep '^[A-Z]* setup_endpoints_1g1_func_SS:' $(HANDOFF_FAULT)/clean.log); \
	if [ $$status -ne 0 ] && grep -q '^FAIL setup_endpoints_1g1_func_SS:' $(HANDOFF_FAULT)/check.log \
	        && echo "$$clean" | grep -q '^PASS'; then \
	    echo "PASS fault trigger_budget: check-handoff-timing fails on the setup endpoints of func SS at 1.1 GHz"; \
	else \
	    echo "FAIL fault trigger_budget: exited $$status, clean '$$clean', see $(HANDOFF_FAULT)"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# The flat block is timed first, from the constraints that the model was
# written from, and the late and early models then in a session of their own
timing_models_flat = MODEL_SIDE=flat MODEL_CORNER=$(1) MODEL_DIR=$(3) MODEL_LIBS="$(2)" \
    MODEL_NETLIST=$(HANDOFF_VIEWS)/$(DESIGN).v MODEL_SPEF=$(HANDOFF_VIEWS)/$(DESIGN)_$(4).spef \
    MODEL_SDC=flow/views/felis_ppe_views.sdc $(HANDOFF_RUN) checks/timing_models.tcl
timing_models_model = MODEL_SIDE=model MODEL_CORNER=$(1) MODEL_DIR=$(2) MODEL_LIBERTY=$(3) MODEL_LIBERTY_MIN=$(4) \
    $(HANDOFF_RUN) checks/timing_models.tcl

check-timing-models:
	@mkdir -p $(HANDOFF_DIR)/models
	@failed=0; \
	for corner in ss ff; do \
	    case $$corner in ss) libs="$(call CORNER_LIBS,SLOW)" ;; *) libs="$(call CORNER_LIBS,FAST)" ;; esac; \
	    label=$$(echo $$corner | tr a-z A-Z); \
	    log=$(HANDOFF_DIR)/models/$$corner; \
	    $(call timing_models_flat,$$label,$$libs,$(HANDOFF_DIR)/models,$$corner) > $$log.flat.log 2>&1 \
	        || { grep -E '^(FAIL|RESULT)' $$log.flat.log; failed=1; continue; }; \
	    $(call timing_models_model,$$label,$(HANDOFF_DIR)/models,$(HANDOFF_VIEWS)/$(DESIGN)_$$corner.lib,$(HANDOFF_VIEWS)/$(DESIGN)_$${corner}_min.lib) \
	        > $$log.model.log 2>&1 || failed=1; \
	    grep -E '^(tolerance|PASS|FAIL|NOTE|RESULT|       )' $$log.model.log; \
	    grep -q '^RESULT PASS' $$log.model.log || failed=1; \
	    sed -n '/^Corner/,$$p' $$log.model.log | grep -v '^RESULT'; \
	done; \
	exit $$failed

# Two bad inputs at SS, each of which must fail its own rows and pass the
# other model's: the late model with the trigger's clock-to-output table
# 5 ps later, and the late model read for min delays in place of the early
# one, which makes hold at the top optimistic. That copy gets a library name
# of its own, because the check refuses two libraries of one name.
MODELS_FAULT := $(HANDOFF_DIR)/fault_models

check-timing-models-fault:
	@mkdir -p $(MODELS_FAULT)
	@late=$(HANDOFF_VIEWS)/$(DESIGN)_ss.lib; early=$(HANDOFF_VIEWS)/$(DESIGN)_ss_min.lib; \
	arc=$(MODELS_FAULT)/$(DESIGN)_ss.lib; swap=$(MODELS_FAULT)/$(DESIGN)_ss_min.lib; \
	awk '/pin\("trig_over_budget"\)/ { pin = 1 } pin && /cell_rise\(/ { rise = 1 } \
	    pin && rise && /values\(/ { \
	        match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), value, ","); \
	        list = ""; for (i = 1; i <= count; i++) list = list (i > 1 ? "," : "") sprintf("%.5f", value[i] + 5); \
	        sub(/"[^"]*"/, "\"" list "\""); pin = 0; rise = 0; altered++ } \
	    { print } END { exit altered != 1 }' $$late > $$arc \
	    || { echo "FAIL fault trigger_arc: not planted, no clock-to-output table of trig_over_budget"; exit 1; }; \
	sed '0,/^library (/s/^library (\([a-z_]*\))/library (\1_min)/' $$late > $$swap; \
	grep -q '^library ($(DESIGN)_ss_min)' $$swap \
	    || { echo "FAIL fault late_as_early: not planted, no library line in $$late"; exit 1; }; \
	$(call timing_models_flat,SS,$(call CORNER_LIBS,SLOW),$(MODELS_FAULT),ss) > $(MODELS_FAULT)/flat.log 2>&1 \
	    || { echo "FAIL fault models: the flat block was not timed, see $(MODELS_FAULT)/flat.log"; exit 1; }; \
	failed=0; \
	$(call timing_models_model,SS,$(MODELS_FAULT),$$arc,$$early) > $(MODELS_FAULT)/trigger_arc.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|RESULT|       )' $(MODELS_FAULT)/trigger_arc.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL trigger_clock_to_output_SS:' $(MODELS_FAULT)/trigger_arc.log \
	        && grep -q '^PASS trigger_clock_to_output_early_no_load_SS:' $(MODELS_FAULT)/trigger_arc.log; then \
	    echo "PASS fault trigger_arc: check-timing-models fails on the trigger's late clock-to-output at SS"; \
	else \
	    echo "FAIL fault trigger_arc: exited $$status, the late trigger row did not fail or the early one did not pass"; \
	    failed=1; \
	fi; \
	$(call timing_models_model,SS,$(MODELS_FAULT),$$late,$$swap) > $(MODELS_FAULT)/late_as_early.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|RESULT|       )' $(MODELS_FAULT)/late_as_early.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL trigger_clock_to_output_early_no_load_SS:' $(MODELS_FAULT)/late_as_early.log \
	        && grep -q '^FAIL trigger_clock_to_output_early_SS:' $(MODELS_FAULT)/late_as_early.log \
	        && grep -q '^PASS trigger_clock_to_output_SS:' $(MODELS_FAULT)/late_as_early.log; then \
	    echo "PASS fault late_as_early: check-timing-models fails on the early clock-to-output at SS"; \
	else \
	    echo "FAIL fault late_as_early: exited $$status, the early trigger rows did not fail or the late one did not pass"; \
	    failed=1; \
	fi; \
	exit $$failed
