CHECKS := build/checks
CHECK_THREADS ?= 4
CHECK_DEF ?= $(BUILD)/final/uopc.def
CHECK_SCAN_DEF ?= $(BUILD)/3_scan.def
CHECK_NETLIST ?= $(BUILD)/final/uopc.v

# $(call LOGGED,LOG,COMMAND) runs a check into its log and adds the exit status, so that the report stays for
# the rules that read it whatever the outcome. $(call MUST_FAIL,LOG,PATTERNS) holds a run on a planted fault
# to its purpose: it must not end cleanly, and its log must hold each pattern (single-quoted).
LOGGED = $(2) > $(1) 2>&1; echo "exit status $$?" >> $(1)
MUST_FAIL = ! grep -qx 'exit status 0' $(1) && for pattern in $(2); do grep -q -- "$$pattern" $(1) || \
  { echo "$(1) holds no line like $$pattern"; exit 1; }; done

.PHONY: checks check-floorplan check-floorplan-faults check-scan-shift check-scan-shift-faults
checks: check-floorplan check-scan-shift check-four-state check-slvt-share

# floorplan, pins, layers and scan chains
FLOORPLAN_CHECK = BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=flow/settings.tcl SCAN_DEF=$(CHECK_SCAN_DEF) \
  openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/check_floorplan.tcl

# The log keeps the exit status, so that the chain table is there for the shift simulation even when a
# check fails.
$(CHECKS)/floorplan/check.log $(CHECKS)/floorplan/scan_chains.tsv &: $(CHECK_DEF) $(CHECK_SCAN_DEF) \
    scripts/check_floorplan.tcl flow/clock_port.tcl flow/settings.tcl
	@mkdir -p $(CHECKS)/floorplan
	@rm -f $(CHECKS)/floorplan/scan_chains.tsv
	-DEF=$(CHECK_DEF) SCAN_REPORT=$(CHECKS)/floorplan/scan_chains.tsv $(FLOORPLAN_CHECK) \
	  > $(CHECKS)/floorplan/check.log.new 2>&1; echo "exit status $$?" >> $(CHECKS)/floorplan/check.log.new
	@mv $(CHECKS)/floorplan/check.log.new $(CHECKS)/floorplan/check.log

check-floorplan: $(CHECKS)/floorplan/check.log
	@grep -E '^(PASS|FAIL|  |[0-9]+ checks|scan links|Error)' $<
	@grep -qx 'exit status 0' $<

check-floorplan-faults: $(CHECK_DEF) $(CHECK_SCAN_DEF) scripts/check_floorplan.tcl flow/clock_port.tcl tests/cases/floorplan_faults.sed
	@mkdir -p $(CHECKS)/floorplan_faults
	sed -f tests/cases/floorplan_faults.sed $(CHECK_DEF) > $(CHECKS)/floorplan_faults/layout.def
	-$(call LOGGED,$(CHECKS)/floorplan_faults/check.log,DEF=$(CHECKS)/floorplan_faults/layout.def $(FLOORPLAN_CHECK))
	@grep -E '^(FAIL|  chain 3 )' $(CHECKS)/floorplan_faults/check.log
	@$(call MUST_FAIL,$(CHECKS)/floorplan_faults/check.log,'^FAIL outline' '^FAIL macro orientation' \
	  '^FAIL pin sides' '^FAIL routing layers' '^FAIL macro clock gates' '^  chain 3 ')
	@echo "the floorplan check fails on the edited layout, as it must"

# scan shift through every chain
CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_MODELS = model/macros/sram_fault.sv model/macros/fakeram7_64x256.sv model/macros/fakeram7_64x28.sv \
  model/macros/fakeregfile_64x64.sv

# The kit models one threshold only, so the L and SL cells are renamed copies, and each primitive is kept once.
$(CHECKS)/cells/asap7_cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	for flavor in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $(CELL_MODELS); done \
	  | awk '/^primitive /{ skip = seen[$$2]++ } !skip { print } /^endprimitive/{ skip = 0 }' > $@

CHAIN_HEADER = awk -F'\t' 'NR > 1 { count++; lengths = lengths separator $$2; inverted = inverted separator $$3; \
  separator = ", " } END { printf "localparam int CHAINS = %d;\n", count; \
  printf "localparam int EXPECTED_LENGTH [CHAINS] = '"'"'{%s};\n", lengths; \
  printf "localparam bit EXPECTED_INVERTED [CHAINS] = '"'"'{%s};\n", inverted }'

SHIFT_INPUTS = $(CHECKS)/floorplan/scan_chains.tsv $(CHECKS)/cells/asap7_cells.v $(CHECK_NETLIST) $(MACRO_MODELS) \
  scripts/scan_shift_tb.sv

define shift_file_list
printf '%s\n' +incdir+$(1) $(CHECKS)/cells/asap7_cells.v $(MACRO_MODELS) $(CHECK_NETLIST) scripts/scan_shift_tb.sv \
  > $(1)/files.f
endef

check-scan-shift: $(SHIFT_INPUTS)
	@mkdir -p $(CHECKS)/scan_shift
	$(CHAIN_HEADER) $(CHECKS)/floorplan/scan_chains.tsv > $(CHECKS)/scan_shift/scan_chains.svh
	@$(call shift_file_list,$(CHECKS)/scan_shift)
	-$(call LOGGED,$(CHECKS)/scan_shift/sim.log,$(call GATE_SIMULATION,$(CHECKS)/scan_shift/files.f,scan_shift_tb))
	@grep -E '^(PASS|FAIL|[0-9]+ passed)' $(CHECKS)/scan_shift/sim.log
	@grep -qx 'exit status 0' $(CHECKS)/scan_shift/sim.log
	@grep -qx '16 passed, 0 failed' $(CHECKS)/scan_shift/sim.log

check-scan-shift-faults: $(SHIFT_INPUTS) tests/cases/scan_shift_faults.awk
	@mkdir -p $(CHECKS)/scan_shift_faults
	awk -f tests/cases/scan_shift_faults.awk $(CHECKS)/floorplan/scan_chains.tsv | $(CHAIN_HEADER) \
	  > $(CHECKS)/scan_shift_faults/scan_chains.svh
	@$(call shift_file_list,$(CHECKS)/scan_shift_faults)
	-$(call LOGGED,$(CHECKS)/scan_shift_faults/sim.log,$(call GATE_SIMULATION,$(CHECKS)/scan_shift_faults/files.f,scan_shift_tb))
	@grep -E '^FAIL chain [34]:' $(CHECKS)/scan_shift_faults/sim.log
	@$(call MUST_FAIL,$(CHECKS)/scan_shift_faults/sim.log,'^FAIL chain 3:' '^FAIL chain 4:')
	@echo "the shift simulation fails on the wrong chain table, as it must"

# routed layout against the CI gate
.PHONY: check-route check-route-faults
check-route:
	python3 scripts/check_route.py $(BUILD) signoff/pending

check-route-faults: tests/cases/route_faults.sed
	@mkdir -p $(CHECKS)/route_faults
	sed -f tests/cases/route_faults.sed $(BUILD)/6_eco.log > $(CHECKS)/route_faults/6_eco.log
	printf 'violation type: Short\n\tsrcs: net:a net:b\n' > $(CHECKS)/route_faults/6_eco_drc.rpt
	-$(call LOGGED,$(CHECKS)/route_faults/check.log,python3 scripts/check_route.py $(CHECKS)/route_faults signoff/pending)
	@$(call MUST_FAIL,$(CHECKS)/route_faults/check.log,'^FAIL route-hold-func_ff' '^FAIL route-drc' \
	  '^FAIL route-slew-shift_ss' '^exit status 1$$')
	@echo "the route gate fails on the edited log and marker, as it must"

# no control output unknown after reset, simulated in four states from an unknown start
FOUR_STATE_NETLIST ?= $(BUILD)/final/uopc.v
FOUR_STATE_INPUTS = $(CHECKS)/cells/asap7_cells.v $(MACRO_MODELS) scripts/four_state_tb.sv

define four_state_file_list
printf '%s\n' $(CHECKS)/cells/asap7_cells.v $(MACRO_MODELS) $(2) scripts/four_state_tb.sv > $(1)/files.f
endef

.PHONY: check-four-state check-four-state-faults
# The second run holds a fill on offer through both resets from time 0.
check-four-state: $(FOUR_STATE_NETLIST) $(FOUR_STATE_INPUTS)
	@mkdir -p $(CHECKS)/four_state
	@$(call four_state_file_list,$(CHECKS)/four_state,$(FOUR_STATE_NETLIST))
	-$(call LOGGED,$(CHECKS)/four_state/sim.log,$(call GATE_SIMULATION,$(CHECKS)/four_state/files.f,four_state_tb))
	-$(call LOGGED,$(CHECKS)/four_state/fill_offered.log,$(call GATE_SIMULATION,$(CHECKS)/four_state/files.f,four_state_tb) \
	  +fill_offered)
	@for log in sim fill_offered; do grep -E '^(PASS|FAIL|[a-z_]+ known from)' $(CHECKS)/four_state/$$log.log; done
	@for log in sim fill_offered; do grep -qx 'exit status 0' $(CHECKS)/four_state/$$log.log || exit 1; done
	@! grep -q '^FAIL' $(CHECKS)/four_state/sim.log $(CHECKS)/four_state/fill_offered.log
	@for log in sim fill_offered; do grep -q '^PASS four-state' $(CHECKS)/four_state/$$log.log || exit 1; done

# The fault leaves the D input of the flop behind inv_ready open, so the port is unknown once the
# reset gate opens.
check-four-state-faults: $(FOUR_STATE_NETLIST) $(FOUR_STATE_INPUTS) tests/cases/four_state_faults.sed
	@mkdir -p $(CHECKS)/four_state_faults
	sed -f tests/cases/four_state_faults.sed $(FOUR_STATE_NETLIST) > $(CHECKS)/four_state_faults/uopc.v
	@! cmp -s $(FOUR_STATE_NETLIST) $(CHECKS)/four_state_faults/uopc.v
	@$(call four_state_file_list,$(CHECKS)/four_state_faults,$(CHECKS)/four_state_faults/uopc.v)
	-$(call LOGGED,$(CHECKS)/four_state_faults/sim.log,$(call GATE_SIMULATION,$(CHECKS)/four_state_faults/files.f,four_state_tb))
	@grep -E '^(PASS|FAIL)' $(CHECKS)/four_state_faults/sim.log
	@$(call MUST_FAIL,$(CHECKS)/four_state_faults/sim.log,'^FAIL inv_ready unknown' '^FAIL four-state')
	@echo "the four-state simulation fails on the netlist with an open ready flop, as it must"

# share of SLVT among the logic cells of the final layout
SLVT_DEF ?= $(BUILD)/final/uopc.def

.PHONY: check-slvt-share check-slvt-share-faults
check-slvt-share: $(SLVT_DEF) scripts/slvt_share.py
	python3 scripts/slvt_share.py $(SLVT_DEF)

check-slvt-share-faults: $(SLVT_DEF) scripts/slvt_share.py tests/cases/slvt_share_faults.sed
	@mkdir -p $(CHECKS)/slvt_share_faults
	sed -f tests/cases/slvt_share_faults.sed $(SLVT_DEF) > $(CHECKS)/slvt_share_faults/layout.def
	-$(call LOGGED,$(CHECKS)/slvt_share_faults/check.log,python3 scripts/slvt_share.py $(CHECKS)/slvt_share_faults/layout.def)
	@cat $(CHECKS)/slvt_share_faults/check.log
	@$(call MUST_FAIL,$(CHECKS)/slvt_share_faults/check.log,'^exit status 1$$' \
	  '^FAIL slvt-share: [0-9.]*% of [0-9]* logic cells are SLVT')
	@echo "the SLVT share check fails on the layout with SLVT inverters and buffers, as it must"

# idle against full standard-cell power
.PHONY: check-idle-power check-idle-power-faults check-macro-gate-faults
POWER_NETLIST ?= $(BUILD)/final/uopc.v
POWER_DEF ?= $(BUILD)/final/uopc.def
POWER_CORNERS = ss tt
POWER_LIMIT_CORNER = ss
IDLE_POWER_LIMIT_PCT = 15
MIN_ANNOTATED_PCT = 95
POWER_BENCH = rtl/uopc_pkg.sv model/macros/sram_fault.sv model/uopc_model.sv tb/uopc_tb.sv
POWER_SIM_INPUTS = $(POWER_BENCH) scripts/power_window.sv $(CHECKS)/cells/asap7_cells.v \
  $(filter-out $(POWER_BENCH),$(MACRO_MODELS)) $(POWER_NETLIST)
POWER_ACTIVITY = $(CHECKS)/power/idle/activity.vcd $(CHECKS)/power/workload/activity.vcd
POWER_LOGS = $(foreach corner,$(POWER_CORNERS),$(CHECKS)/power/$(corner)_idle.log $(CHECKS)/power/$(corner)_workload.log)

# The bench runs once to pass and print its window, then again beside the window harness, which dumps the
# activity of that window alone and ends the run at its close.
$(POWER_ACTIVITY): $(CHECKS)/power/%/activity.vcd: $(POWER_SIM_INPUTS)
	@mkdir -p $(@D)
	@rm -f $@ $@.new
	@printf '%s\n' $(POWER_SIM_INPUTS) > $(@D)/files.f
	$(call BENCH_SIMULATION,$(@D)/files.f,uopc_tb) +test=$* > $(@D)/bench.log 2>&1
	@grep -qx 'BENCH PASS' $(@D)/bench.log
	@from=$$(awk '$$1 == "FIGURE" && $$2 == "$*_from_ns" { print $$3 }' $(@D)/bench.log); \
	  to=$$(awk '$$1 == "FIGURE" && $$2 == "$*_to_ns" { print $$3 }' $(@D)/bench.log); \
	  test -n "$$from" -a -n "$$to" || { echo "FAIL no $* window in $(@D)/bench.log"; exit 1; }; \
	  echo "$* window $$from to $$to ns"; \
	  $(call BENCH_SIMULATION,$(@D)/files.f,uopc_tb power_window) +test=$* \
	    +window_from_ns=$$from +window_to_ns=$$to +window_dump=$@.new > $(@D)/window.log 2>&1 && \
	  grep -qx "POWER WINDOW $$from $$to" $(@D)/window.log && \
	  ! grep -q 'BENCH FAIL' $(@D)/window.log && \
	  test -s $@.new || { echo "FAIL the $* window run, see $(@D)/window.log"; exit 1; }
	@mv $@.new $@

# $(call IDLE_POWER,CORNER,WINDOW,ACTIVITY,SPEF)
IDLE_POWER = CORNER=$(1) WINDOW=$(2) ACTIVITY=$(3) SPEF=$(4) ACTIVITY_SCOPE=uopc_tb/dut DEF=$(POWER_DEF) \
  MIN_ANNOTATED_PCT=$(MIN_ANNOTATED_PCT) THREADS=$(CHECK_THREADS) \
  openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/idle_power.tcl

# The log keeps the exit status, so that the table can name each run that failed.
define idle_power_run
$(CHECKS)/power/$(1)_$(2).log: $(CHECKS)/power/$(2)/activity.vcd $(POWER_DEF) scripts/idle_power.tcl $(SETTINGS) \
    $(CONSTRAINTS)
	-$$(call IDLE_POWER,$(1),$(2),$$<,$(CHECKS)/power/$(1)_$(2).spef) > $$@.new 2>&1; echo "exit status $$$$?" >> $$@.new
	@rm -f $(CHECKS)/power/$(1)_$(2).spef
	@mv $$@.new $$@
endef
$(foreach corner,$(POWER_CORNERS),$(foreach window,idle workload,$(eval $(call idle_power_run,$(corner),$(window)))))

# every macro clock pin must stay still in the idle window
MACRO_LIBERTY = $(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MACRO_CLOCK_PINS = 60
MACRO_CLOCK_COUNT = python3 scripts/macro_clock_toggles.py --scope uopc_tb.dut --liberty $(MACRO_LIBERTY) \
  --expect-pins $(MACRO_CLOCK_PINS)
MACRO_TOGGLES = $(MACRO_CLOCK_COUNT) --window idle
$(CHECKS)/power/idle_toggles.log: $(CHECKS)/power/idle/activity.vcd $(POWER_NETLIST) scripts/macro_clock_toggles.py
	-$(call LOGGED,$@.new,$(MACRO_TOGGLES) --netlist $(POWER_NETLIST) $<)
	@mv $@.new $@

check-idle-power: $(POWER_LOGS) $(CHECKS)/power/idle_toggles.log scripts/idle_power.py
	python3 scripts/idle_power.py --limit-pct $(IDLE_POWER_LIMIT_PCT) --limit-corner $(POWER_LIMIT_CORNER) \
	  --toggles $(CHECKS)/power/idle_toggles.log $(POWER_LOGS)

# The workload's activity given as the idle one must fail the ratio, and a dump of the ports alone the
# annotated share.
POWER_FAULTS = $(CHECKS)/power_faults
POWER_WORKLOAD = $(CHECKS)/power/workload/activity.vcd
check-idle-power-faults: $(POWER_LOGS) $(POWER_ACTIVITY) \
    scripts/idle_power.tcl scripts/idle_power.py tests/cases/idle_power_faults.awk
	@mkdir -p $(CHECKS)/power_faults
	-$(call LOGGED,$(POWER_FAULTS)/swapped.log,$(call IDLE_POWER,$(POWER_LIMIT_CORNER),idle,$(POWER_WORKLOAD),$(POWER_FAULTS)/swapped.spef))
	@rm -f $(CHECKS)/power_faults/swapped.spef
	-$(call LOGGED,$(CHECKS)/power_faults/swapped_table.log,python3 scripts/idle_power.py \
	  --limit-pct $(IDLE_POWER_LIMIT_PCT) --limit-corner $(POWER_LIMIT_CORNER) \
	  $(CHECKS)/power_faults/swapped.log $(filter-out %/$(POWER_LIMIT_CORNER)_idle.log,$(POWER_LOGS)))
	awk -f tests/cases/idle_power_faults.awk $(CHECKS)/power/idle/activity.vcd > $(CHECKS)/power_faults/ports.vcd
	-$(call LOGGED,$(POWER_FAULTS)/ports.log,$(call IDLE_POWER,$(POWER_LIMIT_CORNER),idle,$(POWER_FAULTS)/ports.vcd,$(POWER_FAULTS)/ports.spef))
	@rm -f $(CHECKS)/power_faults/ports.spef $(CHECKS)/power_faults/ports.vcd
	@grep -E '^(FAIL|[a-z]+ +[0-9])' $(CHECKS)/power_faults/swapped_table.log
	@grep -E '^activity|annotates' $(CHECKS)/power_faults/ports.log
	@$(call MUST_FAIL,$(CHECKS)/power_faults/swapped_table.log,'^FAIL idle power at $(POWER_LIMIT_CORNER): 100.0% of full load')
	@$(call MUST_FAIL,$(CHECKS)/power_faults/ports.log,'annotates [0-9.]*% of the pins.*under $(MIN_ANNOTATED_PCT)%')
	@echo "the idle power check fails on the swapped and the thinned activity, as it must"

# The idle run on a netlist whose macro clock gates have their enables held on must fail the toggle count.
GATES_ON = $(POWER_FAULTS)/gates_on/uopc.v
$(GATES_ON): $(POWER_NETLIST) tests/cases/macro_gate_faults.sed
	@mkdir -p $(@D)
	sed -f tests/cases/macro_gate_faults.sed $(POWER_NETLIST) > $@.new
	@test $$(grep -c "ENA(1'b1)" $@.new) -eq $(MACRO_CLOCK_PINS) || \
	  { echo "FAIL the fault netlist does not hold all $(MACRO_CLOCK_PINS) macro gate enables on"; exit 1; }
	@mv $@.new $@

check-macro-gate-faults: $(POWER_SIM_INPUTS) $(GATES_ON) scripts/macro_clock_toggles.py
	@printf '%s\n' $(filter-out $(POWER_NETLIST),$(POWER_SIM_INPUTS)) $(POWER_FAULTS)/gates_on/uopc.v \
	  > $(POWER_FAULTS)/gates_on/files.f
	@from=$$(awk '$$1 == "FIGURE" && $$2 == "idle_from_ns" { print $$3 }' $(CHECKS)/power/idle/bench.log); \
	  to=$$(awk '$$1 == "FIGURE" && $$2 == "idle_to_ns" { print $$3 }' $(CHECKS)/power/idle/bench.log); \
	  test -n "$$from" -a -n "$$to" || { echo "FAIL no idle window in $(CHECKS)/power/idle/bench.log"; exit 1; }; \
	  $(call BENCH_SIMULATION,$(POWER_FAULTS)/gates_on/files.f,uopc_tb power_window) +test=idle \
	    +window_from_ns=$$from +window_to_ns=$$to +window_dump=$(POWER_FAULTS)/gates_on/activity.vcd \
	    > $(POWER_FAULTS)/gates_on/window.log 2>&1
	-$(call LOGGED,$(POWER_FAULTS)/gates_on/toggles.log,$(MACRO_TOGGLES) --netlist $(POWER_FAULTS)/gates_on/uopc.v \
	  $(POWER_FAULTS)/gates_on/activity.vcd)
	@rm -f $(POWER_FAULTS)/gates_on/activity.vcd
	@tail -2 $(POWER_FAULTS)/gates_on/toggles.log
	@$(call MUST_FAIL,$(POWER_FAULTS)/gates_on/toggles.log,'^FAIL macro clock toggles idle: [1-9]')
	@echo "the macro clock toggle count fails on the netlist with the macro gates held on, as it must"

# macro clocks in a core reset
# An access taken before a core reset is sampled can clock its macros up to the third clock edge of the
# reset, and no macro is clocked from the fourth edge until the reset ends. The bench's reset run is repeated
# on the netlist beside a generated harness that dumps the clock, the reset and the macro clock pins alone.
.PHONY: check-reset-clocks check-reset-clocks-faults
RESET_CLOCKS = $(CHECKS)/reset_clocks
MACRO_RESET_COUNT = $(MACRO_CLOCK_COUNT) --window resets --reset rst_n --from-edge 4
RESET_SIM_INPUTS = $(filter-out $(POWER_NETLIST) scripts/power_window.sv,$(POWER_SIM_INPUTS))

# $(call reset_clock_run,FOLDER,NETLIST)
define reset_clock_run
$(1)/dump.sv: $(2) scripts/macro_clock_toggles.py
	@mkdir -p $(1)
	$(MACRO_RESET_COUNT) --netlist $(2) --harness $$@

$(1)/resets.log: $(1)/dump.sv $(RESET_SIM_INPUTS) $(2)
	@printf '%s\n' $(RESET_SIM_INPUTS) $(1)/dump.sv $(2) > $(1)/files.f
	$$(call BENCH_SIMULATION,$(1)/files.f,uopc_tb macro_clock_dump) +test=resets +seed=1 \
	  +macro_clock_dump=$(1)/resets.vcd > $(1)/bench.log 2>&1
	@grep -qx 'BENCH PASS' $(1)/bench.log || { echo "FAIL the reset run on $(2), see $(1)/bench.log"; exit 1; }
	-$$(call LOGGED,$$@.new,$(MACRO_RESET_COUNT) --netlist $(2) $(1)/resets.vcd)
	@rm -f $(1)/resets.vcd
	@mv $$@.new $$@
endef
$(eval $(call reset_clock_run,$(RESET_CLOCKS)/final,$(POWER_NETLIST)))
$(eval $(call reset_clock_run,$(RESET_CLOCKS)/gates_on,$(GATES_ON)))

check-reset-clocks: $(RESET_CLOCKS)/final/resets.log
	@tail -2 $<
	@grep -qx 'exit status 0' $<

# the same run on the netlist with the macro gates held on must fail
check-reset-clocks-faults: $(RESET_CLOCKS)/gates_on/resets.log
	@tail -3 $<
	@$(call MUST_FAIL,$<,'^FAIL macro clock toggles resets: [1-9]')
	@echo "the reset clock count fails on the netlist with the macro gates held on, as it must"
