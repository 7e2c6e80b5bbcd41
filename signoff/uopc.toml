include = "signoff/uopc.limits.toml"
design = "design.json"
patience = 6

[vars]
build = "build/uopc"

[files]
synth = "$build/synth/uopc.v"
def = "$build/final/uopc.def"
gds = "$build/final/uopc.gds"

# full load is the workload's sustained window of back-to-back hits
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
sdc = ["constraints/uopc_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/uopc_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uopc_shift.sdc"]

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
patch = "tests/faults/skip_disable.patch"
fails = "bench"
