include = "signoff/uopc.limits.toml"
design = "design_eco.json"
name = "uopc_eco"
patience = 6

[vars]
build = "build/uopc_eco"
sources = "build/uopc_eco/src"

[files]
synth = "$build/synth/uopc.v"
def = "$build/final/uopc.def"
gds = "$build/final/uopc.gds"

# full load is the workload's sustained window of back-to-back hits
# the functional ECO of release 1.2 on the base's routed database
[frozen]
start = "build/uopc/final/uopc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the new registers: way mask and its reset synchronizer, way disable word, replacement way and turn pointer
  "u_command.way_mask*", "u_mask_reset.*", "u_regfile.way_disable*", "u_fill.other_way*", "u_fill.turn*",
  # the fill drop flop, which keeps its place and clock and takes the patched netlist's name
  "u_scheduler.fill_drop*",
  # the leaf buffers that clock them
  "eco_clock_leaf_*",
  # base gates whose only loads were the old input cones of changed registers, swept by the netlist change
  "_056485_", "_062857_", "_062872_", "_062991_", "_063012_", "_063015_", "_063017_", "_063499_", "_063511_",
  "_063512_", "_063538_", "_082410_", "_082412_", "_082413_", "_082625_", "_082626_", "_082628_", "_082727_",
  "_082728_", "_082729_", "_082925_", "_082926_", "_082928_", "_082937_", "_082938_", "_082940_", "_087273_",
  "_087303_", "_087304_", "_088881_", "_090654_", "_090756_", "_090786_", "_090787_", "_090788_", "_090790_",
  "hold42194", "hold42256", "rebuffer15835", "rebuffer15836", "rebuffer15838", "rebuffer18109",
  "rebuffer18114", "rebuffer20532", "rebuffer20535", "rebuffer20559", "rebuffer20560", "rebuffer20562",
  "rebuffer20563", "rebuffer26012", "rebuffer26013", "rebuffer26059", "rebuffer26094", "rebuffer26095",
  "rebuffer2852", "rebuffer2853", "rebuffer2855", "rebuffer2856", "rebuffer2857", "rebuffer2859",
  "rebuffer2861", "rebuffer2863", "rebuffer2864", "rebuffer2866", "rebuffer2867", "rebuffer2870",
  "rebuffer2871", "rebuffer2872", "rebuffer2875", "rebuffer2877", "rebuffer2879", "rebuffer2880",
  "rebuffer2881", "rebuffer2882", "rebuffer2883", "rebuffer2884", "rebuffer2885", "rebuffer2889",
  "rebuffer2891", "rebuffer2892", "rebuffer2893", "rebuffer2894", "rebuffer2896", "rebuffer2897",
  "rebuffer2899", "rebuffer2900", "rebuffer2902", "rebuffer2903", "rebuffer2906", "rebuffer2911",
  "rebuffer2912", "rebuffer2917", "rebuffer2919", "rebuffer2921", "rebuffer2922", "rebuffer2926",
  "rebuffer2927", "rebuffer2928", "rebuffer2936", "rebuffer2937", "rebuffer2938", "rebuffer2939",
  "rebuffer2941", "rebuffer2944", "rebuffer31469", "remap27739", "remap27943", "remap28050", "remap28051",
  "remap29146", "remap29232", "remap29340", "remap29341", "remap34014", "remap34293", "remap34294",
]
reason = "the ECO adds 51 flops, which take clock leaves and scan links beside base flops, and sweeps the base gates that it leaves without a load; no base cell moves"

# the ECO's own target: at most twice the 479 cells that the patch synthesizes to
[[goal]]
figure = "cells_added"
max = 958

[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# the kit ships no usable model of these macros
[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/sram_fault.sv", "model/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/macros/sram_fault.sv", "model/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/sram_fault.sv", "model/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["$sources/constraints/uopc_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["$sources/constraints/uopc_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["$sources/constraints/uopc_shift.sdc"]

# scan ports at the tester's 100 MHz
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from pclk flops to clk flops"

[[allow]]
what = "unread_input"
names = ["inv_addr[0]", "inv_addr[1]", "inv_addr[2]", "inv_addr[3]", "inv_addr[4]"]
reason = "an invalidate names a whole 32-byte window, so the byte offset is ignored"

# crossings between clk and pclk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
reason = "the core reset pin, synchronized in assertion and release"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage"]
reason = "the register-file reset pin, synchronized in assertion and release"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_mask_reset.stage"]
reason = "the register-file reset pin, synchronized into clk, which clears the way mask together with the core reset"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.out_of_reset"]
reason = "the core's out-of-reset flop, synchronized into pclk so that commands to a core in reset end with an error"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.request", "u_command.acknowledge", "u_regfile.enable_pclk", "u_command.u_sync_enable.q"]
reason = "four-phase command handshake and the enable bit, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.way_disable"]
to = ["u_command.way_mask"]
reason = "the way disable word is held while the request is high and is loaded only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_command.way_mask"]
to = ["u_regfile.apb_prdata", "u_regfile.way_disable"]
gated_by = ["u_regfile.u_sync_acknowledge.q"]
reason = "the way mask changes only while a way disable write holds the APB bus, whose end follows the synchronized acknowledge, while the register file is in reset, or while both domains are in reset"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.command"]
to = ["u_command.command_held"]
reason = "the command code is held while the request is high and is taken only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_command.status_copy", "u_command.fail_copy", "u_command.cycles_copy", "u_command.lookups_copy", "u_command.hits_copy", "u_command.fills_copy", "u_command.invalidates_copy", "u_command.revalidations_copy", "u_command.parity_errors_copy"]
to = ["u_regfile.apb_prdata"]
gated_by = ["u_regfile.u_sync_core.q"]
reason = "snapshot words change only while a snapshot command holds the APB bus or the core is in reset, and are read only while the core is seen out of reset"

# the end-to-end way-disable run without its WAY_DISABLE write must deliver wrong micro-ops
[[fault]]
patch = "tests/faults/eco_skip_disable.patch"
fails = "bench"
