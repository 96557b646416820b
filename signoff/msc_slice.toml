# Jarrah-MSC slice sign-off
include = "signoff/msc_slice.limits.toml"
design = "designs/msc_slice.json"

[files]
synth = "build/msc_slice/synth/msc_slice.v"
def = "build/msc_slice/final/msc_slice.def"
gds = "build/msc_slice/final/msc_slice.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/msc_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/msc_slice.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
