# wendover_ime sign-off configuration
include = ["signoff/wendover_ime.limits.toml", "signoff/wendover_ime.bumps.toml"]
design = "design.json"

[files]
synth = "build/wendover_ime/1_synth.v"
odb = "build/wendover_ime/6_final.odb"
gds = "build/wendover_ime/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wendover_ime/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wendover_ime/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wendover_ime/capture.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "ime_engine"
lef = "build/ime_engine/views/ime_engine.lef"
gds = "build/ime_engine/6_final.gds"
lib = { slow = "build/ime_engine/views/ime_engine_SS.lib", typical = "build/ime_engine/views/ime_engine_TT.lib", fast = "build/ime_engine/views/ime_engine_FF.lib" }

# The bump feed points are written by the power grid stage and committed for sign-off
[[rebuilt]]
committed = "signoff/wendover_ime.bumps.toml"
built = "build/wendover_ime/reports/bumps.toml"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and stitched after global placement by the flow's own script"

# Budgets of the test ports and of the functional ports in shift
# The shift budgets are the project's own: the tester strobes a chain's scan_out and changes
# its scan_in while that chain's phase clock is low.
[[timing.port]]
name = "scan_phase*"
modes = ["shift"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "ctu_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "refill_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
