# Misima-SYNC build and test

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -e -c
PYTHON ?= python3
SIM_THREADS ?= 4
SIM := build/sim
TESTS := workload rate80 random directed stall restart report reset stream
RTL_FILES := rtl/files.f
BENCH_FILES := tb/misima_sync_tb.sv tb/core_monitor.sv
SIM_FLAGS :=

include tools/sim.mk

.PHONY: test tools-check ci vectors vectors-check model-test sim-list sim-build sim sim-run sim-fourstate \
	bench-faults function flow-ci early layout views drc-windows layout-picture signoff clean \
	eco1-source eco1-function eco1-sim eco1-fourstate eco1-bench-faults eco1-layout eco1-views eco1-drc-windows \
	grade-source grade-lock grade-sim grade-fourstate grade-layout grade-views grade-drc-windows grade-early

test: ci

# Stop early when a design tool is missing
tools-check:
	@for tool in $(DESIGN_TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "design tools found: $(DESIGN_TOOLS)"

# Reference model and generated vectors
vectors:
	$(PYTHON) model/gen_vectors.py

vectors-check: vectors
	git diff --exit-code -- tests/vectors

model-test:
	$(PYTHON) model/test_model.py

# Testbench in the project's own simulators
sim-list:
	@mkdir -p $(SIM)
	grep -v -E '^\s*(#|$$)' $(RTL_FILES) > $(SIM)/files.f
	ls tb/macros/*.sv >> $(SIM)/files.f
	echo $(ICG_MODEL) >> $(SIM)/files.f
	echo +define+CORE_MONITOR >> $(SIM)/files.f
	printf '%s\n' $(BENCH_FILES) >> $(SIM)/files.f

sim-build: sim-list
	$(call sim_build_verilator,$(SIM)/files.f,$(SIM))

# Run the bench of $(SIM) as built, with SIM_FLAGS added to every run
define run_bench
	@failed=0; for test in $(TESTS); do \
		echo "run $$test"; \
		$(call sim_run_verilator,$(SIM),+test=$$test $(SIM_FLAGS)) > $(SIM)/$$test.log 2>&1 || true; \
		grep -q '^BENCH PASS' $(SIM)/$$test.log && ! grep -q 'BENCH FAIL' $(SIM)/$$test.log \
			&& echo "  pass" || { echo "  FAIL"; failed=1; }; \
	done; exit $$failed
endef

sim: sim-build
	$(run_bench)

sim-run:
	$(run_bench)

# Four-state run: no control output is unknown after reset
sim-fourstate: sim-list
	@failed=0; for test in $(TESTS); do \
		echo "four-state run $$test"; \
		$(call sim_run_fourstate,$(SIM)/files.f,+test=$$test $(SIM_FLAGS),1) > $(SIM)/$$test.fourstate.log 2>&1 || true; \
		tail -1 $(SIM)/$$test.fourstate.log | grep -q '^BENCH PASS' && echo "  pass" || { echo "  FAIL"; failed=1; }; \
	done; exit $$failed

# Planted faults of the bench's own checks, each of which must fail its run
bench-faults:
	tests/faults/bench_faults.sh build/bench_faults

# Sign-off checks of function: lock, design, bench, coverage and mutants
function:
	signoff run signoff/misima_sync.toml --only lock,design,bench,coverage,mutants

# Layout flow through placement, equivalence and the floorplan check
flow-ci:
	$(MAKE) -C flow ci

early:
	$(MAKE) -C flow signoff-early

# The release's jobs share one build folder and run in turn, beside the grade's, the compact outline's, the
# derivative's and the power recovery's
ci: tools-check model-test vectors-check
	$(MAKE) -j 5 ci-release ci-grade ci-compact ci-lanes2 ci-lowpower

.PHONY: ci-release ci-grade ci-compact ci-lanes2 ci-lowpower
ci-release:
	$(MAKE) -j 1 function flow-ci early eco1-function

ci-grade:
	$(MAKE) -j 1 grade-lock grade-early

ci-compact:
	$(MAKE) -j 1 compact-lock compact-early

ci-lanes2:
	$(MAKE) -j 1 lanes2-lock lanes2-early

ci-lowpower:
	$(MAKE) -j 1 lowpower-lock lowpower-early lowpower-reach lowpower-proof lowpower-proof-fault

# Whole design from a clean build to GDS, the project's own checks, the views and the whole sign-off run
layout:
	$(MAKE) -C flow -f backend.mk backend

views: layout
	$(MAKE) -C flow -f views.mk -j 3 views check_views

# The platform's DRC deck on the die windows that the sign-off drc check never draws
drc-windows: layout
	$(MAKE) -C flow -f views.mk check_drc_windows

layout-picture: layout
	$(MAKE) -C flow -f views.mk layout_picture

# Engineering change 1 on release 1.1: the patched copy of the source, its bench, and the change on the layout
ECO1 := $(MAKE) -C flow -f eco1.mk
ECO1_SIM := RTL_FILES=build/eco1/src/files.f SIM=build/eco1/sim SIM_FLAGS=+vectors=build/eco1/src/tests/vectors \
	BENCH_FILES="build/eco1/src/tb/misima_sync_tb.sv build/eco1/src/tb/core_monitor.sv"

eco1-source:
	$(ECO1) eco1_source

eco1-function: eco1-source
	signoff run signoff/misima_sync_eco1.toml --only lock,design,bench

eco1-sim: eco1-source
	$(MAKE) sim $(ECO1_SIM)

eco1-fourstate: eco1-source
	$(MAKE) sim-fourstate $(ECO1_SIM)

# Planted bench faults on the patched copy. The script runs from its own root, so that root is a copy of the
# patched source with this Makefile and tools/ beside it.
ECO1_BENCH_ROOT := build/eco1/bench_root

eco1-bench-faults: eco1-source
	rm -rf $(ECO1_BENCH_ROOT)
	mkdir -p $(ECO1_BENCH_ROOT)
	cp -r build/eco1/src/. $(ECO1_BENCH_ROOT)
	cp -r Makefile tools $(ECO1_BENCH_ROOT)
	$(ECO1_BENCH_ROOT)/tests/faults/bench_faults.sh $(CURDIR)/build/eco1/bench_faults

eco1-layout: layout eco1-source
	$(ECO1) eco1 eco1_synth eco1_masks

eco1-views: views eco1-layout
	$(ECO1) -j 3 eco1_views

eco1-drc-windows: eco1-layout
	$(ECO1) check_drc_windows

# The 1.0 GHz speed grade: release 1.2's patched source laid out anew at 1.0 ns, and simulated at 1.0 ns
GRADE := $(MAKE) -C flow -f grade_1ghz.mk
GRADE_SIM := RTL_FILES=build/grade_1ghz/src/files.f SIM=build/grade_1ghz/sim \
	SIM_FLAGS="+vectors=build/grade_1ghz/src/tests/vectors +period_ns=1.0" \
	BENCH_FILES="build/grade_1ghz/src/tb/misima_sync_tb.sv build/grade_1ghz/src/tb/core_monitor.sv"

grade-source:
	$(GRADE) grade_source

grade-lock: grade-source
	signoff run signoff/misima_sync_1ghz.toml --only lock

grade-sim: grade-source
	$(MAKE) sim $(GRADE_SIM)

grade-fourstate: grade-source
	$(MAKE) sim-fourstate $(GRADE_SIM)

grade-layout: grade-source
	$(GRADE) grade

grade-views: grade-layout views
	$(GRADE) -j 3 grade_views

grade-drc-windows: grade-layout
	$(GRADE) check_drc_windows

grade-early: grade-source
	$(GRADE) grade_early

# The compact outline: release 1.2's patched source laid out anew on a smaller outline with release 1.1's pins
COMPACT := $(MAKE) -C flow -f compact.mk
COMPACT_SIM := RTL_FILES=build/compact/src/files.f SIM=build/compact/sim SIM_FLAGS=+vectors=build/compact/src/tests/vectors \
	BENCH_FILES="build/compact/src/tb/misima_sync_tb.sv build/compact/src/tb/core_monitor.sv"

.PHONY: compact-source compact-lock compact-sim compact-fourstate compact-layout compact-views compact-drc-windows \
	compact-early

compact-source:
	$(COMPACT) compact_source

compact-lock: compact-source
	signoff run signoff/misima_sync_compact.toml --only lock

compact-sim: compact-source
	$(MAKE) sim $(COMPACT_SIM)

compact-fourstate: compact-source
	$(MAKE) sim-fourstate $(COMPACT_SIM)

compact-layout: compact-source
	$(COMPACT) compact

compact-views: compact-layout views
	$(COMPACT) -j 3 compact_views

compact-drc-windows: compact-layout
	$(COMPACT) check_drc_windows

compact-early: compact-source
	$(COMPACT) compact_early

# The two-lane derivative: release 1.2's patched source with the derivative's own patches at two lanes, laid out on
# its own outline with release 1.1's pins
LANES2 := $(MAKE) -C flow -f lanes2.mk
LANES2_SIM := RTL_FILES=build/lanes2/src/files.f SIM=build/lanes2/sim SIM_FLAGS=+vectors=build/lanes2/src/tests/vectors \
	BENCH_FILES="build/lanes2/src/tb/misima_sync_tb.sv build/lanes2/src/tb/core_monitor.sv"

.PHONY: lanes2-source lanes2-lock lanes2-function lanes2-sim lanes2-fourstate lanes2-recheck-bench lanes2-bench-faults \
	lanes2-layout lanes2-views lanes2-drc-windows lanes2-early

lanes2-source:
	$(LANES2) lanes2_source

lanes2-lock: lanes2-source
	signoff run signoff/misima_sync_lanes2.toml --only lock

lanes2-function: lanes2-source
	signoff run signoff/misima_sync_lanes2.toml --only lock,design,bench

lanes2-sim: lanes2-source
	$(MAKE) sim $(LANES2_SIM)

lanes2-fourstate: lanes2-source
	$(MAKE) sim-fourstate $(LANES2_SIM)

# Bench of the derivative's copy as it stands, without making the copy again, for a fault planted in it
lanes2-recheck-bench:
	$(MAKE) sim $(LANES2_SIM) SIM=build/lanes2/recheck_sim

# Planted bench faults on the derivative's bench, run from a copy of its source as eco1-bench-faults does
LANES2_BENCH_ROOT := build/lanes2/bench_root

lanes2-bench-faults: lanes2-source
	rm -rf $(LANES2_BENCH_ROOT)
	mkdir -p $(LANES2_BENCH_ROOT)
	cp -r build/lanes2/src/. $(LANES2_BENCH_ROOT)
	cp -r Makefile tools $(LANES2_BENCH_ROOT)
	$(LANES2_BENCH_ROOT)/tests/faults/bench_faults.sh $(CURDIR)/build/lanes2/bench_faults

lanes2-layout: lanes2-source
	$(LANES2) lanes2

lanes2-views: lanes2-layout views
	$(LANES2) -j 3 lanes2_views

lanes2-drc-windows: lanes2-layout
	$(LANES2) check_drc_windows

lanes2-early: lanes2-source
	$(LANES2) lanes2_early

# The power recovery: release 1.2's patched source with each SRAM clock gated by its access, laid out anew at
# 900 MHz on release 1.1's outline and pins, and signed off on the workload and in listen mode
LOWPOWER := $(MAKE) -C flow -f lowpower.mk
LOWPOWER_SIM := RTL_FILES=build/lowpower/src/files.f SIM=build/lowpower/sim \
	SIM_FLAGS=+vectors=build/lowpower/src/tests/vectors \
	BENCH_FILES="build/lowpower/src/tb/misima_sync_tb.sv build/lowpower/src/tb/core_monitor.sv"

.PHONY: lowpower-source lowpower-lock lowpower-function lowpower-sim lowpower-fourstate lowpower-bench-faults \
	lowpower-layout lowpower-views lowpower-drc-windows lowpower-early

lowpower-source:
	$(LOWPOWER) lowpower_source

lowpower-lock: lowpower-source
	signoff run signoff/misima_sync_lp.toml --only lock
	signoff run signoff/misima_sync_lp_listen.toml --only lock

lowpower-function: lowpower-source
	signoff run signoff/misima_sync_lp.toml --only lock,design,bench

lowpower-sim: lowpower-source
	$(MAKE) sim $(LOWPOWER_SIM)

lowpower-fourstate: lowpower-source
	$(MAKE) sim-fourstate $(LOWPOWER_SIM)

# Planted bench faults on the recovery's bench, run from a copy of its source as eco1-bench-faults does
LOWPOWER_BENCH_ROOT := build/lowpower/bench_root

lowpower-bench-faults: lowpower-source
	rm -rf $(LOWPOWER_BENCH_ROOT)
	mkdir -p $(LOWPOWER_BENCH_ROOT)
	cp -r build/lowpower/src/. $(LOWPOWER_BENCH_ROOT)
	cp -r Makefile tools $(LOWPOWER_BENCH_ROOT)
	$(LOWPOWER_BENCH_ROOT)/tests/faults/bench_faults.sh $(CURDIR)/build/lowpower/bench_faults

# The gated SRAM clocks, checked by a probe beside the locked bench in the four-state simulator. Every run must pass
# with no macro clock edge in a cycle that does not access the macro and none missed, no program write while FE2 is
# valid or together with a fetch read, and FE2 taking the word last read, against a shadow copy of the program.
# directed must clock a bank in the frozen cycle of a bank conflict and restart must write into a stopped core.
LOWPOWER_REACH := build/lowpower/reach
LOWPOWER_RUNS := $(TESTS)

# $(1) file list, $(2) run, $(3) log
probe_run = { $(call sim_run_fourstate,$(1),+test=$(2) +vectors=build/lowpower/src/tests/vectors,1) > $(3) 2>&1 \
	|| { echo "reach: run $(2) failed"; exit 1; }; } && \
	{ grep -q '^BENCH PASS' $(3) || { echo "reach: run $(2) did not pass"; exit 1; }; }

# $(1) log, $(2) probe count, $(3) test on the summed count, $(4) what the count must be
probe_sum = awk '$$1 == "PROBE" && $$2 == "$(2)" {found = 1; count += $$3} \
	END {if (!found) {print "reach: no $(2) count in $(1)"; exit 1} \
	run = FILENAME; sub(/.*\//, "", run); sub(/\.log$$/, "", run); \
	print "reach: " run " makes " count " $(2), " ($(3) ? "as" : "not as") " required ($(4))"; \
	exit !($(3))}' $(1)

.PHONY: lowpower-reach lowpower-reach-list lowpower-reach-fault lowpower-gate-fault
lowpower-reach-list: lowpower-source
	@mkdir -p $(LOWPOWER_REACH)
	grep -v -E '^\s*(#|$$)' build/lowpower/src/files.f > $(LOWPOWER_REACH)/files.f
	ls tb/macros/*.sv >> $(LOWPOWER_REACH)/files.f
	echo $(ICG_MODEL) >> $(LOWPOWER_REACH)/files.f
	printf '%s\n' build/lowpower/src/tb/misima_sync_tb.sv build/lowpower/src/tb/core_monitor.sv \
		scripts/gated_access_probe.sv >> $(LOWPOWER_REACH)/files.f

lowpower-reach: lowpower-reach-list
	@for run in $(LOWPOWER_RUNS); do \
		$(call probe_run,$(LOWPOWER_REACH)/files.f,$$run,$(LOWPOWER_REACH)/$$run.log); \
		$(call probe_sum,$(LOWPOWER_REACH)/$$run.log,idle_macro_edges,count == 0,none) || exit 1; \
		$(call probe_sum,$(LOWPOWER_REACH)/$$run.log,missed_macro_edges,count == 0,none) || exit 1; \
		$(call probe_sum,$(LOWPOWER_REACH)/$$run.log,write_while_fetched,count == 0,none) || exit 1; \
		$(call probe_sum,$(LOWPOWER_REACH)/$$run.log,read_with_write,count == 0,none) || exit 1; \
		$(call probe_sum,$(LOWPOWER_REACH)/$$run.log,fetch_mismatch,count == 0,none) || exit 1; \
		$(call probe_sum,$(LOWPOWER_REACH)/$$run.log,fetch_takes,count > 0,at least one) || exit 1; \
		$(call probe_sum,$(LOWPOWER_REACH)/$$run.log,restart_cancelled,count >= 0,counted) || exit 1; \
	done
	$(call probe_sum,$(LOWPOWER_REACH)/directed.log,bank_conflict_access,count > 0,at least one)
	$(call probe_sum,$(LOWPOWER_REACH)/restart.log,stopped_program_write,count > 0,at least one)

# The reach check must fail where a run never makes its case: restart has no bank conflict
lowpower-reach-fault: lowpower-reach
	! $(call probe_sum,$(LOWPOWER_REACH)/restart.log,bank_conflict_access,count > 0,at least one) \
		> $(LOWPOWER_REACH)/reach_fault.log
	grep '^reach: restart makes 0 bank_conflict_access, not as required' $(LOWPOWER_REACH)/reach_fault.log

# The probe's checks must fail on two copies: one with the scratchpad gates held open, which the bench passes (idle
# edges), and one whose program memory gate passes no write (FE2 takes words that the shadow copy does not hold)
LOWPOWER_GATE_FAULT := $(LOWPOWER_REACH)/gate_held_open
LOWPOWER_WRITE_FAULT := $(LOWPOWER_REACH)/write_blocked
GATE_HELD_OPEN := s/\.enable      (access)/.enable      (1\x27b1)/
WRITE_BLOCKED := s/\.enable      (access)/.enable      (access \&\& !write)/

# $(1) folder, $(2) wrapper, $(3) sed script on its gate's enable
define probe_copy
	@mkdir -p $(1)
	sed '$(3)' build/lowpower/src/rtl/$(2).sv > $(1)/$(2).sv
	! cmp -s build/lowpower/src/rtl/$(2).sv $(1)/$(2).sv
	sed 's|^build/lowpower/src/rtl/$(2).sv$$|$(1)/$(2).sv|' $(LOWPOWER_REACH)/files.f > $(1)/files.f
	! cmp -s $(LOWPOWER_REACH)/files.f $(1)/files.f
endef

lowpower-gate-fault: lowpower-reach-list
	$(call probe_copy,$(LOWPOWER_GATE_FAULT),sram_128x64,$(GATE_HELD_OPEN))
	$(call probe_run,$(LOWPOWER_GATE_FAULT)/files.f,workload,$(LOWPOWER_GATE_FAULT)/workload.log)
	! $(call probe_sum,$(LOWPOWER_GATE_FAULT)/workload.log,idle_macro_edges,count == 0,none) \
		> $(LOWPOWER_GATE_FAULT)/check.log
	grep '^reach: workload makes [1-9][0-9]* idle_macro_edges, not as required' $(LOWPOWER_GATE_FAULT)/check.log
	$(call probe_copy,$(LOWPOWER_WRITE_FAULT),sram_256x32,$(WRITE_BLOCKED))
	$(call sim_run_fourstate,$(LOWPOWER_WRITE_FAULT)/files.f,+test=restart +vectors=build/lowpower/src/tests/vectors,1) \
		> $(LOWPOWER_WRITE_FAULT)/restart.log 2>&1 || echo "reach: the bench also fails on this copy"
	! $(call probe_sum,$(LOWPOWER_WRITE_FAULT)/restart.log,fetch_mismatch,count == 0,none) \
		> $(LOWPOWER_WRITE_FAULT)/check.log
	grep '^reach: restart makes [1-9][0-9]* fetch_mismatch, not as required' $(LOWPOWER_WRITE_FAULT)/check.log

# Proof that no program write comes while FE2 is valid, with a restart, or while the core runs, over every input
# sequence from reset, for the patched stream parser and fetch unit
LOWPOWER_PROOF := build/lowpower/proof
PROOF_RTL := $(CURDIR)/build/lowpower/src/rtl
PROOF_FILES := $(PROOF_RTL)/stream_in.sv $(PROOF_RTL)/sram_256x64.sv $(PROOF_RTL)/sram_256x32.sv \
	$(CURDIR)/scripts/formal/clock_gate.sv $(CURDIR)/scripts/formal/program_macros.sv \
	$(CURDIR)/scripts/formal/restart_write.sv

# $(1) folder, $(2) fetch unit's source
define proof_job
	@mkdir -p $(1)
	printf '%s\n' '[options]' 'mode prove' '' '[engines]' 'abc pdr' '' '[script]' \
		'read_slang $(notdir $(PROOF_FILES) $(2)) --top restart_write_harness' 'prep -top restart_write_harness' \
		'' '[files]' $(PROOF_FILES) $(2) > $(1)/restart_write.sby
endef

.PHONY: lowpower-proof lowpower-proof-fault
lowpower-proof: lowpower-source
	$(call proof_job,$(LOWPOWER_PROOF),$(PROOF_RTL)/fetch.sv)
	cd $(LOWPOWER_PROOF) && sby -f restart_write.sby > sby.log 2>&1 || { tail -n 20 sby.log; exit 1; }
	grep 'DONE (PASS' $(LOWPOWER_PROOF)/sby.log

# The proof must fail on a fetch unit whose valid bit a flush does not clear
lowpower-proof-fault: lowpower-source
	@mkdir -p $(LOWPOWER_PROOF)/fault
	sed 's/if (reset || core_flush) begin/if (reset) begin/' $(PROOF_RTL)/fetch.sv > $(LOWPOWER_PROOF)/fault/fetch.sv
	! cmp -s $(PROOF_RTL)/fetch.sv $(LOWPOWER_PROOF)/fault/fetch.sv
	$(call proof_job,$(LOWPOWER_PROOF)/fault,$(CURDIR)/$(LOWPOWER_PROOF)/fault/fetch.sv)
	cd $(LOWPOWER_PROOF)/fault && ! sby -f restart_write.sby > sby.log 2>&1
	grep 'DONE (FAIL' $(LOWPOWER_PROOF)/fault/sby.log

lowpower-layout: lowpower-source
	$(LOWPOWER) lowpower

lowpower-views: lowpower-layout views
	$(LOWPOWER) -j 3 lowpower_views

lowpower-drc-windows: lowpower-layout
	$(LOWPOWER) check_drc_windows

lowpower-early: lowpower-source
	$(LOWPOWER) lowpower_early

# Pass SIGNOFF_FLAGS=--record to record the run. The six builds are independent and may run side by side
# (make -j 6 signoff-builds); the recovery's two configurations share one build.
SIGNOFF_FLAGS ?=

.PHONY: signoff-builds release-builds eco1-builds grade-builds compact-builds lanes2-builds lowpower-builds
release-builds: layout views drc-windows sim-fourstate

eco1-builds: release-builds eco1-layout eco1-views eco1-drc-windows eco1-fourstate

grade-builds: grade-layout grade-views grade-drc-windows grade-fourstate

compact-builds: compact-layout compact-views compact-drc-windows compact-fourstate

lanes2-builds: lanes2-layout lanes2-views lanes2-drc-windows lanes2-fourstate

lowpower-builds: lowpower-layout lowpower-views lowpower-drc-windows lowpower-fourstate lowpower-reach \
	lowpower-reach-fault lowpower-gate-fault lowpower-proof lowpower-proof-fault

signoff-builds: eco1-builds grade-builds compact-builds lanes2-builds lowpower-builds

# The recovery's two configurations run as soon as its build is done, beside the builds still running, so that a
# miss shows early; the other five follow, one sign-off run at a time.
.PHONY: signoff signoff-lowpower
signoff-lowpower: lowpower-builds
	signoff run signoff/misima_sync_lp.toml $(SIGNOFF_FLAGS)
	signoff run signoff/misima_sync_lp_listen.toml $(SIGNOFF_FLAGS)

signoff: signoff-builds signoff-lowpower
	signoff run signoff/misima_sync.toml $(SIGNOFF_FLAGS)
	signoff run signoff/misima_sync_eco1.toml $(SIGNOFF_FLAGS)
	signoff run signoff/misima_sync_1ghz.toml $(SIGNOFF_FLAGS)
	signoff run signoff/misima_sync_compact.toml $(SIGNOFF_FLAGS)
	signoff run signoff/misima_sync_lanes2.toml $(SIGNOFF_FLAGS)

clean:
	rm -rf build/sim
