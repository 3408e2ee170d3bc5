include = "signoff/decode_part.limits.toml"
design = "designs/decode_part.json"

# Port budgets of the partition, derived in its constraints
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30.0
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30.0
against = "mean"

[[mode]]
name = "func"
sdc = ["constraints/decode_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/decode_part.sdc"]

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
synth = "build/decode_part/synth/decode_part.v"
def = "build/decode_part/decode_part_final.def"
gds = "build/decode_part/decode_part.gds"
