# Functional ECO on the routed database of the base
# The base's RTL, constraints and scripts stay frozen, and make still builds the base from them. The patches
# below apply to a copy of the project, which synthesizes the changed RTL with the base's synthesis script,
# brings it into the base's routed database, and finishes, checks and writes the views of the ECO's layout
# with its own constraints, in its own build folder.
ECO_BUILD ?= $(BUILD)_eco
ECO_FOLDER = $(abspath $(ECO_BUILD))
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(filter-out build/% $(ECO_PATCHES),$(shell git ls-files --cached --others --exclude-standard 2>/dev/null \
  || find . -type f -not -path './build/*' -not -path './.git/*' | sed 's|^\./||'))
ECO_MAKE = $(MAKE) -C $(ECO_SOURCES) BUILD=$(ECO_FOLDER) CHECKS=$(ECO_FOLDER)/checks -o $(ECO_FOLDER)/6_eco.odb

.PHONY: eco-sources eco-synth eco-layout eco-finish eco-views eco
eco-sources: $(ECO_BUILD)/stamps/sources
eco-synth: $(ECO_BUILD)/synth/uopc.v
eco-layout: $(ECO_BUILD)/6_eco.odb
eco-finish: eco-layout
	$(ECO_MAKE) finish
eco-views: eco-layout
	$(ECO_MAKE) views
eco: eco-finish eco-views

# The patched copy is made anew whenever a patch or a copied file changes. Documents and run records are
# copied but do not count, since some are drawn from the base's build.
$(eval $(call stamp,eco_sources,$(filter-out doc/% README.rst runs/%,$(ECO_COPIED)) $(ECO_PATCHES)))
$(ECO_BUILD)/stamps/sources: $(STAMPS)/eco_sources.inputs
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES) $(ECO_BUILD)/stamps
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SOURCES)
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(ECO_SOURCES) && find . -type f | sort | xargs sha256sum > ../stamps/sources.$$$$ && \
	  { cmp -s ../stamps/sources.$$$$ ../stamps/sources && rm ../stamps/sources.$$$$ || mv ../stamps/sources.$$$$ ../stamps/sources; }

$(ECO_BUILD)/synth/uopc.v: $(ECO_BUILD)/stamps/sources
	$(ECO_MAKE) synth

# The changed netlist keeps the base's scan flops and chains, and the ECO script brings it into the base's
# routed database.
ECO_LAYOUT_INPUTS := eco/eco.mk flow/eco_function.tcl flow/eco_netlist.py tools/netlist_change.tcl flow/routing.tcl \
  flow/stitch.tcl flow/clock_port.tcl flow/macro_clock.tcl $(SETTINGS) $(CONSTRAINTS) eco/constraints.patch
$(eval $(call stamp,eco_layout,$(ECO_LAYOUT_INPUTS) $(ECO_BUILD)/synth/uopc.v $(BUILD)/6_eco.odb $(BUILD)/final/uopc.v))
# The way choice of the fill keeps its RTL, but the netlist change could not prove its resynthesized cone equal
# to the base's and copied all 700 gates of it onto the set register's decode, which took 100 ps from the L3
# paths. The base's own cone is therefore kept.
ECO_KEPT_CONES := u_fill.fill_way
$(ECO_BUILD)/6_eco.odb: $(STAMPS)/eco_layout.inputs
	python3 flow/eco_netlist.py $(BUILD)/final/uopc.v $(ECO_BUILD)/synth/uopc.v $(ECO_BUILD)/eco_netlist.v \
	  $(ECO_KEPT_CONES) > $(ECO_BUILD)/eco_netlist.log
	cd $(ECO_SOURCES) && BUILD=$(ECO_FOLDER) BASE_BUILD=$(abspath $(BUILD)) \
	  $(LAYOUT) -log $(ECO_FOLDER)/6_eco.log flow/eco_function.tcl > /dev/null

# The ECO's routed layout is held to the CI gate as the base's is, under its own names in the pending list.
.PHONY: eco-check-route
eco-check-route:
	python3 scripts/check_route.py $(ECO_BUILD) signoff/pending --eco
