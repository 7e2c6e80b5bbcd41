DESIGN := uopc
BUILD ?= build/$(DESIGN)
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BUILD THREADS PLATFORM_DIR

GDS_MERGE ?= klayout -b -r

include tools/tools.mk

RTL ?= rtl/uopc_pkg.sv $(filter-out rtl/uopc_pkg.sv,$(sort $(wildcard rtl/uopc*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
SETTINGS := flow/settings.tcl flow/libraries.tcl
STAMPS := $(BUILD)/stamps

.PHONY: all synth floorplan pdn scan place cts route route-eco finish views pictures clean FORCE
all: finish views

# A stage reruns when the content of its inputs changes, not their dates: each stamp holds the hashes of the
# inputs and is rewritten only when they differ. The hashes go to a file of the shell's own, because CI runs
# two make calls side by side.
define stamp
$(STAMPS)/$(1).inputs: $(2) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.$$$$$$$$ && { cmp -s $$@.$$$$$$$$ $$@ && rm $$@.$$$$$$$$ || mv $$@.$$$$$$$$ $$@; }
endef

$(eval $(call stamp,synth,$(RTL) tools/synth.tcl $(CONSTRAINTS)))
$(eval $(call stamp,floorplan,$(BUILD)/synth/uopc.v flow/floorplan.tcl flow/pins.txt $(SETTINGS) $(CONSTRAINTS)))
$(eval $(call stamp,pdn,$(BUILD)/1_floorplan.odb flow/pdn.tcl $(SETTINGS)))
$(eval $(call stamp,scan,$(BUILD)/2_pdn.odb flow/scan.tcl flow/stitch.tcl flow/clock_port.tcl $(SETTINGS) $(CONSTRAINTS)))
$(eval $(call stamp,place,$(BUILD)/3_scan.odb flow/place.tcl flow/channels.tcl $(SETTINGS) $(CONSTRAINTS)))
$(eval $(call stamp,cts,$(BUILD)/4_place.odb flow/cts.tcl flow/stitch.tcl flow/clock_port.tcl flow/macro_clock.tcl $(SETTINGS) $(CONSTRAINTS)))
$(eval $(call stamp,route,$(BUILD)/5_cts.odb flow/route.tcl flow/routing.tcl flow/macro_clock.tcl $(SETTINGS) $(CONSTRAINTS)))
$(eval $(call stamp,eco,$(BUILD)/6_route.odb flow/eco.tcl flow/routing.tcl flow/macro_clock.tcl $(SETTINGS) $(CONSTRAINTS)))
$(eval $(call stamp,finish,$(BUILD)/6_eco.odb flow/finish.tcl flow/gds.py flow/picture.tcl $(SETTINGS)))
$(eval $(call stamp,views,$(BUILD)/6_eco.odb flow/views.tcl flow/model.tcl $(SETTINGS) $(CONSTRAINTS)))

synth: $(BUILD)/synth/uopc.v
floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
scan: $(BUILD)/3_scan.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
route-eco: $(BUILD)/6_eco.odb
finish: $(BUILD)/final/uopc.gds
VIEWS := $(addprefix $(BUILD)/views/uopc,.v .lef .pins _func.sdc _mbist.sdc _shift.sdc _ss.spef _ff.spef _ss.lib _ff.lib)
views: $(VIEWS)

$(BUILD)/synth/uopc.v: $(STAMPS)/synth.inputs
	@mkdir -p $(BUILD)/synth
	$(call SYNTHESIS,$(BUILD)/synth) $(BUILD)/synth constraints/uopc_func.sdc $(RTL) > $(BUILD)/synth/synth.log 2>&1

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.inputs
	NETLIST=$(BUILD)/synth/uopc.v $(LAYOUT) -log $(BUILD)/1_floorplan.log flow/floorplan.tcl > /dev/null

$(BUILD)/2_pdn.odb: $(STAMPS)/pdn.inputs
	$(LAYOUT) -log $(BUILD)/2_pdn.log flow/pdn.tcl > /dev/null

$(BUILD)/3_scan.odb: $(STAMPS)/scan.inputs
	$(LAYOUT) -log $(BUILD)/3_scan.log flow/scan.tcl > /dev/null

$(BUILD)/4_place.odb: $(STAMPS)/place.inputs
	$(LAYOUT) -log $(BUILD)/4_place.log flow/place.tcl > /dev/null

$(BUILD)/5_cts.odb: $(STAMPS)/cts.inputs
	$(LAYOUT) -log $(BUILD)/5_cts.log flow/cts.tcl > /dev/null

$(BUILD)/6_route.odb: $(STAMPS)/route.inputs
	$(LAYOUT) -log $(BUILD)/6_route.log flow/route.tcl > /dev/null

$(BUILD)/6_eco.odb: $(STAMPS)/eco.inputs
	$(LAYOUT) -log $(BUILD)/6_eco.log flow/eco.tcl > /dev/null

# The final DEF and netlist come from the database after the ECO, the GDS from the DEF and the kit's cell layouts.
# All three are targets of the one rule, so that a check that reads the DEF or the netlist remakes them first.
$(BUILD)/final/uopc.gds $(BUILD)/final/uopc.def $(BUILD)/final/uopc.v &: $(STAMPS)/finish.inputs
	@mkdir -p $(BUILD)/final
	$(LAYOUT) -log $(BUILD)/7_finish.log flow/finish.tcl > /dev/null
	$(GDS_MERGE) flow/gds.py > $(BUILD)/final/gds.log 2>&1
	DEF=$(BUILD)/final/uopc.def IMAGE=$(BUILD)/final/uopc.png RESOLUTION=0.6 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(BUILD)/final/picture.log 2>&1

# hand-off views: netlist, abstract, pin order and the constraints of each mode in one call, then one call for
# each corner's parasitics and timing model, so that no model is written with another corner's Liberty loaded,
# and one that completes the model from what the call before measured on the layout
$(VIEWS) &: $(STAMPS)/views.inputs
	@mkdir -p $(BUILD)/views
	$(LAYOUT) -log $(BUILD)/8_views.log flow/views.tcl > /dev/null
	CORNER=ss $(LAYOUT) -log $(BUILD)/8_views_ss.log flow/views.tcl > /dev/null
	CORNER=ss $(LAYOUT) -log $(BUILD)/8_model_ss.log flow/model.tcl > /dev/null
	CORNER=ff $(LAYOUT) -log $(BUILD)/8_views_ff.log flow/views.tcl > /dev/null
	CORNER=ff $(LAYOUT) -log $(BUILD)/8_model_ff.log flow/model.tcl > /dev/null

# pictures of each saved layout, drawn from its DEF
pictures: $(patsubst %.def,%.png,$(wildcard $(BUILD)/[0-9]_*.def))
$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(BUILD)/$*.picture.log 2>&1

clean:
	rm -rf $(BUILD)

FORCE:

# own checks, gate-level simulation and equivalence
include tools/sim.mk
include tools/equivalence.mk
include scripts/checks.mk
include scripts/views.mk
include scripts/docs.mk

# the continuous-integration run that the README names
.PHONY: ci
ci:
	scripts/ci.sh

# ordering models, outside CI
include model/murphi/model.mk

# The whole sign-off: the layout from a clean checkout, the own checks, then the sign-off command, whose
# verdict decides. The own checks run first so that their reports exist whatever the verdict.
OWN_CHECKS := check-floorplan check-scan-shift check-route check-four-state check-reset-clocks check-slvt-share \
  check-idle-power check-views flat-ports equivalence
SIGNOFF_THREADS ?= 8
.PHONY: signoff release
signoff: all
	$(MAKE) $(OWN_CHECKS)
	signoff run signoff/uopc.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(BUILD)_signoff.log 2>&1; \
	  status=$$?; tail -3 $(BUILD)_signoff.log; test $$status -eq 0

# The release starts from an empty build folder and ends with the release bars, under which nothing may stay
# open. Its figures are compared with runs/signoff.csv, so a whole run with --record on the same layout must
# have been committed first (make signoff SIGNOFF_FLAGS=--record). The sign-off command refuses to record in a
# release run.
release:
	rm -rf $(BUILD) $(CHECKS)
	$(MAKE) signoff SIGNOFF_FLAGS=--release
