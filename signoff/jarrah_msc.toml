# Jarrah-MSC top sign-off
include = "signoff/jarrah_msc.limits.toml"
design = "designs/jarrah_msc.json"

[files]
synth = "build/jarrah_msc/synth/jarrah_msc.v"
def = "build/jarrah_msc/final/jarrah_msc.def"
gds = "build/jarrah_msc/final/jarrah_msc.gds"

[[macro]]
name = "msc_slice"
lef = "build/msc_slice/views/msc_slice.lef"
gds = "build/msc_slice/final/msc_slice.gds"
lib = { slow = "build/msc_slice/views/msc_slice_SS.lib", typical = "build/msc_slice/views/msc_slice_TT.lib", fast = "build/msc_slice/views/msc_slice_FF.lib" }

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
sdc = ["constraints/jarrah_msc.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/jarrah_msc.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched after global placement"
