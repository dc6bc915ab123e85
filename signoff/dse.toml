# Revision A of the DSE engine
include = "signoff/dse.limits.toml"
design = "design.json"

[files]
synth = "build/dse/1_synth.v"
odb = "build/dse/final.odb"
gds = "build/dse/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Budgets that the specification leaves open: in capture the scan pins carry the data ports' budgets, and in
# shift the functional ports are held to the scan pins' budgets.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 20.0]
