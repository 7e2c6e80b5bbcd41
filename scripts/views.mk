# hand-off views read as chip integration reads them
VIEWS_DEF ?= $(BUILD)/final/uopc.def
VIEWS_CHECKS ?= $(BUILD)/views_check
VIEWS_TEXT = uopc.lef uopc.pins uopc_func.sdc
VIEWS_CHECK_INPUTS = $(VIEWS_DEF) scripts/check_views.tcl scripts/timing_procs.tcl flow/settings.tcl

# Flat timing of the ports from the same views, one corner a session, which the views check holds the models to.
FLAT_LOGS = $(VIEWS_CHECKS)/flat_ss.log $(VIEWS_CHECKS)/flat_ff.log

# $(call FLAT_PORTS,VIEWS FOLDER,CORNER)
FLAT_PORTS = VIEWS=$(1) CORNER=$(2) SETTINGS=flow/settings.tcl PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) scripts/flat_ports.tcl

$(VIEWS_CHECKS)/flat_%.log: $(VIEWS) scripts/flat_ports.tcl scripts/timing_procs.tcl flow/settings.tcl
	@mkdir -p $(@D)
	-$(call LOGGED,$@.new,$(call FLAT_PORTS,$(BUILD)/views,$*))
	@mv $@.new $@

.PHONY: flat-ports flat-ports-faults
flat-ports: $(FLAT_LOGS)
	@grep -hE '^(flat|FAIL)' $(FLAT_LOGS)
	@for log in $(FLAT_LOGS); do grep -qx 'exit status 0' $$log || exit 1; done

# The fill inputs lose their input delays, so that the interface is left untimed and the run must fail.
flat-ports-faults: $(VIEWS) scripts/flat_ports.tcl scripts/timing_procs.tcl flow/settings.tcl
	@rm -rf $(VIEWS_CHECKS)/flat_faults
	@mkdir -p $(VIEWS_CHECKS)/flat_faults/views
	grep -v '^set_input_delay .*get_ports {fill_' $(BUILD)/views/uopc_func.sdc > $(VIEWS_CHECKS)/flat_faults/views/uopc_func.sdc
	for file in uopc.v uopc_ss.spef; do ln -s $(abspath $(BUILD)/views/$$file) $(VIEWS_CHECKS)/flat_faults/views/$$file; done
	-$(call LOGGED,$(VIEWS_CHECKS)/flat_faults/ss.log,$(call FLAT_PORTS,$(VIEWS_CHECKS)/flat_faults/views,ss))
	@grep -E '^(flat fill|FAIL)' $(VIEWS_CHECKS)/flat_faults/ss.log
	@$(call MUST_FAIL,$(VIEWS_CHECKS)/flat_faults/ss.log,'^flat fill ss: .*setup untimed')
	@echo "the flat port timing fails on a fill interface without input delays, as it must"

# $(call VIEWS_CHECK,VIEWS FOLDER,CORNER,WORK FOLDER)
VIEWS_CHECK = VIEWS=$(1) CORNER=$(2) WORK=$(3) FLAT=$(VIEWS_CHECKS)/flat_$(2).log DEF=$(VIEWS_DEF) \
  SETTINGS=flow/settings.tcl PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) scripts/check_views.tcl

# $(call FAULTY_VIEWS,FOLDER,SPOILED FILES): the real views, linked, but for the spoiled ones already there
FAULTY_VIEWS = for file in $(filter-out $(2),$(notdir $(VIEWS))); do ln -s $(abspath $(BUILD)/views/$$file) $(1)/$$file; done

.PHONY: check-views check-views-faults check-views-model-faults

# Each corner's model is timed in a session of its own, and each log keeps its exit status.
check-views: $(VIEWS) $(VIEWS_CHECK_INPUTS) $(FLAT_LOGS)
	@mkdir -p $(VIEWS_CHECKS)
	-$(call LOGGED,$(VIEWS_CHECKS)/ss.log,$(call VIEWS_CHECK,$(BUILD)/views,ss,$(VIEWS_CHECKS)/ss))
	-$(call LOGGED,$(VIEWS_CHECKS)/ff.log,$(call VIEWS_CHECK,$(BUILD)/views,ff,$(VIEWS_CHECKS)/ff))
	@grep -hE '^(PASS|FAIL|kept|left|insertion|[0-9]+ checks|Error)' $(VIEWS_CHECKS)/ss.log $(VIEWS_CHECKS)/ff.log
	python3 scripts/views_gate.py signoff/pending $(VIEWS_CHECKS)/ss.log $(VIEWS_CHECKS)/ff.log
	@grep -q '^PASS model against flat APB ss setup' $(VIEWS_CHECKS)/ss.log
	@grep -q '^PASS model against flat APB ff hold' $(VIEWS_CHECKS)/ff.log

# The abstract, the pin order and the functional constraints are spoiled; the other views are the real ones.
check-views-faults: $(VIEWS) $(VIEWS_CHECK_INPUTS) $(FLAT_LOGS) tests/cases/views_faults.sed
	@rm -rf $(VIEWS_CHECKS)/faults
	@mkdir -p $(VIEWS_CHECKS)/faults/views
	for file in $(VIEWS_TEXT); do sed -f tests/cases/views_faults.sed $(BUILD)/views/$$file > $(VIEWS_CHECKS)/faults/views/$$file; done
	$(call FAULTY_VIEWS,$(VIEWS_CHECKS)/faults/views,$(VIEWS_TEXT))
	-$(call LOGGED,$(VIEWS_CHECKS)/faults/ss.log,$(call VIEWS_CHECK,$(VIEWS_CHECKS)/faults/views,ss,$(VIEWS_CHECKS)/faults))
	@grep -E '^(FAIL|[0-9]+ checks)' $(VIEWS_CHECKS)/faults/ss.log
	@$(call MUST_FAIL,$(VIEWS_CHECKS)/faults/ss.log,'^FAIL lef size' '^FAIL pin order: .* 2 differ' \
	  '^FAIL budget fill ss: .*600 on clk' '^PASS model ss')
	@echo "the views check fails on the spoiled abstract, pin order and budget, as it must"
	printf 'FAIL model against flat fill ff hold: model +1.0, flat +0.0, model minus flat +1.0 ps\n1 checks, 1 failed\n' \
	  > $(VIEWS_CHECKS)/faults/gate.log
	-$(call LOGGED,$(VIEWS_CHECKS)/faults/gate_unlisted.log,python3 scripts/views_gate.py /dev/null $(VIEWS_CHECKS)/faults/gate.log)
	head -1 $(VIEWS_CHECKS)/faults/gate.log > $(VIEWS_CHECKS)/faults/cut.log
	-$(call LOGGED,$(VIEWS_CHECKS)/faults/gate_cut.log,python3 scripts/views_gate.py signoff/pending $(VIEWS_CHECKS)/faults/cut.log)
	printf 'views-fill-ff-hold  listed\n' > $(VIEWS_CHECKS)/faults/stale_pending
	sed 's/^FAIL/PASS/; s/ 1 failed/ 0 failed/' $(VIEWS_CHECKS)/faults/gate.log > $(VIEWS_CHECKS)/faults/passed.log
	-$(call LOGGED,$(VIEWS_CHECKS)/faults/gate_stale.log,python3 scripts/views_gate.py $(VIEWS_CHECKS)/faults/stale_pending $(VIEWS_CHECKS)/faults/passed.log)
	@$(call MUST_FAIL,$(VIEWS_CHECKS)/faults/gate_unlisted.log,'^FAIL views gate: FAIL model against flat fill ff hold')
	@$(call MUST_FAIL,$(VIEWS_CHECKS)/faults/gate_cut.log,'did not run to its summary')
	@$(call MUST_FAIL,$(VIEWS_CHECKS)/faults/gate_stale.log,'views-fill-ff-hold is listed .* but does not fail')
	@echo "the views gate fails on an unlisted comparison, on a log cut short and on a listed comparison that passes, as it must"

# The slow model is written again by the flow's own scripts, from a copy of the constraints without the
# derates, and must read better than flat timing of the layout.
MODEL_FAULTS = $(VIEWS_CHECKS)/model_faults

check-views-model-faults: $(VIEWS) $(VIEWS_CHECK_INPUTS) $(FLAT_LOGS) $(BUILD)/6_eco.odb flow/views.tcl flow/model.tcl
	@rm -rf $(MODEL_FAULTS)
	@mkdir -p $(MODEL_FAULTS)/constraints $(MODEL_FAULTS)/views
	for file in $(CONSTRAINTS); do grep -v '^\s*set_timing_derate\s' $$file > $(MODEL_FAULTS)/constraints/$$(basename $$file); done
	@! grep -q 'set_timing_derate' $(MODEL_FAULTS)/constraints/*.sdc
	ln -s $(abspath $(BUILD)/views/uopc_func.sdc) $(MODEL_FAULTS)/views/uopc_func.sdc
	CORNER=ss CONSTRAINTS=$(MODEL_FAULTS)/constraints VIEWS_OUT=$(MODEL_FAULTS)/views \
	  $(LAYOUT) -log $(MODEL_FAULTS)/views_ss.log flow/views.tcl > /dev/null
	CORNER=ss CONSTRAINTS=$(MODEL_FAULTS)/constraints VIEWS_OUT=$(MODEL_FAULTS)/views \
	  $(LAYOUT) -log $(MODEL_FAULTS)/model_ss.log flow/model.tcl > /dev/null
	@rm -f $(MODEL_FAULTS)/views/uopc_ss.spef
	$(call FAULTY_VIEWS,$(MODEL_FAULTS)/views,uopc_ss.lib uopc_func.sdc)
	-$(call LOGGED,$(MODEL_FAULTS)/ss.log,$(call VIEWS_CHECK,$(MODEL_FAULTS)/views,ss,$(MODEL_FAULTS)))
	@grep -E '^(FAIL|PASS model against|[0-9]+ checks)' $(MODEL_FAULTS)/ss.log
	@$(call MUST_FAIL,$(MODEL_FAULTS)/ss.log,'^PASS model ss' '^FAIL model against flat lookup ss setup' \
	  '^FAIL model against flat delivery ss setup')
	@echo "the views check fails on a slow model written without the derates, as it must"
