# gate-level simulation with the kit's cell models and no timing: $(call GATE_SIMULATION,FILE_LIST,TOP)
GATE_SIMULATION = poppy sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top $(2) -f $(1)

# the testbench on a netlist, beside other top modules: $(call BENCH_SIMULATION,FILE_LIST,TOPS)
# The testbench sets no time unit of its own, so its files come first in the list and run at 1 ns / 1 ps, as in
# design.json, ahead of the cell models' unit.
BENCH_SIMULATION = poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  $(addprefix --top ,$(2)) -f $(1)
