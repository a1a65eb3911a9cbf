# Misima-SYNC build and test

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -e -c
PYTHON ?= python3
SIM_THREADS ?= 4
SIM := build/sim
TESTS := workload rate80 random directed stall restart report reset stream
BENCH_FILES := tb/misima_sync_tb.sv tb/core_monitor.sv
SIM_FLAGS :=

include tools/sim.mk

.PHONY: test tools-check ci vectors vectors-check model-test sim-list sim-build sim sim-run sim-fourstate \
	bench-faults function flow-ci early layout views drc-windows layout-picture signoff clean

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
	grep -v -E '^\s*(#|$$)' rtl/files.f > $(SIM)/files.f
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

ci: tools-check model-test vectors-check function flow-ci early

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

# Pass SIGNOFF_FLAGS=--record to record the run
SIGNOFF_FLAGS ?=

signoff: layout views drc-windows sim-fourstate
	signoff run signoff/misima_sync.toml $(SIGNOFF_FLAGS)

clean:
	rm -rf build/sim
