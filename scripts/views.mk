# hand-off views read as chip integration reads them
VIEWS_DEF ?= $(BUILD)/final/uopc.def
VIEWS_CHECKS ?= $(BUILD)/views_check
VIEWS_TEXT = uopc.lef uopc.pins uopc_func.sdc

# $(call VIEWS_CHECK,VIEWS FOLDER,CORNER,WORK FOLDER)
VIEWS_CHECK = VIEWS=$(1) CORNER=$(2) WORK=$(3) DEF=$(VIEWS_DEF) SETTINGS=flow/settings.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
  $(LAYOUT) scripts/check_views.tcl

.PHONY: check-views check-views-faults

# Each corner's model is timed in a session of its own, and each log keeps its exit status.
check-views: $(VIEWS) $(VIEWS_DEF) scripts/check_views.tcl scripts/timing_procs.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_CHECKS)
	-$(call VIEWS_CHECK,$(BUILD)/views,ss,$(VIEWS_CHECKS)/ss) > $(VIEWS_CHECKS)/ss.log 2>&1; \
	  echo "exit status $$?" >> $(VIEWS_CHECKS)/ss.log
	-$(call VIEWS_CHECK,$(BUILD)/views,ff,$(VIEWS_CHECKS)/ff) > $(VIEWS_CHECKS)/ff.log 2>&1; \
	  echo "exit status $$?" >> $(VIEWS_CHECKS)/ff.log
	@grep -hE '^(PASS|FAIL|kept|left|[0-9]+ checks|Error)' $(VIEWS_CHECKS)/ss.log $(VIEWS_CHECKS)/ff.log
	@grep -qx 'exit status 0' $(VIEWS_CHECKS)/ss.log
	@grep -qx 'exit status 0' $(VIEWS_CHECKS)/ff.log
	@grep -q '^PASS budget delivery ss' $(VIEWS_CHECKS)/ss.log
	@grep -q '^PASS budget delivery ff' $(VIEWS_CHECKS)/ff.log

# The abstract, the pin order and the functional constraints are spoiled; the other views are the real ones.
check-views-faults: $(VIEWS) $(VIEWS_DEF) scripts/check_views.tcl scripts/timing_procs.tcl flow/settings.tcl tests/cases/views_faults.sed
	@rm -rf $(VIEWS_CHECKS)/faults
	@mkdir -p $(VIEWS_CHECKS)/faults/views
	for file in $(VIEWS_TEXT); do sed -f tests/cases/views_faults.sed $(BUILD)/views/$$file > $(VIEWS_CHECKS)/faults/views/$$file; done
	for file in $(filter-out $(VIEWS_TEXT),$(notdir $(VIEWS))); do ln -s $(abspath $(BUILD)/views/$$file) $(VIEWS_CHECKS)/faults/views/$$file; done
	-$(call VIEWS_CHECK,$(VIEWS_CHECKS)/faults/views,ss,$(VIEWS_CHECKS)/faults) > $(VIEWS_CHECKS)/faults/ss.log 2>&1; \
	  echo "exit status $$?" >> $(VIEWS_CHECKS)/faults/ss.log
	@grep -E '^(FAIL|[0-9]+ checks)' $(VIEWS_CHECKS)/faults/ss.log
	@! grep -qx 'exit status 0' $(VIEWS_CHECKS)/faults/ss.log
	@grep -q '^FAIL lef size' $(VIEWS_CHECKS)/faults/ss.log
	@grep -q '^FAIL pin order: .* 2 differ' $(VIEWS_CHECKS)/faults/ss.log
	@grep -q '^FAIL budget fill ss: .*600 on clk' $(VIEWS_CHECKS)/faults/ss.log
	@grep -q '^PASS model ss' $(VIEWS_CHECKS)/faults/ss.log
	@echo "the views check fails on the spoiled abstract, pin order and budget, as it must"

# Flat timing of the ports from the same views, one corner a session, to set beside the models' figures above.
FLAT_PORTS = VIEWS=$(BUILD)/views CORNER=$(1) SETTINGS=flow/settings.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
  $(LAYOUT) scripts/flat_ports.tcl

.PHONY: flat-ports
flat-ports: $(VIEWS) scripts/flat_ports.tcl scripts/timing_procs.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_CHECKS)
	-$(call FLAT_PORTS,ss) > $(VIEWS_CHECKS)/flat_ss.log 2>&1; echo "exit status $$?" >> $(VIEWS_CHECKS)/flat_ss.log
	-$(call FLAT_PORTS,ff) > $(VIEWS_CHECKS)/flat_ff.log 2>&1; echo "exit status $$?" >> $(VIEWS_CHECKS)/flat_ff.log
	@grep -hE '^(flat|FAIL)' $(VIEWS_CHECKS)/flat_ss.log $(VIEWS_CHECKS)/flat_ff.log
	@grep -qx 'exit status 0' $(VIEWS_CHECKS)/flat_ss.log
	@grep -qx 'exit status 0' $(VIEWS_CHECKS)/flat_ff.log

# The fill inputs lose their input delays, so that the interface is left untimed and the run must fail.
.PHONY: flat-ports-faults
flat-ports-faults: $(VIEWS) scripts/flat_ports.tcl scripts/timing_procs.tcl flow/settings.tcl
	@rm -rf $(VIEWS_CHECKS)/flat_faults
	@mkdir -p $(VIEWS_CHECKS)/flat_faults/views
	grep -v '^set_input_delay .*get_ports {fill_' $(BUILD)/views/uopc_func.sdc > $(VIEWS_CHECKS)/flat_faults/views/uopc_func.sdc
	for file in uopc.v uopc_ss.spef; do ln -s $(abspath $(BUILD)/views/$$file) $(VIEWS_CHECKS)/flat_faults/views/$$file; done
	-VIEWS=$(VIEWS_CHECKS)/flat_faults/views CORNER=ss SETTINGS=flow/settings.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT) scripts/flat_ports.tcl > $(VIEWS_CHECKS)/flat_faults/ss.log 2>&1; \
	  echo "exit status $$?" >> $(VIEWS_CHECKS)/flat_faults/ss.log
	@grep -E '^(flat fill|FAIL)' $(VIEWS_CHECKS)/flat_faults/ss.log
	@! grep -qx 'exit status 0' $(VIEWS_CHECKS)/flat_faults/ss.log
	@grep -q '^flat fill ss: .*setup untimed' $(VIEWS_CHECKS)/flat_faults/ss.log
	@echo "the flat port timing fails on a fill interface without input delays, as it must"
