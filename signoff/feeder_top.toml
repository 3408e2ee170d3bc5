include = "signoff/feeder_top.limits.toml"
design = "design.json"
# The top is about 160,000 cells flat, and its DRC alone takes two to three hours
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/feeder_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feeder_top.sdc"]

[[macro]]
name = "decode_part"
lef = "build/decode_part/decode_part.lef"
gds = "build/decode_part/decode_part.gds"
lib = { slow = "build/decode_part/decode_part_slow.lib", typical = "build/decode_part/decode_part_typical.lib", fast = "build/decode_part/decode_part_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sram/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

[files]
synth = "build/feeder_top/synth/feeder_top.v"
def = "build/feeder_top/feeder_top_final.def"
gds = "build/feeder_top/feeder_top.gds"

# Modelled bumps on the M9 straps, as the grid stage writes them to build/feeder_top/reports/bumps.toml
[power]
sources.VDD = [
    ["M9", 2.000, 27.720], ["M9", 2.000, 76.620], ["M9", 2.000, 125.520], ["M9", 2.000, 174.420],
    ["M9", 2.000, 223.320], ["M9", 2.000, 272.220], ["M9", 2.000, 321.120], ["M9", 56.000, 27.720],
    ["M9", 56.000, 76.620], ["M9", 56.000, 125.520], ["M9", 56.000, 174.420], ["M9", 56.000, 223.320],
    ["M9", 56.000, 272.220], ["M9", 56.000, 321.120], ["M9", 110.000, 27.720], ["M9", 110.000, 76.620],
    ["M9", 110.000, 125.520], ["M9", 110.000, 174.420], ["M9", 110.000, 223.320], ["M9", 110.000, 272.220],
    ["M9", 110.000, 321.120], ["M9", 164.000, 27.720], ["M9", 164.000, 76.620], ["M9", 164.000, 125.520],
    ["M9", 164.000, 174.420], ["M9", 164.000, 223.320], ["M9", 164.000, 272.220], ["M9", 164.000, 321.120],
    ["M9", 218.000, 27.720], ["M9", 218.000, 76.620], ["M9", 218.000, 125.520], ["M9", 218.000, 174.420],
    ["M9", 218.000, 223.320], ["M9", 218.000, 272.220], ["M9", 218.000, 321.120], ["M9", 272.000, 27.720],
    ["M9", 272.000, 76.620], ["M9", 272.000, 125.520], ["M9", 272.000, 174.420], ["M9", 272.000, 223.320],
    ["M9", 272.000, 272.220], ["M9", 272.000, 321.120], ["M9", 326.000, 27.720], ["M9", 326.000, 76.620],
    ["M9", 326.000, 125.520], ["M9", 326.000, 174.420], ["M9", 326.000, 223.320], ["M9", 326.000, 272.220],
    ["M9", 326.000, 321.120], ["M9", 380.000, 27.720], ["M9", 380.000, 76.620], ["M9", 380.000, 125.520],
    ["M9", 380.000, 174.420], ["M9", 380.000, 223.320], ["M9", 380.000, 272.220], ["M9", 380.000, 321.120],
    ["M9", 434.000, 27.720], ["M9", 434.000, 76.620], ["M9", 434.000, 125.520], ["M9", 434.000, 174.420],
    ["M9", 488.000, 27.720], ["M9", 488.000, 76.620], ["M9", 488.000, 125.520], ["M9", 488.000, 174.420],
    ["M9", 542.000, 27.720], ["M9", 542.000, 76.620], ["M9", 542.000, 125.520], ["M9", 542.000, 174.420],
    ["M9", 596.000, 27.720], ["M9", 596.000, 76.620], ["M9", 596.000, 125.520], ["M9", 596.000, 174.420],
]
sources.VSS = [
    ["M9", 29.000, 27.720], ["M9", 29.000, 76.620], ["M9", 29.000, 125.520], ["M9", 29.000, 174.420],
    ["M9", 29.000, 223.320], ["M9", 29.000, 272.220], ["M9", 29.000, 321.120], ["M9", 83.000, 27.720],
    ["M9", 83.000, 76.620], ["M9", 83.000, 125.520], ["M9", 83.000, 174.420], ["M9", 83.000, 223.320],
    ["M9", 83.000, 272.220], ["M9", 83.000, 321.120], ["M9", 137.000, 27.720], ["M9", 137.000, 76.620],
    ["M9", 137.000, 125.520], ["M9", 137.000, 174.420], ["M9", 137.000, 223.320], ["M9", 137.000, 272.220],
    ["M9", 137.000, 321.120], ["M9", 191.000, 27.720], ["M9", 191.000, 76.620], ["M9", 191.000, 125.520],
    ["M9", 191.000, 174.420], ["M9", 191.000, 223.320], ["M9", 191.000, 272.220], ["M9", 191.000, 321.120],
    ["M9", 245.000, 27.720], ["M9", 245.000, 76.620], ["M9", 245.000, 125.520], ["M9", 245.000, 174.420],
    ["M9", 245.000, 223.320], ["M9", 245.000, 272.220], ["M9", 245.000, 321.120], ["M9", 299.000, 27.720],
    ["M9", 299.000, 76.620], ["M9", 299.000, 125.520], ["M9", 299.000, 174.420], ["M9", 299.000, 223.320],
    ["M9", 299.000, 272.220], ["M9", 299.000, 321.120], ["M9", 353.000, 27.720], ["M9", 353.000, 76.620],
    ["M9", 353.000, 125.520], ["M9", 353.000, 174.420], ["M9", 353.000, 223.320], ["M9", 353.000, 272.220],
    ["M9", 353.000, 321.120], ["M9", 407.000, 27.720], ["M9", 407.000, 76.620], ["M9", 407.000, 125.520],
    ["M9", 407.000, 174.420], ["M9", 461.000, 27.720], ["M9", 461.000, 76.620], ["M9", 461.000, 125.520],
    ["M9", 461.000, 174.420], ["M9", 515.000, 27.720], ["M9", 515.000, 76.620], ["M9", 515.000, 125.520],
    ["M9", 515.000, 174.420], ["M9", 569.000, 27.720], ["M9", 569.000, 76.620], ["M9", 569.000, 125.520],
    ["M9", 569.000, 174.420], ["M9", 623.000, 27.720], ["M9", 623.000, 76.620], ["M9", 623.000, 125.520],
    ["M9", 623.000, 174.420],
]
