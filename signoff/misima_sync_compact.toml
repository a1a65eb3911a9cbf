# Sign-off configuration of the compact outline: release 1.2's function on a smaller outline with release 1.1's pins
include = "signoff/misima_sync_compact.limits.toml"
design = "build/compact/src/design.json"

# Build folder of the compact outline, which a run may point at a saved copy (-D layout=FOLDER)
[vars]
layout = "build/compact/flow"

# The compact outline's synthesis of the patched source is the reference of both equivalence checks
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
# The points are written by scripts/power_sources.tcl from the compact outline's placed design into
# flow/compact/power_sources.txt, which the build compares with its own placed design.
[power]
mode = "func"
sources.VDD = [["M9", 134.000, 0.791], ["M9", 134.000, 89.929], ["M9", 126.000, 0.791], ["M9", 126.000, 89.929], ["M9", 118.000, 0.791], ["M9", 118.000, 89.929], ["M9", 110.000, 0.791], ["M9", 110.000, 89.929], ["M9", 102.000, 0.791], ["M9", 102.000, 89.929], ["M9", 94.000, 0.791], ["M9", 94.000, 89.929], ["M9", 86.000, 0.791], ["M9", 86.000, 89.929], ["M9", 78.000, 0.791], ["M9", 78.000, 89.929], ["M9", 70.000, 0.791], ["M9", 70.000, 89.929], ["M9", 62.000, 0.791], ["M9", 62.000, 89.929], ["M9", 54.000, 0.791], ["M9", 54.000, 89.929], ["M9", 46.000, 0.791], ["M9", 46.000, 89.929], ["M9", 38.000, 0.791], ["M9", 38.000, 89.929], ["M9", 30.000, 0.791], ["M9", 30.000, 89.929], ["M9", 22.000, 0.791], ["M9", 22.000, 89.929], ["M9", 14.000, 0.791], ["M9", 14.000, 89.929], ["M9", 6.000, 0.791], ["M9", 6.000, 89.929]]
sources.VSS = [["M9", 130.000, 0.791], ["M9", 130.000, 89.929], ["M9", 122.000, 0.791], ["M9", 122.000, 89.929], ["M9", 114.000, 0.791], ["M9", 114.000, 89.929], ["M9", 106.000, 0.791], ["M9", 106.000, 89.929], ["M9", 98.000, 0.791], ["M9", 98.000, 89.929], ["M9", 90.000, 0.791], ["M9", 90.000, 89.929], ["M9", 82.000, 0.791], ["M9", 82.000, 89.929], ["M9", 74.000, 0.791], ["M9", 74.000, 89.929], ["M9", 66.000, 0.791], ["M9", 66.000, 89.929], ["M9", 58.000, 0.791], ["M9", 58.000, 89.929], ["M9", 50.000, 0.791], ["M9", 50.000, 89.929], ["M9", 42.000, 0.791], ["M9", 42.000, 89.929], ["M9", 34.000, 0.791], ["M9", 34.000, 89.929], ["M9", 26.000, 0.791], ["M9", 26.000, 89.929], ["M9", 18.000, 0.791], ["M9", 18.000, 89.929], ["M9", 10.000, 0.791], ["M9", 10.000, 89.929], ["M9", 2.000, 0.791], ["M9", 2.000, 89.929]]

# Planted faults of the project's own checks on the compact outline's files, each run on the files as built
[[fault]]
name = "cell_in_keepout"
build = "python3 tests/faults/cell_in_keepout.py --def build/compact/flow/7_detail.def"
command = "make -C flow -f compact.mk recheck-floorplan"
says = "FAIL no instance in the keep-out"
needs = ["build/compact/flow/4_scan.def", "build/compact/flow/7_detail.def"]

[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/scan_enable_tied.py --netlist build/compact/flow/13_vt.v"
command = "make -C flow -f compact.mk recheck-scan-shift"
says = "of 8 chains failed"
needs = ["build/compact/flow/13_vt.v", "build/compact/flow/sim/cells.v"]

[[fault]]
name = "report_valid_unreset"
build = "sed -i '/rpt_valid <= 1.b0;/d' build/compact/src/rtl/report_out.sv"
command = "make -C flow -f compact.mk recheck-reset-xcheck"
says = "a control output was unknown"
needs = ["build/compact/src/rtl/*", "build/compact/src/files.f", "build/compact/flow/13_vt.v", "build/compact/flow/sim/cells.v"]

[[fault]]
name = "late_sram_clock"
build = "make -C flow -f compact.mk fault-sram-clock"
command = "make -C flow -f compact.mk recheck-skew"
says = "clock check failed"
needs = ["build/compact/flow/13_vt.odb", "build/compact/flow/lib/*.lib", "build/compact/stages/*.tcl"]

[[fault]]
name = "slvt_netlist"
build = "sed -i -E 's/_ASAP7_75t_R\\b/_ASAP7_75t_SL/g' build/compact/flow/13_vt.v"
command = "make -C flow -f compact.mk recheck-vt-mix"
says = "is over 35%"
needs = ["build/compact/flow/13_vt.v"]

[[fault]]
name = "typical_lvt_missing"
patch = "tests/faults/typical_lvt_missing.patch"
command = "make -C flow -f compact.mk recheck-leakage"
says = "no typical Liberty for"
needs = ["build/compact/flow/13_vt.odb", "build/compact/flow/lib/*.lib", "build/compact/stages/*.tcl"]

[[fault]]
name = "lef_pin_moved"
build = "python3 tests/faults/lef_pin_moved.py --lef build/compact/views/misima_sync.lef"
command = "make -C flow -f compact.mk recheck-lef"
says = "FAIL every pin has the layout's layers and shapes"
needs = ["build/compact/views/misima_sync.lef", "build/compact/flow/final.def"]

[[fault]]
name = "liberty_setup_changed"
build = "python3 tests/faults/liberty_setup_changed.py --liberty build/compact/views/misima_sync_ss.lib"
command = "make -C flow -f compact.mk recheck-liberty"
says = "FAIL every port's slack in the model is within"
needs = ["build/compact/views/*.lib", "build/compact/views/misima_sync.v", "build/compact/flow/views/*", "build/compact/flow/lib/*.lib", "build/compact/flow/final.def"]

[[fault]]
name = "drc_window_spacing"
build = "python3 tests/faults/drc_spacing.py --gds build/compact/flow/misima_sync.gds"
command = "make -C flow -f compact.mk recheck-drc-windows"
says = "not stock: M3.S.1"
needs = ["build/compact/flow/misima_sync.gds", "build/compact/stages/*.txt"]

[[fault]]
name = "sdc_budget_changed"
build = "python3 tests/faults/sdc_budget_changed.py --sdc build/compact/views/func_ss.sdc"
command = "make -C flow -f compact.mk recheck-sdc"
says = "FAIL func SS: every port's slack under the handed-off constraints"
needs = ["build/compact/views/*.sdc", "build/compact/views/*.spef", "build/compact/views/misima_sync.v", "build/compact/flow/views/*", "build/compact/flow/lib/*.lib"]

[[fault]]
name = "spare_removed"
build = "python3 tests/faults/spare_removed.py --def build/compact/flow/final.def"
command = "make -C flow -f compact.mk recheck-spares"
says = "FAIL every cluster holds 14 cells as planned"
needs = ["build/compact/flow/final.def", "build/compact/flow/13_vt.v", "build/compact/flow/6_spares.def", "build/compact/flow/misima_sync.gds"]

[[fault]]
name = "pin_plan_swapped"
build = "python3 tests/faults/lef_pins_swapped.py --lef build/compact/views/misima_sync.lef"
command = "make -C flow -f compact.mk recheck-pin-plan"
says = "FAIL the 67 west pins are in the reference's order"
needs = ["build/compact/views/misima_sync.lef", "build/views/misima_sync.lef"]

[[fault]]
name = "sdc_period_changed"
build = "sed -i 's/-period 1111 /-period 1000 /' build/compact/views/func_ss.sdc"
command = "make -C flow -f compact.mk recheck-sdc"
says = "FAIL func SS: clk period in func_ss.sdc is 1000.000 ps"
needs = ["build/compact/views/*.sdc", "build/compact/views/*.spef", "build/compact/views/misima_sync.v", "build/compact/flow/views/*", "build/compact/flow/lib/*.lib"]
