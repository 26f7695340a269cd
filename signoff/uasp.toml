include = "signoff/uasp.limits.toml"
design = "design.json"

[files]
synth = "build/uasp/synth/uasp.v"
odb = "build/uasp/final/uasp.odb"
gds = "build/uasp/final/uasp.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# port drive and load, as the SDCs set them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# shift mode: scan ports, and the functional ports held by neighbouring logic on the test clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into chains after global placement"
