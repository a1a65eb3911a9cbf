# Sign-off configuration of the two-lane derivative: release 1.2's function at two lanes on its own outline with release
# 1.1's pins
include = "signoff/misima_sync_lanes2.limits.toml"
design = "build/lanes2/src/design.json"

# Build folder of the derivative, which a run may point at a saved copy (-D layout=FOLDER)
[vars]
layout = "build/lanes2/flow"

# The derivative's synthesis of its patched source is the reference of both equivalence checks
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
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# Sample-index bits that pinld's whole vectors keep at 0
[[allow]]
what = "constant_output"
names = ["rpt_data[32]"]
reason = "the sample index grows by two at two lanes, so report_out ties its low bit to 0 (review P4)"

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the eight chains are stitched after global placement"

# Static IR at TT with the workload's activity, each rail fed only at the north and south ends of its M9 pins.
# The points are written by scripts/power_sources.tcl from the derivative's placed design into
# flow/lanes2/power_sources.txt, which the build compares with its own placed design.
[power]
mode = "func"
sources.VDD = [["M9", 110.000, 0.791], ["M9", 110.000, 76.969], ["M9", 102.000, 0.791], ["M9", 102.000, 76.969], ["M9", 94.000, 0.791], ["M9", 94.000, 76.969], ["M9", 86.000, 0.791], ["M9", 86.000, 76.969], ["M9", 78.000, 0.791], ["M9", 78.000, 76.969], ["M9", 70.000, 0.791], ["M9", 70.000, 76.969], ["M9", 62.000, 0.791], ["M9", 62.000, 76.969], ["M9", 54.000, 0.791], ["M9", 54.000, 76.969], ["M9", 46.000, 0.791], ["M9", 46.000, 76.969], ["M9", 38.000, 0.791], ["M9", 38.000, 76.969], ["M9", 30.000, 0.791], ["M9", 30.000, 76.969], ["M9", 22.000, 0.791], ["M9", 22.000, 76.969], ["M9", 14.000, 0.791], ["M9", 14.000, 76.969], ["M9", 6.000, 0.791], ["M9", 6.000, 76.969]]
sources.VSS = [["M9", 114.000, 0.791], ["M9", 114.000, 76.969], ["M9", 106.000, 0.791], ["M9", 106.000, 76.969], ["M9", 98.000, 0.791], ["M9", 98.000, 76.969], ["M9", 90.000, 0.791], ["M9", 90.000, 76.969], ["M9", 82.000, 0.791], ["M9", 82.000, 76.969], ["M9", 74.000, 0.791], ["M9", 74.000, 76.969], ["M9", 66.000, 0.791], ["M9", 66.000, 76.969], ["M9", 58.000, 0.791], ["M9", 58.000, 76.969], ["M9", 50.000, 0.791], ["M9", 50.000, 76.969], ["M9", 42.000, 0.791], ["M9", 42.000, 76.969], ["M9", 34.000, 0.791], ["M9", 34.000, 76.969], ["M9", 26.000, 0.791], ["M9", 26.000, 76.969], ["M9", 18.000, 0.791], ["M9", 18.000, 76.969], ["M9", 10.000, 0.791], ["M9", 10.000, 76.969], ["M9", 2.000, 0.791], ["M9", 2.000, 76.969]]

# Planted faults of the project's own checks on the derivative's files, each run on the files as built
[[fault]]
name = "cell_in_keepout"
build = "python3 tests/faults/cell_in_keepout.py --def build/lanes2/flow/7_detail.def"
command = "make -C flow -f lanes2.mk recheck-floorplan"
says = "FAIL no instance in the keep-out"
needs = ["build/lanes2/flow/4_scan.def", "build/lanes2/flow/7_detail.def"]

[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/scan_enable_tied.py --netlist build/lanes2/flow/13_vt.v"
command = "make -C flow -f lanes2.mk recheck-scan-shift"
says = "of 8 chains failed"
needs = ["build/lanes2/flow/13_vt.v", "build/lanes2/flow/sim/cells.v"]

[[fault]]
name = "report_valid_unreset"
build = "sed -i '/rpt_valid <= 1.b0;/d' build/lanes2/src/rtl/report_out.sv"
command = "make -C flow -f lanes2.mk recheck-reset-xcheck"
says = "a control output was unknown"
needs = ["build/lanes2/src/rtl/*", "build/lanes2/src/files.f", "build/lanes2/flow/13_vt.v", "build/lanes2/flow/sim/cells.v"]

[[fault]]
name = "late_sram_clock"
build = "make -C flow -f lanes2.mk fault-sram-clock"
command = "make -C flow -f lanes2.mk recheck-skew"
says = "clock check failed"
needs = ["build/lanes2/flow/13_vt.odb", "build/lanes2/flow/lib/*.lib", "build/lanes2/stages/*.tcl"]

[[fault]]
name = "slvt_netlist"
build = "sed -i -E 's/_ASAP7_75t_R\\b/_ASAP7_75t_SL/g' build/lanes2/flow/13_vt.v"
command = "make -C flow -f lanes2.mk recheck-vt-mix"
says = "is over 35%"
needs = ["build/lanes2/flow/13_vt.v"]

[[fault]]
name = "typical_lvt_missing"
patch = "tests/faults/typical_lvt_missing.patch"
command = "make -C flow -f lanes2.mk recheck-leakage"
says = "no typical Liberty for"
needs = ["build/lanes2/flow/13_vt.odb", "build/lanes2/flow/lib/*.lib", "build/lanes2/stages/*.tcl"]

[[fault]]
name = "lef_pin_moved"
build = "python3 tests/faults/lef_pin_moved.py --lef build/lanes2/views/misima_sync.lef"
command = "make -C flow -f lanes2.mk recheck-lef"
says = "FAIL every pin has the layout's layers and shapes"
needs = ["build/lanes2/views/misima_sync.lef", "build/lanes2/flow/final.def"]

[[fault]]
name = "liberty_setup_changed"
build = "python3 tests/faults/liberty_setup_changed.py --liberty build/lanes2/views/misima_sync_ss.lib"
command = "make -C flow -f lanes2.mk recheck-liberty"
says = "FAIL every port's slack in the model is within"
needs = ["build/lanes2/views/*.lib", "build/lanes2/views/misima_sync.v", "build/lanes2/flow/views/*", "build/lanes2/flow/lib/*.lib", "build/lanes2/flow/final.def"]

[[fault]]
name = "drc_window_spacing"
build = "python3 tests/faults/drc_spacing.py --gds build/lanes2/flow/misima_sync.gds --x 110.0 --y 70.0"
command = "make -C flow -f lanes2.mk recheck-drc-windows"
says = "not stock: M3.S.1"
needs = ["build/lanes2/flow/misima_sync.gds", "build/lanes2/stages/*.txt"]

[[fault]]
name = "sdc_budget_changed"
build = "python3 tests/faults/sdc_budget_changed.py --sdc build/lanes2/views/func_ss.sdc"
command = "make -C flow -f lanes2.mk recheck-sdc"
says = "FAIL func SS: every port's slack under the handed-off constraints"
needs = ["build/lanes2/views/*.sdc", "build/lanes2/views/*.spef", "build/lanes2/views/misima_sync.v", "build/lanes2/flow/views/*", "build/lanes2/flow/lib/*.lib"]

[[fault]]
name = "spare_removed"
build = "python3 tests/faults/spare_removed.py --def build/lanes2/flow/final.def"
command = "make -C flow -f lanes2.mk recheck-spares"
says = "FAIL every cluster holds 14 cells as planned"
needs = ["build/lanes2/flow/final.def", "build/lanes2/flow/13_vt.v", "build/lanes2/flow/6_spares.def", "build/lanes2/flow/misima_sync.gds"]

[[fault]]
name = "pin_plan_swapped"
build = "python3 tests/faults/lef_pins_swapped.py --lef build/lanes2/views/misima_sync.lef"
command = "make -C flow -f lanes2.mk recheck-pin-plan"
says = "FAIL the 67 west pins are in the reference's order"
needs = ["build/lanes2/views/misima_sync.lef", "build/views/misima_sync.lef"]

[[fault]]
name = "sdc_period_changed"
build = "sed -i 's/-period 1111 /-period 1000 /' build/lanes2/views/func_ss.sdc"
command = "make -C flow -f lanes2.mk recheck-sdc"
says = "FAIL func SS: clk period in func_ss.sdc is 1000.000 ps"
needs = ["build/lanes2/views/*.sdc", "build/lanes2/views/*.spef", "build/lanes2/views/misima_sync.v", "build/lanes2/flow/views/*", "build/lanes2/flow/lib/*.lib"]

# Finding D1: a scratchpad that drops the ninth address bit stores vector 300 at 44, which the two-lane cases read back
[[fault]]
name = "scratchpad_address_bit8"
build = "sed -i -E \"s/scalar_operand\\\\[([02])\\\\]\\\\[SCRATCHPAD_ADDRESS_BITS-1:0\\\\]/{1'b0, scalar_operand[\\\\1][7:0]}/\" build/lanes2/src/rtl/misima_sync.sv"
command = "make lanes2-recheck-bench"
says = "FAIL"
needs = ["build/lanes2/src/rtl/*", "build/lanes2/src/files.f", "build/lanes2/src/tb/*", "build/lanes2/src/tests/vectors/*"]
