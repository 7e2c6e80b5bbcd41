# The layout tool's own netlist change: registers, macros and ports take the signals of $eco_netlist, base cells
# that still serve stay, and new gates are placed beside their loads.
update_netlist $eco_netlist
