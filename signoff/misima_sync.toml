# Sign-off configuration of misima_sync
include = "signoff/misima_sync.limits.toml"
design = "design.json"

# Layout build folder, which a run may point at a saved copy (-D layout=FOLDER)
[vars]
layout = "build/flow"

[files]
synth = "$layout/1_synth.v"
def = "$layout/final.def"
gds = "$layout/misima_sync.gds"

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

# Planted faults of the project's own checks, each run on the files as built
[[fault]]
name = "cell_in_keepout"
build = "python3 tests/faults/cell_in_keepout.py --def build/flow/7_detail.def"
command = "make -C flow recheck-floorplan"
says = "FAIL no instance in the keep-out"
needs = ["build/flow/4_scan.def", "build/flow/7_detail.def"]

[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/scan_enable_tied.py --netlist build/flow/13_vt.v"
command = "make -C flow -f backend.mk recheck-scan-shift"
says = "of 8 chains failed"
needs = ["build/flow/13_vt.v", "build/flow/sim/cells.v"]

[[fault]]
patch = "tests/faults/report_valid_unreset.patch"
command = "make -C flow -f backend.mk recheck-reset-xcheck"
says = "a control output was unknown"
needs = ["build/flow/13_vt.v", "build/flow/sim/cells.v"]

[[fault]]
name = "late_sram_clock"
build = "make -C flow -f backend.mk fault-sram-clock"
command = "make -C flow -f backend.mk recheck-skew"
says = "clock check failed"
needs = ["build/flow/13_vt.odb", "build/flow/lib/*.lib"]

[[fault]]
name = "slvt_netlist"
build = "sed -i -E 's/_ASAP7_75t_R\\b/_ASAP7_75t_SL/g' build/flow/13_vt.v"
command = "make -C flow -f backend.mk recheck-vt-mix"
says = "is over 35%"
needs = ["build/flow/13_vt.v"]

[[fault]]
patch = "tests/faults/typical_lvt_missing.patch"
command = "make -C flow -f backend.mk recheck-leakage"
says = "no typical Liberty for"
needs = ["build/flow/13_vt.odb", "build/flow/lib/*.lib"]

[[fault]]
name = "lef_pin_moved"
build = "python3 tests/faults/lef_pin_moved.py --lef build/views/misima_sync.lef"
command = "make -C flow -f views.mk recheck-lef"
says = "FAIL every pin has the layout's layers and shapes"
needs = ["build/views/misima_sync.lef", "build/flow/final.def"]

[[fault]]
name = "liberty_setup_changed"
build = "python3 tests/faults/liberty_setup_changed.py --liberty build/views/misima_sync_ss.lib"
command = "make -C flow -f views.mk recheck-liberty"
says = "FAIL every port's slack in the model is within"
needs = ["build/views/*.lib", "build/views/misima_sync.v", "build/flow/views/*", "build/flow/lib/*.lib"]

[[fault]]
name = "drc_window_spacing"
build = "python3 tests/faults/drc_spacing.py --gds build/flow/misima_sync.gds"
command = "make -C flow -f views.mk recheck-drc-windows"
says = "not stock: M3.S.1"
needs = ["build/flow/misima_sync.gds"]

[[fault]]
name = "lef_symmetry_rotated"
build = "python3 tests/faults/lef_symmetry_rotated.py --lef build/views/misima_sync.lef"
command = "make -C flow -f views.mk recheck-lef"
says = "FAIL symmetry X Y"
needs = ["build/views/misima_sync.lef", "build/flow/final.def"]

[[fault]]
name = "liberty_cell_area"
build = "python3 tests/faults/liberty_cell_area.py --liberty build/views/misima_sync_tt.lib --model build/flow/views/timing_model_tt.lib"
command = "make -C flow -f views.mk recheck-liberty"
says = "FAIL area"
needs = ["build/views/*.lib", "build/views/misima_sync.v", "build/flow/views/*", "build/flow/lib/*.lib", "build/flow/final.def"]

[[fault]]
name = "sdc_budget_changed"
build = "python3 tests/faults/sdc_budget_changed.py --sdc build/views/func_ss.sdc"
command = "make -C flow -f views.mk recheck-sdc"
says = "FAIL func SS: every port's slack under the handed-off constraints"
needs = ["build/views/*.sdc", "build/views/*.spef", "build/views/misima_sync.v", "build/flow/views/*", "build/flow/lib/*.lib"]

[[fault]]
name = "spare_removed"
build = "python3 tests/faults/spare_removed.py --def build/flow/final.def"
command = "make -C flow -f backend.mk recheck-spares"
says = "FAIL every cluster holds 14 cells as planned"
needs = ["build/flow/final.def", "build/flow/13_vt.v", "build/flow/6_spares.def", "build/flow/misima_sync.gds"]
