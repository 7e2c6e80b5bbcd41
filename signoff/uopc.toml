include = "signoff/uopc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/uopc/synth/uopc.v"
def = "build/uopc/final/uopc.def"
gds = "build/uopc/final/uopc.gds"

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
