DOCS_BUILD ?= build/docs
DOCS_THREADS ?= 4
DOC_DEF ?= $(BUILD)/final/uopc.def
DOC_CONGESTION_REPORT ?= $(BUILD)/6_grt_congestion.rpt
DOC_RESOLUTION ?= 0.75
DOC_LAYOUT ?= the layout that ``make release`` built at commit ded1e26
DOC_RUN ?= full5

.PHONY: doc-pictures mbist-map mbist-map-faults

# pictures of the final layout for the README and the floorplan note
DOC_PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(DOCS_THREADS) flow/picture.tcl

doc-pictures: doc/uopc_layout.png doc/uopc_routing.png doc/uopc_congestion.png

# $(call doc_picture,VIEW,EXTRA_INPUTS,EXTRA_ENVIRONMENT)
# A picture that can't be written is only a warning of the viewer, so the rule checks for the file itself.
define doc_picture
doc/uopc_$(1).png: $$(DOC_DEF) flow/picture.tcl $$(SETTINGS) $(2)
	@mkdir -p $$(DOCS_BUILD)
	@rm -f $$(DOCS_BUILD)/uopc_$(1).png
	DEF=$$(DOC_DEF) IMAGE=$$(DOCS_BUILD)/uopc_$(1).png VIEW=$(1) RESOLUTION=$$(DOC_RESOLUTION) $(3) \
	  $$(DOC_PICTURE) > $$(DOCS_BUILD)/uopc_$(1).log 2>&1
	@test -s $$(DOCS_BUILD)/uopc_$(1).png || { echo "FAIL no $(1) picture, see $$(DOCS_BUILD)/uopc_$(1).log"; exit 1; }
	cp $$(DOCS_BUILD)/uopc_$(1).png $$@
endef
$(eval $(call doc_picture,layout))
$(eval $(call doc_picture,routing))
$(eval $(call doc_picture,congestion,$$(DOC_CONGESTION_REPORT),CONGESTION_REPORT=$$(DOC_CONGESTION_REPORT)))

# MBIST map from the RTL's fail flags and the final layout
MBIST_MAP = python3 scripts/mbist_map.py --figures runs/signoff.csv --run '$(DOC_RUN)' --layout '$(DOC_LAYOUT)'

mbist-map: doc/mbist_map.rst

doc/mbist_map.rst: $(DOC_DEF) scripts/mbist_map.py $(RTL) runs/signoff.csv
	$(MBIST_MAP) --def $(DOC_DEF) --output $@

# The spoiled layout drops one macro and gives another a name that does not parse.
mbist-map-faults: $(DOC_DEF) scripts/mbist_map.py tests/cases/mbist_map_faults.sed
	@mkdir -p $(DOCS_BUILD)/mbist_map_faults
	sed -f tests/cases/mbist_map_faults.sed $(DOC_DEF) > $(DOCS_BUILD)/mbist_map_faults/layout.def
	-$(MBIST_MAP) --def $(DOCS_BUILD)/mbist_map_faults/layout.def --output $(DOCS_BUILD)/mbist_map_faults/mbist_map.rst \
	  > $(DOCS_BUILD)/mbist_map_faults/check.log 2>&1; echo "exit status $$?" >> $(DOCS_BUILD)/mbist_map_faults/check.log
	@cat $(DOCS_BUILD)/mbist_map_faults/check.log
	@grep -qx 'exit status 1' $(DOCS_BUILD)/mbist_map_faults/check.log
	@grep -q '^FAIL mbist-map: macro g_way\[5\].u_data1.u_ram is missing from the layout' $(DOCS_BUILD)/mbist_map_faults/check.log
	@grep -q '^FAIL mbist-map: macro name g_way\[7\].u_tag_ram .* cannot be parsed' $(DOCS_BUILD)/mbist_map_faults/check.log
	@echo "the MBIST map stops on the layout with a missing and an unparsed macro, as it must"
