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

# Port budgets of the slice, the project's own share of each top-to-slice path: an input keeps
# 600 ps in the slice and an output 400 ps (the reasons are in constraints/msc_slice.sdc).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.85]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Coverage
# The dirty-row counts saturate at 31, but a DRAM row has exactly 16 lines in each slice
# (Jarrah-MSC interface, Addresses), and a count rises only when one of them turns dirty and
# falls when it leaves, so no input drives a count past 16 and both saturating arms are guards.
[[coverage.exclude]]
module = "msc_dirty_rows"
text = ["up_count0 = (count0 == 5'd31)", "up_count1 = (count1 == 5'd31)"]
reason = "a row has 16 lines in a slice, so a dirty-row count never reaches the saturation at 31"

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

# Feed points of the IR-drop run
# In the chip the slice is fed only where the top's M7 straps land on its M6 straps (VDD at
# 7.5 um and VSS at 12.5 um in every 15 um period), so the M6 between landings counts as the
# slice's own drop. The lines between the markers are written by
# flow/scripts/slice_power_sources.tcl from the floorplan, and make check-power-sources holds
# them to it.
[power]
# begin generated feed points
sources.VDD = [
  ["M6", 7.500, 1.977], ["M6", 7.500, 7.377], ["M6", 7.500, 12.777], ["M6", 7.500, 18.177], ["M6", 7.500, 23.577], ["M6", 7.500, 28.977], ["M6", 7.500, 34.377], ["M6", 7.500, 39.777], ["M6", 7.500, 45.177], ["M6", 7.500, 50.577], ["M6", 7.500, 55.977], ["M6", 7.500, 61.377], ["M6", 7.500, 66.777], ["M6", 7.500, 72.177], ["M6", 7.500, 77.577], ["M6", 7.500, 82.977], ["M6", 7.500, 88.377], ["M6", 7.500, 93.777], ["M6", 7.500, 99.177], ["M6", 7.500, 104.577], ["M6", 7.500, 109.977], ["M6", 7.500, 115.377], ["M6", 7.500, 120.777], ["M6", 7.500, 126.177], ["M6", 7.500, 131.577], ["M6", 7.500, 136.977], ["M6", 7.500, 142.377], ["M6", 7.500, 147.777], ["M6", 7.500, 153.177], ["M6", 7.500, 158.577], ["M6", 7.500, 163.977], ["M6", 7.500, 169.377], ["M6", 7.500, 174.777], ["M6", 7.500, 180.177], ["M6", 7.500, 185.577], ["M6", 7.500, 190.977], ["M6", 7.500, 196.377], ["M6", 7.500, 201.777],
  ["M6", 22.500, 1.977], ["M6", 22.500, 7.377], ["M6", 22.500, 12.777], ["M6", 22.500, 18.177], ["M6", 22.500, 23.577], ["M6", 22.500, 28.977], ["M6", 22.500, 34.377], ["M6", 22.500, 39.777], ["M6", 22.500, 45.177], ["M6", 22.500, 50.577], ["M6", 22.500, 55.977], ["M6", 22.500, 61.377], ["M6", 22.500, 66.777], ["M6", 22.500, 72.177], ["M6", 22.500, 77.577], ["M6", 22.500, 82.977], ["M6", 22.500, 88.377], ["M6", 22.500, 93.777], ["M6", 22.500, 99.177], ["M6", 22.500, 104.577], ["M6", 22.500, 109.977], ["M6", 22.500, 115.377], ["M6", 22.500, 120.777], ["M6", 22.500, 126.177], ["M6", 22.500, 131.577], ["M6", 22.500, 136.977], ["M6", 22.500, 142.377], ["M6", 22.500, 147.777], ["M6", 22.500, 153.177], ["M6", 22.500, 158.577], ["M6", 22.500, 163.977], ["M6", 22.500, 169.377], ["M6", 22.500, 174.777], ["M6", 22.500, 180.177], ["M6", 22.500, 185.577], ["M6", 22.500, 190.977], ["M6", 22.500, 196.377], ["M6", 22.500, 201.777],
  ["M6", 37.500, 1.977], ["M6", 37.500, 7.377], ["M6", 37.500, 12.777], ["M6", 37.500, 18.177], ["M6", 37.500, 23.577], ["M6", 37.500, 28.977], ["M6", 37.500, 34.377], ["M6", 37.500, 39.777], ["M6", 37.500, 45.177], ["M6", 37.500, 50.577], ["M6", 37.500, 55.977], ["M6", 37.500, 61.377], ["M6", 37.500, 66.777], ["M6", 37.500, 72.177], ["M6", 37.500, 77.577], ["M6", 37.500, 82.977], ["M6", 37.500, 88.377], ["M6", 37.500, 93.777], ["M6", 37.500, 99.177], ["M6", 37.500, 104.577], ["M6", 37.500, 109.977], ["M6", 37.500, 115.377], ["M6", 37.500, 120.777], ["M6", 37.500, 126.177], ["M6", 37.500, 131.577], ["M6", 37.500, 136.977], ["M6", 37.500, 142.377], ["M6", 37.500, 147.777], ["M6", 37.500, 153.177], ["M6", 37.500, 158.577], ["M6", 37.500, 163.977], ["M6", 37.500, 169.377], ["M6", 37.500, 174.777], ["M6", 37.500, 180.177], ["M6", 37.500, 185.577], ["M6", 37.500, 190.977], ["M6", 37.500, 196.377], ["M6", 37.500, 201.777],
  ["M6", 52.500, 1.977], ["M6", 52.500, 7.377], ["M6", 52.500, 12.777], ["M6", 52.500, 18.177], ["M6", 52.500, 23.577], ["M6", 52.500, 28.977], ["M6", 52.500, 34.377], ["M6", 52.500, 39.777], ["M6", 52.500, 45.177], ["M6", 52.500, 50.577], ["M6", 52.500, 55.977], ["M6", 52.500, 61.377], ["M6", 52.500, 66.777], ["M6", 52.500, 72.177], ["M6", 52.500, 77.577], ["M6", 52.500, 82.977], ["M6", 52.500, 88.377], ["M6", 52.500, 93.777], ["M6", 52.500, 99.177], ["M6", 52.500, 104.577], ["M6", 52.500, 109.977], ["M6", 52.500, 115.377], ["M6", 52.500, 120.777], ["M6", 52.500, 126.177], ["M6", 52.500, 131.577], ["M6", 52.500, 136.977], ["M6", 52.500, 142.377], ["M6", 52.500, 147.777], ["M6", 52.500, 153.177], ["M6", 52.500, 158.577], ["M6", 52.500, 163.977], ["M6", 52.500, 169.377], ["M6", 52.500, 174.777], ["M6", 52.500, 180.177], ["M6", 52.500, 185.577], ["M6", 52.500, 190.977], ["M6", 52.500, 196.377], ["M6", 52.500, 201.777],
  ["M6", 67.500, 1.977], ["M6", 67.500, 7.377], ["M6", 67.500, 12.777], ["M6", 67.500, 18.177], ["M6", 67.500, 23.577], ["M6", 67.500, 28.977], ["M6", 67.500, 34.377], ["M6", 67.500, 39.777], ["M6", 67.500, 45.177], ["M6", 67.500, 50.577], ["M6", 67.500, 55.977], ["M6", 67.500, 61.377], ["M6", 67.500, 66.777], ["M6", 67.500, 72.177], ["M6", 67.500, 77.577], ["M6", 67.500, 82.977], ["M6", 67.500, 88.377], ["M6", 67.500, 93.777], ["M6", 67.500, 99.177], ["M6", 67.500, 104.577], ["M6", 67.500, 109.977], ["M6", 67.500, 115.377], ["M6", 67.500, 120.777], ["M6", 67.500, 126.177], ["M6", 67.500, 131.577], ["M6", 67.500, 136.977], ["M6", 67.500, 142.377], ["M6", 67.500, 147.777], ["M6", 67.500, 153.177], ["M6", 67.500, 158.577], ["M6", 67.500, 163.977], ["M6", 67.500, 169.377], ["M6", 67.500, 174.777], ["M6", 67.500, 180.177], ["M6", 67.500, 185.577], ["M6", 67.500, 190.977], ["M6", 67.500, 196.377], ["M6", 67.500, 201.777],
  ["M6", 82.500, 1.977], ["M6", 82.500, 7.377], ["M6", 82.500, 12.777], ["M6", 82.500, 18.177], ["M6", 82.500, 23.577], ["M6", 82.500, 28.977], ["M6", 82.500, 34.377], ["M6", 82.500, 39.777], ["M6", 82.500, 45.177], ["M6", 82.500, 50.577], ["M6", 82.500, 55.977], ["M6", 82.500, 61.377], ["M6", 82.500, 66.777], ["M6", 82.500, 72.177], ["M6", 82.500, 77.577], ["M6", 82.500, 82.977], ["M6", 82.500, 88.377], ["M6", 82.500, 93.777], ["M6", 82.500, 99.177], ["M6", 82.500, 104.577], ["M6", 82.500, 109.977], ["M6", 82.500, 115.377], ["M6", 82.500, 120.777], ["M6", 82.500, 126.177], ["M6", 82.500, 131.577], ["M6", 82.500, 136.977], ["M6", 82.500, 142.377], ["M6", 82.500, 147.777], ["M6", 82.500, 153.177], ["M6", 82.500, 158.577], ["M6", 82.500, 163.977], ["M6", 82.500, 169.377], ["M6", 82.500, 174.777], ["M6", 82.500, 180.177], ["M6", 82.500, 185.577], ["M6", 82.500, 190.977], ["M6", 82.500, 196.377], ["M6", 82.500, 201.777],
  ["M6", 97.500, 1.977], ["M6", 97.500, 7.377], ["M6", 97.500, 12.777], ["M6", 97.500, 18.177], ["M6", 97.500, 23.577], ["M6", 97.500, 28.977], ["M6", 97.500, 34.377], ["M6", 97.500, 39.777], ["M6", 97.500, 45.177], ["M6", 97.500, 50.577], ["M6", 97.500, 55.977], ["M6", 97.500, 61.377], ["M6", 97.500, 66.777], ["M6", 97.500, 72.177], ["M6", 97.500, 77.577], ["M6", 97.500, 82.977], ["M6", 97.500, 88.377], ["M6", 97.500, 93.777], ["M6", 97.500, 99.177], ["M6", 97.500, 104.577], ["M6", 97.500, 109.977], ["M6", 97.500, 115.377], ["M6", 97.500, 120.777], ["M6", 97.500, 126.177], ["M6", 97.500, 131.577], ["M6", 97.500, 136.977], ["M6", 97.500, 142.377], ["M6", 97.500, 147.777], ["M6", 97.500, 153.177], ["M6", 97.500, 158.577], ["M6", 97.500, 163.977], ["M6", 97.500, 169.377], ["M6", 97.500, 174.777], ["M6", 97.500, 180.177], ["M6", 97.500, 185.577], ["M6", 97.500, 190.977], ["M6", 97.500, 196.377], ["M6", 97.500, 201.777],
  ["M6", 112.500, 1.977], ["M6", 112.500, 7.377], ["M6", 112.500, 12.777], ["M6", 112.500, 18.177], ["M6", 112.500, 23.577], ["M6", 112.500, 28.977], ["M6", 112.500, 34.377], ["M6", 112.500, 39.777], ["M6", 112.500, 45.177], ["M6", 112.500, 50.577], ["M6", 112.500, 55.977], ["M6", 112.500, 61.377], ["M6", 112.500, 66.777], ["M6", 112.500, 72.177], ["M6", 112.500, 77.577], ["M6", 112.500, 82.977], ["M6", 112.500, 88.377], ["M6", 112.500, 93.777], ["M6", 112.500, 99.177], ["M6", 112.500, 104.577], ["M6", 112.500, 109.977], ["M6", 112.500, 115.377], ["M6", 112.500, 120.777], ["M6", 112.500, 126.177], ["M6", 112.500, 131.577], ["M6", 112.500, 136.977], ["M6", 112.500, 142.377], ["M6", 112.500, 147.777], ["M6", 112.500, 153.177], ["M6", 112.500, 158.577], ["M6", 112.500, 163.977], ["M6", 112.500, 169.377], ["M6", 112.500, 174.777], ["M6", 112.500, 180.177], ["M6", 112.500, 185.577], ["M6", 112.500, 190.977], ["M6", 112.500, 196.377], ["M6", 112.500, 201.777],
  ["M6", 127.500, 1.977], ["M6", 127.500, 7.377], ["M6", 127.500, 12.777], ["M6", 127.500, 18.177], ["M6", 127.500, 23.577], ["M6", 127.500, 28.977], ["M6", 127.500, 34.377], ["M6", 127.500, 39.777], ["M6", 127.500, 45.177], ["M6", 127.500, 50.577], ["M6", 127.500, 55.977], ["M6", 127.500, 61.377], ["M6", 127.500, 66.777], ["M6", 127.500, 72.177], ["M6", 127.500, 77.577], ["M6", 127.500, 82.977], ["M6", 127.500, 88.377], ["M6", 127.500, 93.777], ["M6", 127.500, 99.177], ["M6", 127.500, 104.577], ["M6", 127.500, 109.977], ["M6", 127.500, 115.377], ["M6", 127.500, 120.777], ["M6", 127.500, 126.177], ["M6", 127.500, 131.577], ["M6", 127.500, 136.977], ["M6", 127.500, 142.377], ["M6", 127.500, 147.777], ["M6", 127.500, 153.177], ["M6", 127.500, 158.577], ["M6", 127.500, 163.977], ["M6", 127.500, 169.377], ["M6", 127.500, 174.777], ["M6", 127.500, 180.177], ["M6", 127.500, 185.577], ["M6", 127.500, 190.977], ["M6", 127.500, 196.377], ["M6", 127.500, 201.777],
  ["M6", 142.500, 1.977], ["M6", 142.500, 7.377], ["M6", 142.500, 12.777], ["M6", 142.500, 18.177], ["M6", 142.500, 23.577], ["M6", 142.500, 28.977], ["M6", 142.500, 34.377], ["M6", 142.500, 39.777], ["M6", 142.500, 45.177], ["M6", 142.500, 50.577], ["M6", 142.500, 55.977], ["M6", 142.500, 61.377], ["M6", 142.500, 66.777], ["M6", 142.500, 72.177], ["M6", 142.500, 77.577], ["M6", 142.500, 82.977], ["M6", 142.500, 88.377], ["M6", 142.500, 93.777], ["M6", 142.500, 99.177], ["M6", 142.500, 104.577], ["M6", 142.500, 109.977], ["M6", 142.500, 115.377], ["M6", 142.500, 120.777], ["M6", 142.500, 126.177], ["M6", 142.500, 131.577], ["M6", 142.500, 136.977], ["M6", 142.500, 142.377], ["M6", 142.500, 147.777], ["M6", 142.500, 153.177], ["M6", 142.500, 158.577], ["M6", 142.500, 163.977], ["M6", 142.500, 169.377], ["M6", 142.500, 174.777], ["M6", 142.500, 180.177], ["M6", 142.500, 185.577], ["M6", 142.500, 190.977], ["M6", 142.500, 196.377], ["M6", 142.500, 201.777],
  ["M6", 157.500, 1.977], ["M6", 157.500, 7.377], ["M6", 157.500, 12.777], ["M6", 157.500, 18.177], ["M6", 157.500, 23.577], ["M6", 157.500, 28.977], ["M6", 157.500, 34.377], ["M6", 157.500, 39.777], ["M6", 157.500, 45.177], ["M6", 157.500, 50.577], ["M6", 157.500, 55.977], ["M6", 157.500, 61.377], ["M6", 157.500, 66.777], ["M6", 157.500, 72.177], ["M6", 157.500, 77.577], ["M6", 157.500, 82.977], ["M6", 157.500, 88.377], ["M6", 157.500, 93.777], ["M6", 157.500, 99.177], ["M6", 157.500, 104.577], ["M6", 157.500, 109.977], ["M6", 157.500, 115.377], ["M6", 157.500, 120.777], ["M6", 157.500, 126.177], ["M6", 157.500, 131.577], ["M6", 157.500, 136.977], ["M6", 157.500, 142.377], ["M6", 157.500, 147.777], ["M6", 157.500, 153.177], ["M6", 157.500, 158.577], ["M6", 157.500, 163.977], ["M6", 157.500, 169.377], ["M6", 157.500, 174.777], ["M6", 157.500, 180.177], ["M6", 157.500, 185.577], ["M6", 157.500, 190.977], ["M6", 157.500, 196.377], ["M6", 157.500, 201.777],
  ["M6", 172.500, 1.977], ["M6", 172.500, 7.377], ["M6", 172.500, 12.777], ["M6", 172.500, 18.177], ["M6", 172.500, 23.577], ["M6", 172.500, 28.977], ["M6", 172.500, 34.377], ["M6", 172.500, 39.777], ["M6", 172.500, 45.177], ["M6", 172.500, 50.577], ["M6", 172.500, 55.977], ["M6", 172.500, 61.377], ["M6", 172.500, 66.777], ["M6", 172.500, 72.177], ["M6", 172.500, 77.577], ["M6", 172.500, 82.977], ["M6", 172.500, 88.377], ["M6", 172.500, 93.777], ["M6", 172.500, 99.177], ["M6", 172.500, 104.577], ["M6", 172.500, 109.977], ["M6", 172.500, 115.377], ["M6", 172.500, 120.777], ["M6", 172.500, 126.177], ["M6", 172.500, 131.577], ["M6", 172.500, 136.977], ["M6", 172.500, 142.377], ["M6", 172.500, 147.777], ["M6", 172.500, 153.177], ["M6", 172.500, 158.577], ["M6", 172.500, 163.977], ["M6", 172.500, 169.377], ["M6", 172.500, 174.777], ["M6", 172.500, 180.177], ["M6", 172.500, 185.577], ["M6", 172.500, 190.977], ["M6", 172.500, 196.377], ["M6", 172.500, 201.777],
  ["M6", 187.500, 1.977], ["M6", 187.500, 7.377], ["M6", 187.500, 12.777], ["M6", 187.500, 18.177], ["M6", 187.500, 23.577], ["M6", 187.500, 28.977], ["M6", 187.500, 34.377], ["M6", 187.500, 39.777], ["M6", 187.500, 45.177], ["M6", 187.500, 50.577], ["M6", 187.500, 55.977], ["M6", 187.500, 61.377], ["M6", 187.500, 66.777], ["M6", 187.500, 72.177], ["M6", 187.500, 77.577], ["M6", 187.500, 82.977], ["M6", 187.500, 88.377], ["M6", 187.500, 93.777], ["M6", 187.500, 99.177], ["M6", 187.500, 104.577], ["M6", 187.500, 109.977], ["M6", 187.500, 115.377], ["M6", 187.500, 120.777], ["M6", 187.500, 126.177], ["M6", 187.500, 131.577], ["M6", 187.500, 136.977], ["M6", 187.500, 142.377], ["M6", 187.500, 147.777], ["M6", 187.500, 153.177], ["M6", 187.500, 158.577], ["M6", 187.500, 163.977], ["M6", 187.500, 169.377], ["M6", 187.500, 174.777], ["M6", 187.500, 180.177], ["M6", 187.500, 185.577], ["M6", 187.500, 190.977], ["M6", 187.500, 196.377], ["M6", 187.500, 201.777],
  ["M6", 202.500, 1.977], ["M6", 202.500, 7.377], ["M6", 202.500, 12.777], ["M6", 202.500, 18.177], ["M6", 202.500, 23.577], ["M6", 202.500, 28.977], ["M6", 202.500, 34.377], ["M6", 202.500, 39.777], ["M6", 202.500, 45.177], ["M6", 202.500, 50.577], ["M6", 202.500, 55.977], ["M6", 202.500, 61.377], ["M6", 202.500, 66.777], ["M6", 202.500, 72.177], ["M6", 202.500, 77.577], ["M6", 202.500, 82.977], ["M6", 202.500, 88.377], ["M6", 202.500, 93.777], ["M6", 202.500, 99.177], ["M6", 202.500, 104.577], ["M6", 202.500, 109.977], ["M6", 202.500, 115.377], ["M6", 202.500, 120.777], ["M6", 202.500, 126.177], ["M6", 202.500, 131.577], ["M6", 202.500, 136.977], ["M6", 202.500, 142.377], ["M6", 202.500, 147.777], ["M6", 202.500, 153.177], ["M6", 202.500, 158.577], ["M6", 202.500, 163.977], ["M6", 202.500, 169.377], ["M6", 202.500, 174.777], ["M6", 202.500, 180.177], ["M6", 202.500, 185.577], ["M6", 202.500, 190.977], ["M6", 202.500, 196.377], ["M6", 202.500, 201.777],
]
sources.VSS = [
  ["M6", 12.500, 1.593], ["M6", 12.500, 6.993], ["M6", 12.500, 12.393], ["M6", 12.500, 17.793], ["M6", 12.500, 23.193], ["M6", 12.500, 28.593], ["M6", 12.500, 33.993], ["M6", 12.500, 39.393], ["M6", 12.500, 44.793], ["M6", 12.500, 50.193], ["M6", 12.500, 55.593], ["M6", 12.500, 60.993], ["M6", 12.500, 66.393], ["M6", 12.500, 71.793], ["M6", 12.500, 77.193], ["M6", 12.500, 82.593], ["M6", 12.500, 87.993], ["M6", 12.500, 93.393], ["M6", 12.500, 98.793], ["M6", 12.500, 104.193], ["M6", 12.500, 109.593], ["M6", 12.500, 114.993], ["M6", 12.500, 120.393], ["M6", 12.500, 125.793], ["M6", 12.500, 131.193], ["M6", 12.500, 136.593], ["M6", 12.500, 141.993], ["M6", 12.500, 147.393], ["M6", 12.500, 152.793], ["M6", 12.500, 158.193], ["M6", 12.500, 163.593], ["M6", 12.500, 168.993], ["M6", 12.500, 174.393], ["M6", 12.500, 179.793], ["M6", 12.500, 185.193], ["M6", 12.500, 190.593], ["M6", 12.500, 195.993], ["M6", 12.500, 201.393],
  ["M6", 27.500, 1.593], ["M6", 27.500, 6.993], ["M6", 27.500, 12.393], ["M6", 27.500, 17.793], ["M6", 27.500, 23.193], ["M6", 27.500, 28.593], ["M6", 27.500, 33.993], ["M6", 27.500, 39.393], ["M6", 27.500, 44.793], ["M6", 27.500, 50.193], ["M6", 27.500, 55.593], ["M6", 27.500, 60.993], ["M6", 27.500, 66.393], ["M6", 27.500, 71.793], ["M6", 27.500, 77.193], ["M6", 27.500, 82.593], ["M6", 27.500, 87.993], ["M6", 27.500, 93.393], ["M6", 27.500, 98.793], ["M6", 27.500, 104.193], ["M6", 27.500, 109.593], ["M6", 27.500, 114.993], ["M6", 27.500, 120.393], ["M6", 27.500, 125.793], ["M6", 27.500, 131.193], ["M6", 27.500, 136.593], ["M6", 27.500, 141.993], ["M6", 27.500, 147.393], ["M6", 27.500, 152.793], ["M6", 27.500, 158.193], ["M6", 27.500, 163.593], ["M6", 27.500, 168.993], ["M6", 27.500, 174.393], ["M6", 27.500, 179.793], ["M6", 27.500, 185.193], ["M6", 27.500, 190.593], ["M6", 27.500, 195.993], ["M6", 27.500, 201.393],
  ["M6", 42.500, 1.593], ["M6", 42.500, 6.993], ["M6", 42.500, 12.393], ["M6", 42.500, 17.793], ["M6", 42.500, 23.193], ["M6", 42.500, 28.593], ["M6", 42.500, 33.993], ["M6", 42.500, 39.393], ["M6", 42.500, 44.793], ["M6", 42.500, 50.193], ["M6", 42.500, 55.593], ["M6", 42.500, 60.993], ["M6", 42.500, 66.393], ["M6", 42.500, 71.793], ["M6", 42.500, 77.193], ["M6", 42.500, 82.593], ["M6", 42.500, 87.993], ["M6", 42.500, 93.393], ["M6", 42.500, 98.793], ["M6", 42.500, 104.193], ["M6", 42.500, 109.593], ["M6", 42.500, 114.993], ["M6", 42.500, 120.393], ["M6", 42.500, 125.793], ["M6", 42.500, 131.193], ["M6", 42.500, 136.593], ["M6", 42.500, 141.993], ["M6", 42.500, 147.393], ["M6", 42.500, 152.793], ["M6", 42.500, 158.193], ["M6", 42.500, 163.593], ["M6", 42.500, 168.993], ["M6", 42.500, 174.393], ["M6", 42.500, 179.793], ["M6", 42.500, 185.193], ["M6", 42.500, 190.593], ["M6", 42.500, 195.993], ["M6", 42.500, 201.393],
  ["M6", 57.500, 1.593], ["M6", 57.500, 6.993], ["M6", 57.500, 12.393], ["M6", 57.500, 17.793], ["M6", 57.500, 23.193], ["M6", 57.500, 28.593], ["M6", 57.500, 33.993], ["M6", 57.500, 39.393], ["M6", 57.500, 44.793], ["M6", 57.500, 50.193], ["M6", 57.500, 55.593], ["M6", 57.500, 60.993], ["M6", 57.500, 66.393], ["M6", 57.500, 71.793], ["M6", 57.500, 77.193], ["M6", 57.500, 82.593], ["M6", 57.500, 87.993], ["M6", 57.500, 93.393], ["M6", 57.500, 98.793], ["M6", 57.500, 104.193], ["M6", 57.500, 109.593], ["M6", 57.500, 114.993], ["M6", 57.500, 120.393], ["M6", 57.500, 125.793], ["M6", 57.500, 131.193], ["M6", 57.500, 136.593], ["M6", 57.500, 141.993], ["M6", 57.500, 147.393], ["M6", 57.500, 152.793], ["M6", 57.500, 158.193], ["M6", 57.500, 163.593], ["M6", 57.500, 168.993], ["M6", 57.500, 174.393], ["M6", 57.500, 179.793], ["M6", 57.500, 185.193], ["M6", 57.500, 190.593], ["M6", 57.500, 195.993], ["M6", 57.500, 201.393],
  ["M6", 72.500, 1.593], ["M6", 72.500, 6.993], ["M6", 72.500, 12.393], ["M6", 72.500, 17.793], ["M6", 72.500, 23.193], ["M6", 72.500, 28.593], ["M6", 72.500, 33.993], ["M6", 72.500, 39.393], ["M6", 72.500, 44.793], ["M6", 72.500, 50.193], ["M6", 72.500, 55.593], ["M6", 72.500, 60.993], ["M6", 72.500, 66.393], ["M6", 72.500, 71.793], ["M6", 72.500, 77.193], ["M6", 72.500, 82.593], ["M6", 72.500, 87.993], ["M6", 72.500, 93.393], ["M6", 72.500, 98.793], ["M6", 72.500, 104.193], ["M6", 72.500, 109.593], ["M6", 72.500, 114.993], ["M6", 72.500, 120.393], ["M6", 72.500, 125.793], ["M6", 72.500, 131.193], ["M6", 72.500, 136.593], ["M6", 72.500, 141.993], ["M6", 72.500, 147.393], ["M6", 72.500, 152.793], ["M6", 72.500, 158.193], ["M6", 72.500, 163.593], ["M6", 72.500, 168.993], ["M6", 72.500, 174.393], ["M6", 72.500, 179.793], ["M6", 72.500, 185.193], ["M6", 72.500, 190.593], ["M6", 72.500, 195.993], ["M6", 72.500, 201.393],
  ["M6", 87.500, 1.593], ["M6", 87.500, 6.993], ["M6", 87.500, 12.393], ["M6", 87.500, 17.793], ["M6", 87.500, 23.193], ["M6", 87.500, 28.593], ["M6", 87.500, 33.993], ["M6", 87.500, 39.393], ["M6", 87.500, 44.793], ["M6", 87.500, 50.193], ["M6", 87.500, 55.593], ["M6", 87.500, 60.993], ["M6", 87.500, 66.393], ["M6", 87.500, 71.793], ["M6", 87.500, 77.193], ["M6", 87.500, 82.593], ["M6", 87.500, 87.993], ["M6", 87.500, 93.393], ["M6", 87.500, 98.793], ["M6", 87.500, 104.193], ["M6", 87.500, 109.593], ["M6", 87.500, 114.993], ["M6", 87.500, 120.393], ["M6", 87.500, 125.793], ["M6", 87.500, 131.193], ["M6", 87.500, 136.593], ["M6", 87.500, 141.993], ["M6", 87.500, 147.393], ["M6", 87.500, 152.793], ["M6", 87.500, 158.193], ["M6", 87.500, 163.593], ["M6", 87.500, 168.993], ["M6", 87.500, 174.393], ["M6", 87.500, 179.793], ["M6", 87.500, 185.193], ["M6", 87.500, 190.593], ["M6", 87.500, 195.993], ["M6", 87.500, 201.393],
  ["M6", 102.500, 1.593], ["M6", 102.500, 6.993], ["M6", 102.500, 12.393], ["M6", 102.500, 17.793], ["M6", 102.500, 23.193], ["M6", 102.500, 28.593], ["M6", 102.500, 33.993], ["M6", 102.500, 39.393], ["M6", 102.500, 44.793], ["M6", 102.500, 50.193], ["M6", 102.500, 55.593], ["M6", 102.500, 60.993], ["M6", 102.500, 66.393], ["M6", 102.500, 71.793], ["M6", 102.500, 77.193], ["M6", 102.500, 82.593], ["M6", 102.500, 87.993], ["M6", 102.500, 93.393], ["M6", 102.500, 98.793], ["M6", 102.500, 104.193], ["M6", 102.500, 109.593], ["M6", 102.500, 114.993], ["M6", 102.500, 120.393], ["M6", 102.500, 125.793], ["M6", 102.500, 131.193], ["M6", 102.500, 136.593], ["M6", 102.500, 141.993], ["M6", 102.500, 147.393], ["M6", 102.500, 152.793], ["M6", 102.500, 158.193], ["M6", 102.500, 163.593], ["M6", 102.500, 168.993], ["M6", 102.500, 174.393], ["M6", 102.500, 179.793], ["M6", 102.500, 185.193], ["M6", 102.500, 190.593], ["M6", 102.500, 195.993], ["M6", 102.500, 201.393],
  ["M6", 117.500, 1.593], ["M6", 117.500, 6.993], ["M6", 117.500, 12.393], ["M6", 117.500, 17.793], ["M6", 117.500, 23.193], ["M6", 117.500, 28.593], ["M6", 117.500, 33.993], ["M6", 117.500, 39.393], ["M6", 117.500, 44.793], ["M6", 117.500, 50.193], ["M6", 117.500, 55.593], ["M6", 117.500, 60.993], ["M6", 117.500, 66.393], ["M6", 117.500, 71.793], ["M6", 117.500, 77.193], ["M6", 117.500, 82.593], ["M6", 117.500, 87.993], ["M6", 117.500, 93.393], ["M6", 117.500, 98.793], ["M6", 117.500, 104.193], ["M6", 117.500, 109.593], ["M6", 117.500, 114.993], ["M6", 117.500, 120.393], ["M6", 117.500, 125.793], ["M6", 117.500, 131.193], ["M6", 117.500, 136.593], ["M6", 117.500, 141.993], ["M6", 117.500, 147.393], ["M6", 117.500, 152.793], ["M6", 117.500, 158.193], ["M6", 117.500, 163.593], ["M6", 117.500, 168.993], ["M6", 117.500, 174.393], ["M6", 117.500, 179.793], ["M6", 117.500, 185.193], ["M6", 117.500, 190.593], ["M6", 117.500, 195.993], ["M6", 117.500, 201.393],
  ["M6", 132.500, 1.593], ["M6", 132.500, 6.993], ["M6", 132.500, 12.393], ["M6", 132.500, 17.793], ["M6", 132.500, 23.193], ["M6", 132.500, 28.593], ["M6", 132.500, 33.993], ["M6", 132.500, 39.393], ["M6", 132.500, 44.793], ["M6", 132.500, 50.193], ["M6", 132.500, 55.593], ["M6", 132.500, 60.993], ["M6", 132.500, 66.393], ["M6", 132.500, 71.793], ["M6", 132.500, 77.193], ["M6", 132.500, 82.593], ["M6", 132.500, 87.993], ["M6", 132.500, 93.393], ["M6", 132.500, 98.793], ["M6", 132.500, 104.193], ["M6", 132.500, 109.593], ["M6", 132.500, 114.993], ["M6", 132.500, 120.393], ["M6", 132.500, 125.793], ["M6", 132.500, 131.193], ["M6", 132.500, 136.593], ["M6", 132.500, 141.993], ["M6", 132.500, 147.393], ["M6", 132.500, 152.793], ["M6", 132.500, 158.193], ["M6", 132.500, 163.593], ["M6", 132.500, 168.993], ["M6", 132.500, 174.393], ["M6", 132.500, 179.793], ["M6", 132.500, 185.193], ["M6", 132.500, 190.593], ["M6", 132.500, 195.993], ["M6", 132.500, 201.393],
  ["M6", 147.500, 1.593], ["M6", 147.500, 6.993], ["M6", 147.500, 12.393], ["M6", 147.500, 17.793], ["M6", 147.500, 23.193], ["M6", 147.500, 28.593], ["M6", 147.500, 33.993], ["M6", 147.500, 39.393], ["M6", 147.500, 44.793], ["M6", 147.500, 50.193], ["M6", 147.500, 55.593], ["M6", 147.500, 60.993], ["M6", 147.500, 66.393], ["M6", 147.500, 71.793], ["M6", 147.500, 77.193], ["M6", 147.500, 82.593], ["M6", 147.500, 87.993], ["M6", 147.500, 93.393], ["M6", 147.500, 98.793], ["M6", 147.500, 104.193], ["M6", 147.500, 109.593], ["M6", 147.500, 114.993], ["M6", 147.500, 120.393], ["M6", 147.500, 125.793], ["M6", 147.500, 131.193], ["M6", 147.500, 136.593], ["M6", 147.500, 141.993], ["M6", 147.500, 147.393], ["M6", 147.500, 152.793], ["M6", 147.500, 158.193], ["M6", 147.500, 163.593], ["M6", 147.500, 168.993], ["M6", 147.500, 174.393], ["M6", 147.500, 179.793], ["M6", 147.500, 185.193], ["M6", 147.500, 190.593], ["M6", 147.500, 195.993], ["M6", 147.500, 201.393],
  ["M6", 162.500, 1.593], ["M6", 162.500, 6.993], ["M6", 162.500, 12.393], ["M6", 162.500, 17.793], ["M6", 162.500, 23.193], ["M6", 162.500, 28.593], ["M6", 162.500, 33.993], ["M6", 162.500, 39.393], ["M6", 162.500, 44.793], ["M6", 162.500, 50.193], ["M6", 162.500, 55.593], ["M6", 162.500, 60.993], ["M6", 162.500, 66.393], ["M6", 162.500, 71.793], ["M6", 162.500, 77.193], ["M6", 162.500, 82.593], ["M6", 162.500, 87.993], ["M6", 162.500, 93.393], ["M6", 162.500, 98.793], ["M6", 162.500, 104.193], ["M6", 162.500, 109.593], ["M6", 162.500, 114.993], ["M6", 162.500, 120.393], ["M6", 162.500, 125.793], ["M6", 162.500, 131.193], ["M6", 162.500, 136.593], ["M6", 162.500, 141.993], ["M6", 162.500, 147.393], ["M6", 162.500, 152.793], ["M6", 162.500, 158.193], ["M6", 162.500, 163.593], ["M6", 162.500, 168.993], ["M6", 162.500, 174.393], ["M6", 162.500, 179.793], ["M6", 162.500, 185.193], ["M6", 162.500, 190.593], ["M6", 162.500, 195.993], ["M6", 162.500, 201.393],
  ["M6", 177.500, 1.593], ["M6", 177.500, 6.993], ["M6", 177.500, 12.393], ["M6", 177.500, 17.793], ["M6", 177.500, 23.193], ["M6", 177.500, 28.593], ["M6", 177.500, 33.993], ["M6", 177.500, 39.393], ["M6", 177.500, 44.793], ["M6", 177.500, 50.193], ["M6", 177.500, 55.593], ["M6", 177.500, 60.993], ["M6", 177.500, 66.393], ["M6", 177.500, 71.793], ["M6", 177.500, 77.193], ["M6", 177.500, 82.593], ["M6", 177.500, 87.993], ["M6", 177.500, 93.393], ["M6", 177.500, 98.793], ["M6", 177.500, 104.193], ["M6", 177.500, 109.593], ["M6", 177.500, 114.993], ["M6", 177.500, 120.393], ["M6", 177.500, 125.793], ["M6", 177.500, 131.193], ["M6", 177.500, 136.593], ["M6", 177.500, 141.993], ["M6", 177.500, 147.393], ["M6", 177.500, 152.793], ["M6", 177.500, 158.193], ["M6", 177.500, 163.593], ["M6", 177.500, 168.993], ["M6", 177.500, 174.393], ["M6", 177.500, 179.793], ["M6", 177.500, 185.193], ["M6", 177.500, 190.593], ["M6", 177.500, 195.993], ["M6", 177.500, 201.393],
  ["M6", 192.500, 1.593], ["M6", 192.500, 6.993], ["M6", 192.500, 12.393], ["M6", 192.500, 17.793], ["M6", 192.500, 23.193], ["M6", 192.500, 28.593], ["M6", 192.500, 33.993], ["M6", 192.500, 39.393], ["M6", 192.500, 44.793], ["M6", 192.500, 50.193], ["M6", 192.500, 55.593], ["M6", 192.500, 60.993], ["M6", 192.500, 66.393], ["M6", 192.500, 71.793], ["M6", 192.500, 77.193], ["M6", 192.500, 82.593], ["M6", 192.500, 87.993], ["M6", 192.500, 93.393], ["M6", 192.500, 98.793], ["M6", 192.500, 104.193], ["M6", 192.500, 109.593], ["M6", 192.500, 114.993], ["M6", 192.500, 120.393], ["M6", 192.500, 125.793], ["M6", 192.500, 131.193], ["M6", 192.500, 136.593], ["M6", 192.500, 141.993], ["M6", 192.500, 147.393], ["M6", 192.500, 152.793], ["M6", 192.500, 158.193], ["M6", 192.500, 163.593], ["M6", 192.500, 168.993], ["M6", 192.500, 174.393], ["M6", 192.500, 179.793], ["M6", 192.500, 185.193], ["M6", 192.500, 190.593], ["M6", 192.500, 195.993], ["M6", 192.500, 201.393],
  ["M6", 207.500, 1.593], ["M6", 207.500, 6.993], ["M6", 207.500, 12.393], ["M6", 207.500, 17.793], ["M6", 207.500, 23.193], ["M6", 207.500, 28.593], ["M6", 207.500, 33.993], ["M6", 207.500, 39.393], ["M6", 207.500, 44.793], ["M6", 207.500, 50.193], ["M6", 207.500, 55.593], ["M6", 207.500, 60.993], ["M6", 207.500, 66.393], ["M6", 207.500, 71.793], ["M6", 207.500, 77.193], ["M6", 207.500, 82.593], ["M6", 207.500, 87.993], ["M6", 207.500, 93.393], ["M6", 207.500, 98.793], ["M6", 207.500, 104.193], ["M6", 207.500, 109.593], ["M6", 207.500, 114.993], ["M6", 207.500, 120.393], ["M6", 207.500, 125.793], ["M6", 207.500, 131.193], ["M6", 207.500, 136.593], ["M6", 207.500, 141.993], ["M6", 207.500, 147.393], ["M6", 207.500, 152.793], ["M6", 207.500, 158.193], ["M6", 207.500, 163.593], ["M6", 207.500, 168.993], ["M6", 207.500, 174.393], ["M6", 207.500, 179.793], ["M6", 207.500, 185.193], ["M6", 207.500, 190.593], ["M6", 207.500, 195.993], ["M6", 207.500, 201.393],
]
# end generated feed points
