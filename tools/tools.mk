# Commands of the four tools. Everything outside tools/ calls them through these variables.

# synthesis: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
SYNTHESIS = gatesyn --run-record $(1)/run.json tools/synth.tcl

# place and route: OpenROAD Tcl, one stage script a call
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# simulation
SIMULATION = poppy sim

# equivalence
EQUIVALENCE = eqcheck --config
