# ime_engine sign-off configuration
include = "signoff/ime_engine.limits.toml"
design = "designs/ime_engine.json"

[files]
synth = "build/ime_engine/1_synth.v"
odb = "build/ime_engine/6_final.odb"
gds = "build/ime_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ime_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ime_engine/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ime_engine/capture.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# The top switches the engine's clock and resets for test, so nothing inside reads test_mode;
# the port keeps the engine's test controls the same as the top's.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top switches the engine's clock and resets for test; the engine only carries the port"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and stitched after global placement by the flow's own script"

# Budgets of the engine boundary
# Every input leaves a top register and every output enters one, so the boundary gets 40% of
# the period on each side and the spine's wire and buffers the rest.
[[timing.port]]
name = "*"
modes = ["func", "capture"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.566]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
