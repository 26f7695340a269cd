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
