# Sign-off configuration of engineering change 1 on release 1.1: rpt_trigger held for two cycles
include = "signoff/misima_sync.limits.toml"
design = "build/eco1/src/design.json"

# Build folders of the change and of release 1.1, which a run may point at saved copies
[vars]
layout = "build/eco1/flow"
release = "build/flow"

# The changed source's synthesis is the reference of both equivalence checks
[files]
synth = "build/eco1/synth/1_synth.v"
def = "$layout/final.def"
gds = "$layout/misima_sync.gds"

# Release 1.1's final design, on whose base layers the change is made by metal and vias
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "engineering change 1 is made on release 1.1's frozen base layers, by metal and vias alone"

# No cell is added, removed, moved or resized, and the plan rewires ten nets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10

# Functional mode at 900 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "1111" }

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Kit SRAMs with the project's own behavioural models
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# Sample-index bits that pinld's whole vectors keep at 0
[[allow]]
what = "constant_output"
names = ["rpt_data[32]", "rpt_data[33]"]
reason = "the sample index grows by four at four lanes, so report_out ties its two low bits to 0 (review P4)"

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the eight chains are stitched after global placement"

# Static IR at TT with the workload's activity, each rail fed only at the north and south ends of its M9 pins.
# The points are written by scripts/power_sources.tcl into flow/power_sources.txt.
[power]
mode = "func"
sources.VDD = [["M9", 150.000, 0.791], ["M9", 150.000, 100.729], ["M9", 142.000, 0.791], ["M9", 142.000, 100.729], ["M9", 134.000, 0.791], ["M9", 134.000, 100.729], ["M9", 126.000, 0.791], ["M9", 126.000, 100.729], ["M9", 118.000, 0.791], ["M9", 118.000, 100.729], ["M9", 110.000, 0.791], ["M9", 110.000, 100.729], ["M9", 102.000, 0.791], ["M9", 102.000, 100.729], ["M9", 94.000, 0.791], ["M9", 94.000, 100.729], ["M9", 86.000, 0.791], ["M9", 86.000, 100.729], ["M9", 78.000, 0.791], ["M9", 78.000, 100.729], ["M9", 70.000, 0.791], ["M9", 70.000, 100.729], ["M9", 62.000, 0.791], ["M9", 62.000, 100.729], ["M9", 54.000, 0.791], ["M9", 54.000, 100.729], ["M9", 46.000, 0.791], ["M9", 46.000, 100.729], ["M9", 38.000, 0.791], ["M9", 38.000, 100.729], ["M9", 30.000, 0.791], ["M9", 30.000, 100.729], ["M9", 22.000, 0.791], ["M9", 22.000, 100.729], ["M9", 14.000, 0.791], ["M9", 14.000, 100.729], ["M9", 6.000, 0.791], ["M9", 6.000, 100.729]]
sources.VSS = [["M9", 146.000, 0.791], ["M9", 146.000, 100.729], ["M9", 138.000, 0.791], ["M9", 138.000, 100.729], ["M9", 130.000, 0.791], ["M9", 130.000, 100.729], ["M9", 122.000, 0.791], ["M9", 122.000, 100.729], ["M9", 114.000, 0.791], ["M9", 114.000, 100.729], ["M9", 106.000, 0.791], ["M9", 106.000, 100.729], ["M9", 98.000, 0.791], ["M9", 98.000, 100.729], ["M9", 90.000, 0.791], ["M9", 90.000, 100.729], ["M9", 82.000, 0.791], ["M9", 82.000, 100.729], ["M9", 74.000, 0.791], ["M9", 74.000, 100.729], ["M9", 66.000, 0.791], ["M9", 66.000, 100.729], ["M9", 58.000, 0.791], ["M9", 58.000, 100.729], ["M9", 50.000, 0.791], ["M9", 50.000, 100.729], ["M9", 42.000, 0.791], ["M9", 42.000, 100.729], ["M9", 34.000, 0.791], ["M9", 34.000, 100.729], ["M9", 26.000, 0.791], ["M9", 26.000, 100.729], ["M9", 18.000, 0.791], ["M9", 18.000, 100.729], ["M9", 10.000, 0.791], ["M9", 10.000, 100.729], ["M9", 2.000, 0.791], ["M9", 2.000, 100.729]]

# Planted faults of the checks that follow the change, each run on the files as built
[[fault]]
name = "untaken_spare_rewired"
build = "python3 tests/faults/spare_rewired.py --def build/eco1/flow/final.def"
command = "make -C flow -f eco1.mk recheck-spares"
says = "FAIL every spare input is on a tie cell of its cluster except on the 4 taken spares"
needs = ["build/eco1/flow/final.def", "build/eco1/flow/eco1.v", "build/eco1/flow/release_6_spares.def", "build/eco1/flow/misima_sync.gds"]

[[fault]]
name = "held_flop_unchained"
build = "sed -i 's/[.]SI(eco1_trigger_held_n)/.SI(_05640_)/' build/eco1/flow/eco1.v"
command = "make -C flow -f eco1.mk recheck-scan-shift"
says = "taken spare_x11y01_sdfh_0 is on no chain"
needs = ["build/eco1/flow/eco1.v", "build/eco1/flow/sim/cells.v"]

[[fault]]
name = "untaken_spare_chained"
build = "python3 tests/faults/spare_flop_chained.py --def build/eco1/flow/final.def --out build/eco1/flow/final.def"
command = "make -C flow -f eco1.mk recheck-floorplan-eco1"
says = "and none of 59 untaken spare flops (1)"
needs = ["build/eco1/flow/final.def", "build/flow/4_scan.def"]

[[fault]]
name = "base_layer_changed"
build = "python3 tests/faults/gds_shape_added.py --gds build/eco1/flow/misima_sync.gds --out build/eco1/flow/misima_sync.gds"
command = "make -C flow -f eco1.mk recheck-masks"
says = "FAIL 1 layers besides metal and vias changed"
needs = ["build/eco1/flow/misima_sync.gds", "build/flow/misima_sync.gds"]

[[fault]]
name = "abstract_changed"
build = "python3 tests/faults/lef_pin_moved.py --lef build/eco1/views/misima_sync.lef"
command = "make -C flow -f eco1.mk recheck-abstract"
says = "FAIL the abstract differs from release 1.1's"
needs = ["build/eco1/views/misima_sync.lef", "build/views/misima_sync.lef"]
