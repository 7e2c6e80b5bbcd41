# murphi models of the array ordering, run outside ci with: make model
# (standalone: make -f model/murphi/model.mk model)

MURPHI_SOURCE := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_THREADS := 4
MURPHI_MODELS := uopc_messages uopc_pipeline

# the verifiers are generated for 4 threads and a 2 GB seen set, and each
# run is stopped after 300 s, because a run past five minutes is a failure
RUMUR_FLAGS := --quiet --threads $(MURPHI_THREADS) --pack-state off --set-capacity 2147483648
MURPHI_CC := gcc -std=gnu11 -O2 -mcx16

.PHONY: model model-faults $(addprefix model-,$(MURPHI_MODELS))

model: $(addprefix model-,$(MURPHI_MODELS)) model-faults

# the model checker comes from the distribution's package
.PHONY: rumur
rumur:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

$(MURPHI_BUILD)/%.c: $(MURPHI_SOURCE)/%.m | rumur
	@mkdir -p $(MURPHI_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MURPHI_BUILD)/%: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) -o $@ $< -lpthread

$(addprefix model-,$(MURPHI_MODELS)): model-%: $(MURPHI_BUILD)/%
	@echo "running $*"
	@/usr/bin/time -f "$* took %e s" timeout 300 $< > $(MURPHI_BUILD)/$*.log; \
	result=$$?; \
	grep -A2 "State Space Explored" $(MURPHI_BUILD)/$*.log | tail -1; \
	if [ $$result -ne 0 ] || ! grep -q "No error found" $(MURPHI_BUILD)/$*.log; then \
	  echo "MODEL FAIL $* (exit $$result), see $(MURPHI_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "MODEL PASS $*"

# each seeded fault must be reported, so a model that checks nothing fails
model-faults:
	@mkdir -p $(MURPHI_BUILD)
	bash $(MURPHI_SOURCE)/faults.sh $(MURPHI_SOURCE) $(MURPHI_BUILD) $(MURPHI_THREADS)
