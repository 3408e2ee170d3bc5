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
    ["M9", 2.000, 27.720], ["M9", 2.000, 78.780], ["M9", 2.000, 129.840], ["M9", 2.000, 180.900],
    ["M9", 2.000, 231.960], ["M9", 2.000, 283.020], ["M9", 2.000, 334.080], ["M9", 56.000, 27.720],
    ["M9", 56.000, 78.780], ["M9", 56.000, 129.840], ["M9", 56.000, 180.900], ["M9", 56.000, 231.960],
    ["M9", 56.000, 283.020], ["M9", 56.000, 334.080], ["M9", 110.000, 27.720], ["M9", 110.000, 78.780],
    ["M9", 110.000, 129.840], ["M9", 110.000, 180.900], ["M9", 110.000, 231.960], ["M9", 110.000, 283.020],
    ["M9", 110.000, 334.080], ["M9", 164.000, 27.720], ["M9", 164.000, 78.780], ["M9", 164.000, 129.840],
    ["M9", 164.000, 180.900], ["M9", 164.000, 231.960], ["M9", 164.000, 283.020], ["M9", 164.000, 334.080],
    ["M9", 218.000, 27.720], ["M9", 218.000, 78.780], ["M9", 218.000, 129.840], ["M9", 218.000, 180.900],
    ["M9", 218.000, 231.960], ["M9", 218.000, 283.020], ["M9", 218.000, 334.080], ["M9", 272.000, 27.720],
    ["M9", 272.000, 78.780], ["M9", 272.000, 129.840], ["M9", 272.000, 180.900], ["M9", 272.000, 231.960],
    ["M9", 272.000, 283.020], ["M9", 272.000, 334.080], ["M9", 326.000, 27.720], ["M9", 326.000, 78.780],
    ["M9", 326.000, 129.840], ["M9", 326.000, 180.900], ["M9", 326.000, 231.960], ["M9", 326.000, 283.020],
    ["M9", 326.000, 334.080], ["M9", 380.000, 27.720], ["M9", 380.000, 78.780], ["M9", 380.000, 129.840],
    ["M9", 380.000, 180.900], ["M9", 380.000, 231.960], ["M9", 380.000, 283.020], ["M9", 380.000, 334.080],
    ["M9", 434.000, 27.720], ["M9", 434.000, 78.780], ["M9", 434.000, 129.840], ["M9", 434.000, 180.900],
    ["M9", 488.000, 27.720], ["M9", 488.000, 78.780], ["M9", 488.000, 129.840], ["M9", 488.000, 180.900],
    ["M9", 542.000, 27.720], ["M9", 542.000, 78.780], ["M9", 542.000, 129.840], ["M9", 542.000, 180.900],
    ["M9", 596.000, 27.720], ["M9", 596.000, 78.780], ["M9", 596.000, 129.840], ["M9", 596.000, 180.900],
    ["M9", 650.000, 27.720], ["M9", 650.000, 78.780], ["M9", 650.000, 129.840], ["M9", 650.000, 180.900],
]
sources.VSS = [
    ["M9", 29.000, 27.720], ["M9", 29.000, 78.780], ["M9", 29.000, 129.840], ["M9", 29.000, 180.900],
    ["M9", 29.000, 231.960], ["M9", 29.000, 283.020], ["M9", 29.000, 334.080], ["M9", 83.000, 27.720],
    ["M9", 83.000, 78.780], ["M9", 83.000, 129.840], ["M9", 83.000, 180.900], ["M9", 83.000, 231.960],
    ["M9", 83.000, 283.020], ["M9", 83.000, 334.080], ["M9", 137.000, 27.720], ["M9", 137.000, 78.780],
    ["M9", 137.000, 129.840], ["M9", 137.000, 180.900], ["M9", 137.000, 231.960], ["M9", 137.000, 283.020],
    ["M9", 137.000, 334.080], ["M9", 191.000, 27.720], ["M9", 191.000, 78.780], ["M9", 191.000, 129.840],
    ["M9", 191.000, 180.900], ["M9", 191.000, 231.960], ["M9", 191.000, 283.020], ["M9", 191.000, 334.080],
    ["M9", 245.000, 27.720], ["M9", 245.000, 78.780], ["M9", 245.000, 129.840], ["M9", 245.000, 180.900],
    ["M9", 245.000, 231.960], ["M9", 245.000, 283.020], ["M9", 245.000, 334.080], ["M9", 299.000, 27.720],
    ["M9", 299.000, 78.780], ["M9", 299.000, 129.840], ["M9", 299.000, 180.900], ["M9", 299.000, 231.960],
    ["M9", 299.000, 283.020], ["M9", 299.000, 334.080], ["M9", 353.000, 27.720], ["M9", 353.000, 78.780],
    ["M9", 353.000, 129.840], ["M9", 353.000, 180.900], ["M9", 353.000, 231.960], ["M9", 353.000, 283.020],
    ["M9", 353.000, 334.080], ["M9", 407.000, 27.720], ["M9", 407.000, 78.780], ["M9", 407.000, 129.840],
    ["M9", 407.000, 180.900], ["M9", 461.000, 27.720], ["M9", 461.000, 78.780], ["M9", 461.000, 129.840],
    ["M9", 461.000, 180.900], ["M9", 515.000, 27.720], ["M9", 515.000, 78.780], ["M9", 515.000, 129.840],
    ["M9", 515.000, 180.900], ["M9", 569.000, 27.720], ["M9", 569.000, 78.780], ["M9", 569.000, 129.840],
    ["M9", 569.000, 180.900], ["M9", 623.000, 27.720], ["M9", 623.000, 78.780], ["M9", 623.000, 129.840],
    ["M9", 623.000, 180.900],
]
