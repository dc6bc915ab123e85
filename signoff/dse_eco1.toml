# Revision A with ECO 1, the step clamp
include = "signoff/dse.limits.toml"
design = "eco/eco1/design.json"

[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

# The layout is read with the run-time copies of the SRAM LEFs, which give their inputs a gate area for the
# antenna rules.

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/eco1/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/eco1/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[power]
# The block is fed at the west and east ends of its met5 straps, 1 um inside each end. The points are printed by
# scripts/power_sources.tcl from the power grid database.
sources.VPWR = [["met5", 1.00, 85.88], ["met5", 2899.52, 85.88], ["met5", 1.00, 185.88], ["met5", 2899.52, 185.88], ["met5", 1.00, 285.88], ["met5", 2899.52, 285.88], ["met5", 1.00, 385.88], ["met5", 2899.52, 385.88], ["met5", 1.00, 485.88], ["met5", 2899.52, 485.88], ["met5", 1.00, 585.88], ["met5", 2899.52, 585.88], ["met5", 1.00, 685.88], ["met5", 2899.52, 685.88], ["met5", 1.00, 785.88], ["met5", 2899.52, 785.88], ["met5", 1.00, 885.88], ["met5", 2899.52, 885.88], ["met5", 1.00, 985.88], ["met5", 2899.52, 985.88], ["met5", 1.00, 1085.88], ["met5", 2899.52, 1085.88], ["met5", 1.00, 1185.88], ["met5", 2899.52, 1185.88], ["met5", 1.00, 1285.88], ["met5", 2899.52, 1285.88], ["met5", 1.00, 1385.88], ["met5", 2899.52, 1385.88], ["met5", 1.00, 1485.88], ["met5", 2899.52, 1485.88], ["met5", 1.00, 1585.88], ["met5", 2899.52, 1585.88], ["met5", 1.00, 1685.88], ["met5", 2899.52, 1685.88], ["met5", 1.00, 1785.88], ["met5", 2899.52, 1785.88]]
sources.VGND = [["met5", 1.00, 35.88], ["met5", 2899.52, 35.88], ["met5", 1.00, 135.88], ["met5", 2899.52, 135.88], ["met5", 1.00, 235.88], ["met5", 2899.52, 235.88], ["met5", 1.00, 335.88], ["met5", 2899.52, 335.88], ["met5", 1.00, 435.88], ["met5", 2899.52, 435.88], ["met5", 1.00, 535.88], ["met5", 2899.52, 535.88], ["met5", 1.00, 635.88], ["met5", 2899.52, 635.88], ["met5", 1.00, 735.88], ["met5", 2899.52, 735.88], ["met5", 1.00, 835.88], ["met5", 2899.52, 835.88], ["met5", 1.00, 935.88], ["met5", 2899.52, 935.88], ["met5", 1.00, 1035.88], ["met5", 2899.52, 1035.88], ["met5", 1.00, 1135.88], ["met5", 2899.52, 1135.88], ["met5", 1.00, 1235.88], ["met5", 2899.52, 1235.88], ["met5", 1.00, 1335.88], ["met5", 2899.52, 1335.88], ["met5", 1.00, 1435.88], ["met5", 2899.52, 1435.88], ["met5", 1.00, 1535.88], ["met5", 2899.52, 1535.88], ["met5", 1.00, 1635.88], ["met5", 2899.52, 1635.88], ["met5", 1.00, 1735.88], ["met5", 2899.52, 1735.88]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Capture with scan_mode high: the block runs on clk as in functional use, but rst_n bypasses the synchronizer.
[[mode]]
name = "bypass"
sdc = ["constraints/bypass.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The SRAM Liberty limits addr0, addr1 and wmask0 to 0.04 ns of transition, which no cell of the kit meets at the
# pin of a macro that size. Those pins are held to the SDC's 0.75 ns instead.
[[timing.macro_pin]]
name = ["quad*.u_pre.u_macro/addr0*", "quad*.u_pre.u_macro/addr1*", "quad*.u_pre.u_macro/wmask0*",
        "quad*.u_post.u_macro/addr0*", "quad*.u_post.u_macro/addr1*", "quad*.u_post.u_macro/wmask0*"]
reason = "Liberty limit of 0.04 ns that no driver meets; the SDC holds these pins to 0.75 ns"

# The input word's top six bits are reserved, and the interface ignores them.
[[allow]]
what = "unread_input"
names = ["in_data[98]", "in_data[99]", "in_data[100]", "in_data[101]", "in_data[102]", "in_data[103]"]
reason = "reserved bits [103:98] of the input word, ignored by the interface"

# reset
# In functional operation rst_n is released through the two-stage synchronizer. With scan_mode high it reaches
# every reset pin directly: in shift the tester holds the flops in reset, and in the bypass mode's capture its
# release is an input of clk, whose recovery and removal are timed.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan shift: scan_mode bypasses the reset synchronizer and the tester drives the reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-stage synchronizer u_reset_sync"

# Budgets that the specification leaves open: in capture the scan pins carry the data ports' budgets, and in
# shift the functional ports are held to the scan pins' budgets. The bypass mode keeps the functional budgets,
# and times the release of rst_n in a window whose bounds the interface gives at the pins.
[[timing.port]]
name = "rst_n"
modes = ["bypass"]
input_ns = [1.3, 6.8]

[[timing.clock]]
name = "clk"
modes = ["bypass"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.port]]
name = "in_*"
modes = ["bypass"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "out_*"
modes = ["bypass"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["bypass"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "scan_out*"
modes = ["bypass"]
output_ns = [0.0, 5.0]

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

# The ECO starts from revision A's routed database. Outline, pins, their order, the clock tree and the met5 grid stay
# as they were.
[frozen]
start = "build/dse/final.odb"
keep = ["outline", "pins", "pin_order", "clock_tree"]
layers = ["met5"]

[[goal]]
figure = "eco_cells"               # cells added, resized or moved by the ECO
value = "cells_added + cells_resized + cells_moved"
max = 300
