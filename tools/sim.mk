# gate-level simulation with the kit's cell models and no timing: $(call GATE_SIMULATION,FILE_LIST,TOP)
GATE_SIMULATION = poppy sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top $(2) -f $(1)
