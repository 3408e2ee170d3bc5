include = "signoff/feeder_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/feeder_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feeder_top.sdc"]

[[macro]]
name = "decode_part"
lef = "build/decode_part/decode_part.lef"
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
def = "build/feeder_top/feeder_top.def"
