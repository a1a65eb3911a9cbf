# Sign-off configuration of the power recovery in listen mode: the recovery's build, with power and IR taken on the
# bench's rate80 run, the detector fed at the 80 MHz channel's rate
include = "signoff/misima_sync_lp_listen.limits.toml"
design = "build/lowpower/src/design.json"

# Build folder of the recovery, which a run may point at a saved copy (-D layout=FOLDER)
[vars]
layout = "build/lowpower/flow"

# The recovery's synthesis of its patched source is the reference of both equivalence checks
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

# Power and static IR at TT with the rate80 run's activity, each rail fed only at the north and south ends of its
# M9 pins.
# The recovery has release 1.1's grid, and scripts/power_sources.tcl gives the same points from its placed design.
[power]
mode = "func"
workload = "test=rate80"
sources.VDD = [["M9", 150.000, 0.791], ["M9", 150.000, 100.729], ["M9", 142.000, 0.791], ["M9", 142.000, 100.729], ["M9", 134.000, 0.791], ["M9", 134.000, 100.729], ["M9", 126.000, 0.791], ["M9", 126.000, 100.729], ["M9", 118.000, 0.791], ["M9", 118.000, 100.729], ["M9", 110.000, 0.791], ["M9", 110.000, 100.729], ["M9", 102.000, 0.791], ["M9", 102.000, 100.729], ["M9", 94.000, 0.791], ["M9", 94.000, 100.729], ["M9", 86.000, 0.791], ["M9", 86.000, 100.729], ["M9", 78.000, 0.791], ["M9", 78.000, 100.729], ["M9", 70.000, 0.791], ["M9", 70.000, 100.729], ["M9", 62.000, 0.791], ["M9", 62.000, 100.729], ["M9", 54.000, 0.791], ["M9", 54.000, 100.729], ["M9", 46.000, 0.791], ["M9", 46.000, 100.729], ["M9", 38.000, 0.791], ["M9", 38.000, 100.729], ["M9", 30.000, 0.791], ["M9", 30.000, 100.729], ["M9", 22.000, 0.791], ["M9", 22.000, 100.729], ["M9", 14.000, 0.791], ["M9", 14.000, 100.729], ["M9", 6.000, 0.791], ["M9", 6.000, 100.729]]
sources.VSS = [["M9", 146.000, 0.791], ["M9", 146.000, 100.729], ["M9", 138.000, 0.791], ["M9", 138.000, 100.729], ["M9", 130.000, 0.791], ["M9", 130.000, 100.729], ["M9", 122.000, 0.791], ["M9", 122.000, 100.729], ["M9", 114.000, 0.791], ["M9", 114.000, 100.729], ["M9", 106.000, 0.791], ["M9", 106.000, 100.729], ["M9", 98.000, 0.791], ["M9", 98.000, 100.729], ["M9", 90.000, 0.791], ["M9", 90.000, 100.729], ["M9", 82.000, 0.791], ["M9", 82.000, 100.729], ["M9", 74.000, 0.791], ["M9", 74.000, 100.729], ["M9", 66.000, 0.791], ["M9", 66.000, 100.729], ["M9", 58.000, 0.791], ["M9", 58.000, 100.729], ["M9", 50.000, 0.791], ["M9", 50.000, 100.729], ["M9", 42.000, 0.791], ["M9", 42.000, 100.729], ["M9", 34.000, 0.791], ["M9", 34.000, 100.729], ["M9", 26.000, 0.791], ["M9", 26.000, 100.729], ["M9", 18.000, 0.791], ["M9", 18.000, 100.729], ["M9", 10.000, 0.791], ["M9", 10.000, 100.729], ["M9", 2.000, 0.791], ["M9", 2.000, 100.729]]

# Planted faults of the project's own checks on the recovery's files, each run on the files as built
[[fault]]
name = "cell_in_keepout"
build = "python3 tests/faults/cell_in_keepout.py --def build/lowpower/flow/7_detail.def"
command = "make -C flow -f lowpower.mk recheck-floorplan"
says = "FAIL no instance in the keep-out"
needs = ["build/lowpower/flow/4_scan.def", "build/lowpower/flow/7_detail.def"]

[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/scan_enable_tied.py --netlist build/lowpower/flow/13_vt.v"
command = "make -C flow -f lowpower.mk recheck-scan-shift"
says = "of 8 chains failed"
needs = ["build/lowpower/flow/13_vt.v", "build/lowpower/flow/sim/cells.v"]

[[fault]]
name = "report_valid_unreset"
build = "sed -i '/rpt_valid <= 1.b0;/d' build/lowpower/src/rtl/report_out.sv"
command = "make -C flow -f lowpower.mk recheck-reset-xcheck"
says = "a control output was unknown"
needs = ["build/lowpower/src/rtl/*", "build/lowpower/src/files.f", "build/lowpower/flow/13_vt.v", "build/lowpower/flow/sim/cells.v"]

[[fault]]
name = "late_sram_clock"
build = "make -C flow -f lowpower.mk fault-sram-clock"
command = "make -C flow -f lowpower.mk recheck-skew"
says = "clock check failed"
needs = ["build/lowpower/flow/13_vt.odb", "build/lowpower/flow/lib/*.lib", "build/lowpower/stages/*.tcl"]

[[fault]]
name = "slvt_netlist"
build = "sed -i -E 's/_ASAP7_75t_R\\b/_ASAP7_75t_SL/g' build/lowpower/flow/13_vt.v"
command = "make -C flow -f lowpower.mk recheck-vt-mix"
says = "is over 35%"
needs = ["build/lowpower/flow/13_vt.v"]

[[fault]]
name = "typical_lvt_missing"
patch = "tests/faults/typical_lvt_missing.patch"
command = "make -C flow -f lowpower.mk recheck-leakage"
says = "no typical Liberty for"
needs = ["build/lowpower/flow/13_vt.odb", "build/lowpower/flow/lib/*.lib", "build/lowpower/stages/*.tcl"]

[[fault]]
name = "lef_pin_moved"
build = "python3 tests/faults/lef_pin_moved.py --lef build/lowpower/views/misima_sync.lef"
command = "make -C flow -f lowpower.mk recheck-lef"
says = "FAIL every pin has the layout's layers and shapes"
needs = ["build/lowpower/views/misima_sync.lef", "build/lowpower/flow/final.def"]

[[fault]]
name = "liberty_setup_changed"
build = "python3 tests/faults/liberty_setup_changed.py --liberty build/lowpower/views/misima_sync_ss.lib"
command = "make -C flow -f lowpower.mk recheck-liberty"
says = "FAIL every port's slack in the model is within"
needs = ["build/lowpower/views/*.lib", "build/lowpower/views/misima_sync.v", "build/lowpower/flow/views/*", "build/lowpower/flow/lib/*.lib", "build/lowpower/flow/final.def"]

[[fault]]
name = "drc_window_spacing"
build = "python3 tests/faults/drc_spacing.py --gds build/lowpower/flow/misima_sync.gds"
command = "make -C flow -f lowpower.mk recheck-drc-windows"
says = "not stock: M3.S.1"
needs = ["build/lowpower/flow/misima_sync.gds"]

[[fault]]
name = "sdc_budget_changed"
build = "python3 tests/faults/sdc_budget_changed.py --sdc build/lowpower/views/func_ss.sdc"
command = "make -C flow -f lowpower.mk recheck-sdc"
says = "FAIL func SS: every port's slack under the handed-off constraints"
needs = ["build/lowpower/views/*.sdc", "build/lowpower/views/*.spef", "build/lowpower/views/misima_sync.v", "build/lowpower/flow/views/*", "build/lowpower/flow/lib/*.lib"]

[[fault]]
name = "spare_removed"
build = "python3 tests/faults/spare_removed.py --def build/lowpower/flow/final.def"
command = "make -C flow -f lowpower.mk recheck-spares"
says = "FAIL every cluster holds 14 cells as planned"
needs = ["build/lowpower/flow/final.def", "build/lowpower/flow/13_vt.v", "build/lowpower/flow/6_spares.def", "build/lowpower/flow/misima_sync.gds"]

[[fault]]
name = "sdc_period_changed"
build = "sed -i 's/-period 1111 /-period 1000 /' build/lowpower/views/func_ss.sdc"
command = "make -C flow -f lowpower.mk recheck-sdc"
says = "FAIL func SS: clk period in func_ss.sdc is 1000.000 ps"
needs = ["build/lowpower/views/*.sdc", "build/lowpower/views/*.spef", "build/lowpower/views/misima_sync.v", "build/lowpower/flow/views/*", "build/lowpower/flow/lib/*.lib"]

[[fault]]
name = "abstract_pin_moved"
build = "python3 tests/faults/lef_pin_moved.py --lef build/lowpower/views/misima_sync.lef"
command = "make -C flow -f lowpower.mk recheck-reference-abstract"
says = "FAIL every pin has the reference's port shapes"
needs = ["build/lowpower/views/misima_sync.lef", "build/views/misima_sync.lef"]

[[fault]]
name = "scratchpad_gate_held_open"
build = "sed -i 's/enable      (access)/enable      (1)/' build/lowpower/src/rtl/sram_128x64.sv"
command = "make lowpower-reach"
says = "idle_macro_edges, not as required"
needs = ["build/lowpower/src/rtl/*", "build/lowpower/src/files.f", "build/lowpower/src/tb/*", "build/lowpower/src/tests/vectors/*", "scripts/gated_access_probe.sv"]
