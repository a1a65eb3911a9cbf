# Layout flow of misima_sync, from synthesis to detailed placement

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
# Stage scripts and settings; a speed grade points this at its own folder of them
FLOW ?= $(ROOT)/flow
BUILD ?= $(ROOT)/build/flow
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
THREADS ?= 8
LANES ?= 4
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include $(ROOT)/tools/tools.mk

# Source and constraints
RTL_LIST ?= $(ROOT)/rtl/files.f
RTL := $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/rtl/*.svh $(ROOT)/rtl/*/*.sv) $(RTL_LIST)
SDC_FUNC := $(ROOT)/constraints/func.sdc
SDC_SHIFT := $(ROOT)/constraints/shift.sdc
# Functional clock period in ps, which the constraints read; a speed grade sets its own
CLOCK_PERIOD_PS ?= 1111

# Run-time copies of the kit's Liberty files, slow and fast corners, RVT and LVT
LIB := $(BUILD)/lib
LIB_SOURCE := $(PLATFORM_DIR)/lib/NLDM
VTS ?= RVT LVT
corner_libs = $(foreach vt,$(VTS),$(foreach group,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 \
	OA_$(vt)_$(1)_nldm_211120 SEQ_$(vt)_$(1)_nldm_220123 SIMPLE_$(vt)_$(1)_nldm_211120,$(LIB)/asap7sc7p5t_$(group).lib))
MACROS := fakeram7_128x64 fakeram_256x64 fakeram7_256x32
LIBS_SS := $(call corner_libs,SS)
LIBS_FF := $(call corner_libs,FF)
LIBS_MACRO := $(foreach macro,$(MACROS),$(LIB)/$(macro).lib)
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

export ROOT FLOW BUILD THREADS LANES PLATFORM_DIR RTL_LIST SDC_FUNC SDC_SHIFT CLOCK_PERIOD_PS
export LIBS_SS LIBS_FF LIBS_MACRO LEFS DONT_USE

.PHONY: all libs lint synth lanes8 floorplan pdn scan global stitch spares detail report picture check \
	equivalence early signoff-early check-fault check-chain-fault check-spares check-spares-fault ci clean

all: report picture check

libs: $(LIBS_SS) $(LIBS_FF) $(LIBS_MACRO)

$(LIB)/%.lib: $(LIB_SOURCE)/%.lib.gz
	@mkdir -p $(LIB)
	gunzip -c $< > $@

$(LIB)/%.lib: $(LIB_SOURCE)/%.lib
	@mkdir -p $(LIB)
	cp $< $@

lint: $(LIBS_SS) $(LIBS_MACRO)
	@mkdir -p $(BUILD)
	$(call elaborate,$(BUILD)/elaborated.sv)

# Synthesis at the planned size, and a count at eight lanes
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(RTL) $(SDC_FUNC) $(TOOLS)/synth.tcl $(TOOLS)/tools.mk $(LIBS_SS) $(LIBS_MACRO)
	@mkdir -p $(BUILD) $(REPORTS)
	rm -rf $(BUILD)/stages.new
	STAGES=$(BUILD)/stages.new NETLIST=$@.new REPORT=$(REPORTS)/synth_cells.txt $(call synthesize,$(BUILD))
	rm -rf $(BUILD)/stages
	mv $(BUILD)/stages.new $(BUILD)/stages
	mv $@.new $@

lanes8: $(BUILD)/1_synth.v $(BUILD)/lanes8/1_synth.v
	@echo "4 lanes: $$(awk '$$3 == "cells" {print $$1, "cells,", $$2, "um2"; exit}' $(REPORTS)/synth_cells.txt)"
	@echo "8 lanes: $$(awk '$$3 == "cells" {print $$1, "cells,", $$2, "um2"; exit}' $(BUILD)/lanes8/synth_cells.txt)"

$(BUILD)/lanes8/1_synth.v: $(RTL) $(SDC_FUNC) $(TOOLS)/synth.tcl $(LIBS_SS) $(LIBS_MACRO)
	@mkdir -p $(BUILD)/lanes8
	rm -rf $(BUILD)/lanes8/stages
	LANES=8 STAGES=$(BUILD)/lanes8/stages NETLIST=$@.new REPORT=$(BUILD)/lanes8/synth_cells.txt \
		$(call synthesize,$(BUILD)/lanes8)
	mv $@.new $@

# Layout stages, each from the checkpoint of the one before
COMMON := $(FLOW)/load.tcl $(FLOW)/settings.tcl $(LIBS_SS) $(LIBS_MACRO)

floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
global: $(BUILD)/5_global.odb
stitch: $(BUILD)/6_stitch.odb
spares: $(BUILD)/6_spares.odb
detail: $(BUILD)/7_detail.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(FLOW)/floorplan.tcl $(SDC_FUNC) $(COMMON)
	@mkdir -p $(LOGS)
	$(call layout,floorplan,2_floorplan)

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(FLOW)/pdn.tcl $(COMMON)
	$(call layout,pdn,3_pdn)

$(BUILD)/4_scan.odb: $(BUILD)/3_pdn.odb $(FLOW)/scan_insert.tcl $(COMMON)
	$(call layout,scan_insert,4_scan)

$(BUILD)/5_global.odb: $(BUILD)/4_scan.odb $(FLOW)/place_global.tcl $(SDC_FUNC) $(COMMON)
	$(call layout,place_global,5_global)

$(BUILD)/6_stitch.odb: $(BUILD)/5_global.odb $(FLOW)/scan_stitch.tcl $(COMMON)
	$(call layout,scan_stitch,6_stitch)

$(BUILD)/6_spares.odb: $(BUILD)/6_stitch.odb $(FLOW)/spares.tcl $(COMMON)
	$(call layout,spares,6_spares)

$(BUILD)/7_detail.odb: $(BUILD)/6_spares.odb $(FLOW)/place_detail.tcl $(SDC_FUNC) $(COMMON)
	$(call layout,place_detail,7_detail)

# Reports, picture and the floorplan check of the placed design
report: $(REPORTS)/placed.txt

$(REPORTS)/placed.txt: $(BUILD)/7_detail.odb $(FLOW)/report_placed.tcl $(LIBS_FF)
	$(call layout,report_placed,report_placed)

picture: $(BUILD)/misima_sync_placed.png

$(BUILD)/misima_sync_placed.png: $(BUILD)/7_detail.odb $(FLOW)/picture.tcl
	rm -f $@
	DEF=$(BUILD)/7_detail.def IMAGE=$@ $(call picture,$(FLOW)/picture.tcl)
	test -s $@

check: $(BUILD)/7_detail.odb $(ROOT)/scripts/check_floorplan.tcl
	START_DEF=$(BUILD)/4_scan.def DEF=$(BUILD)/7_detail.def $(call openroad,$(ROOT)/scripts/check_floorplan.tcl)

# Spare cells against the floorplan's plan: each cluster's cells, the grid, the reach of each type and the ties
# The grid's origin is the outline's, as its settings give it
SPARE_ORIGIN ?= 9.504,8.64
SPARE_PLAN := --cluster NAND2x1=2,NOR2x1=2,INVx2=2,BUFx4=1,AO21x1=1,AO22x1=1,XOR2x1=1,SDFHx1=1,ICGx1=1,TIELOx1=2 \
	--vt R --pitch 19.008,17.28 --origin $(SPARE_ORIGIN) --reach 21 --dense-reach 12 --share 1,2 --keepout 40,30
check_spares = $(PYTHON) $(ROOT)/scripts/check_spares.py --lef $(LEFS) $(SPARE_PLAN)

check-spares: $(BUILD)/7_detail.odb $(ROOT)/scripts/check_spares.py
	$(check_spares) --def $(BUILD)/7_detail.def --start-def $(BUILD)/6_spares.def --netlist $(BUILD)/7_detail.v \
		--report $(REPORTS)/spares_placed.txt

# The spare check must fail on a copy of the placed DEF with one spare taken out
check-spares-fault: $(BUILD)/7_detail.odb $(ROOT)/scripts/check_spares.py $(ROOT)/tests/faults/spare_removed.py
	@mkdir -p $(BUILD)/fault
	$(PYTHON) $(ROOT)/tests/faults/spare_removed.py --def $(BUILD)/7_detail.def --out $(BUILD)/fault/spare_removed.def
	! $(check_spares) --def $(BUILD)/fault/spare_removed.def --report $(BUILD)/fault/spares.txt > $(BUILD)/fault/spares.log 2>&1
	grep '^spares: FAIL every cluster holds 14 cells as planned' $(BUILD)/fault/spares.log

# Equivalence of the placed netlist with the source
EQUIVALENCE = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equivalence

equivalence: $(BUILD)/7_detail.odb $(TOOLS)/equivalence.yaml $(TOOLS)/strip_scan_out.sed
	rm -rf $(EQUIVALENCE)
	mkdir -p $(EQUIVALENCE)/in
	cp -r $(BUILD)/stages $(EQUIVALENCE)/in/stages
	$(strip_scan_out) $(BUILD)/7_detail.v > $(EQUIVALENCE)/in/net.v
	$(call reference,$(EQUIVALENCE))
	$(equivalence_job) > $(EQUIVALENCE)/job.yaml
	$(call equivalence,$(EQUIVALENCE))

# Placed DEF for the early sign-off run, and that run
early: $(BUILD)/7_detail.odb
	@ls -l $(BUILD)/7_detail.def

signoff-early: early
	cd $(ROOT) && $(SIGNOFF) run signoff/misima_sync.toml --early build/flow/7_detail.def

# The floorplan check must fail on a copy of the placed DEF with a scratchpad macro turned
TURNED_MACRO ?= u_scratchpad.u_bank0_low.u_macro
TURNED_ORIENT ?= FN
TURNED_SAYS ?= FAIL u_scratchpad.u_bank0_low.u_macro (low half) is MY

check-fault: $(BUILD)/7_detail.odb $(ROOT)/scripts/check_floorplan.tcl
	@mkdir -p $(BUILD)/fault
	sed '/$(TURNED_MACRO) / s/) $(TURNED_ORIENT) ;/) N ;/' $(BUILD)/7_detail.def > $(BUILD)/fault/turned_macro.def
	! START_DEF=$(BUILD)/4_scan.def DEF=$(BUILD)/fault/turned_macro.def \
		$(call openroad,$(ROOT)/scripts/check_floorplan.tcl) > $(BUILD)/fault/check.log 2>&1
	grep -F '$(TURNED_SAYS)' $(BUILD)/fault/check.log

# The floorplan check must fail on a copy of the placed DEF with a spare flop stitched into a scan chain
check-chain-fault: $(BUILD)/7_detail.odb $(ROOT)/scripts/check_floorplan.tcl $(ROOT)/tests/faults/spare_flop_chained.py
	@mkdir -p $(BUILD)/fault
	$(PYTHON) $(ROOT)/tests/faults/spare_flop_chained.py --def $(BUILD)/7_detail.def --out $(BUILD)/fault/spare_chained.def
	! START_DEF=$(BUILD)/4_scan.def DEF=$(BUILD)/fault/spare_chained.def \
		$(call openroad,$(ROOT)/scripts/check_floorplan.tcl) > $(BUILD)/fault/chain.log 2>&1
	grep '^FAIL every one of [0-9]* scan flops is in a chain ([0-9]*), and none of [0-9]* spare flops (1)' \
		$(BUILD)/fault/chain.log

# Floorplan check of the DEF files as they stand. The inputs are order-only, so that a copy of the build with other
# file dates is checked as it is and never remade.
.PHONY: recheck-floorplan
recheck-floorplan: override THREADS := 4

recheck-floorplan: | $(BUILD)/4_scan.def $(BUILD)/7_detail.def
	START_DEF=$(BUILD)/4_scan.def DEF=$(BUILD)/7_detail.def $(call openroad,$(ROOT)/scripts/check_floorplan.tcl)

# What continuous integration runs
ci: report equivalence check check-fault check-chain-fault check-spares check-spares-fault

clean:
	rm -rf $(BUILD)
