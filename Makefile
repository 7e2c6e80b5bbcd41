DESIGN := uopc
BUILD ?= build/$(DESIGN)
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BUILD THREADS PLATFORM_DIR

include tools/tools.mk

RTL ?= rtl/uopc_pkg.sv $(filter-out rtl/uopc_pkg.sv,$(sort $(wildcard rtl/uopc*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
SETTINGS := flow/settings.tcl flow/libraries.tcl
STAMPS := $(BUILD)/stamps

.PHONY: all synth floorplan pdn scan place pictures clean FORCE
all: place

# A stage reruns when the content of its inputs changes, not their dates: each stamp holds the hashes of the
# inputs and is rewritten only when they differ.
define stamp
$(STAMPS)/$(1).inputs: $(2) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(eval $(call stamp,synth,$(RTL) tools/synth.tcl $(CONSTRAINTS)))
$(eval $(call stamp,floorplan,$(BUILD)/synth/uopc.v flow/floorplan.tcl $(SETTINGS) $(CONSTRAINTS)))
$(eval $(call stamp,pdn,$(BUILD)/1_floorplan.odb flow/pdn.tcl $(SETTINGS)))
$(eval $(call stamp,scan,$(BUILD)/2_pdn.odb flow/scan.tcl $(SETTINGS) $(CONSTRAINTS)))
$(eval $(call stamp,place,$(BUILD)/3_scan.odb flow/place.tcl $(SETTINGS) $(CONSTRAINTS)))

synth: $(BUILD)/synth/uopc.v
floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
scan: $(BUILD)/3_scan.odb
place: $(BUILD)/4_place.odb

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

# pictures of each saved layout, drawn from its DEF
pictures: $(patsubst %.def,%.png,$(wildcard $(BUILD)/[0-9]_*.def))
$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(BUILD)/$*.picture.log 2>&1

clean:
	rm -rf $(BUILD)

FORCE:
