# Synthesis must write its stages (synthesize -stages) into EQCHECK_STAGES. Without them eqcheck used up its budget
# before it could relate the registers of the netlist to those of the RTL.
EQCHECK_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/uopc.v) $(lastword $(sort $(wildcard $(BUILD)/[0-9]_*.v))))
EQCHECK_STAGES ?= $(BUILD)/synth/stages
EQCHECK_DIR ?= build/checks/eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_BUDGET_S ?= 1800
EQCHECK_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
  $(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: equivalence equivalence-faults

# $(call eqcheck_run,FOLDER,NETLIST_FILTER)
# The chains are stitched in layout and the RTL ties scan_out low, so scan_out leaves the reference and a copy of
# the netlist, and scan_en is held at 0. eqcheck refuses inputs in its working folder and paths through a link,
# so it runs in the real folder with its inputs in in/.
define eqcheck_run
@test -n "$(EQCHECK_NETLIST)" || { echo "no netlist of the flow in $(BUILD)"; exit 1; }
@test -f $(EQCHECK_STAGES)/hints.lec || { echo "no synthesis stages in $(EQCHECK_STAGES)"; exit 1; }
rm -rf $(1)
mkdir -p $(1)/in
gatesyn ref --top uopc $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out --threads $(EQCHECK_THREADS) \
  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL) > $(1)/ref.log 2>&1 || { tail -5 $(1)/ref.log; exit 1; }
sed -z -e 's/,[[:space:]]*scan_out[[:space:]]*)/)/' \
  -e 's/\n\([[:space:]]*\)output[[:space:]]*\[15:0\][[:space:]]*scan_out;/\n\1wire [15:0] scan_out;/' \
  $(EQCHECK_NETLIST) | $(2) > $(1)/in/net.v
@grep -q '^ *wire \[15:0\] scan_out;' $(1)/in/net.v || { echo "scan_out is still a port of $(1)/in/net.v"; exit 1; }
cp -r $(EQCHECK_STAGES) $(1)/in/stages
sed -e "s|@LIBERTY@|$(subst ' ','$(comma) ',$(patsubst %,'%',$(realpath $(EQCHECK_LIBS))))|" \
  -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@BUDGET@|$(EQCHECK_BUDGET_S)|' tools/eqcheck.yaml > $(1)/job.yaml
-folder=$$(realpath $(1)) && cd $$folder && { eqcheck --config job.yaml > eqcheck.out 2>&1; echo "exit status $$?" >> eqcheck.out; }
@grep -E 'Verdict|exit status' $(1)/eqcheck.out
endef
comma := ,

equivalence:
	$(call eqcheck_run,$(EQCHECK_DIR),cat)
	@grep -qx 'exit status 0' $(EQCHECK_DIR)/eqcheck.out

# Only a proven difference counts here; no answer (2) or a refused input (3 to 5) fails this target too.
equivalence-faults: tests/cases/equivalence_faults.sed
	$(call eqcheck_run,$(EQCHECK_DIR)_faults,sed -f tests/cases/equivalence_faults.sed)
	@grep -qx 'exit status 1' $(EQCHECK_DIR)_faults/eqcheck.out
	@echo "eqcheck finds the difference in the edited netlist, as it must"
