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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and stitched after global placement by the flow's own script"
