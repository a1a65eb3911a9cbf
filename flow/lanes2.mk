# Layout of the two-lane derivative: release 1.2's function at two lanes with a 4 KB scratchpad of two 256x64
# macros, on its own outline with release 1.1's pins

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
LANES2 := $(ROOT)/build/lanes2
LANES2_SOURCE := $(LANES2)/src
LANES2_SCRIPTS := $(ROOT)/flow/lanes2

# A candidate of the outline study builds in a folder of its own with its own settings; the outline taken builds
# in build/lanes2/flow with flow/lanes2/settings.tcl
CANDIDATE ?=
ifeq ($(CANDIDATE),)
LANES2_BUILD := $(LANES2)
LANES2_SETTINGS := $(LANES2_SCRIPTS)/settings.tcl
else
LANES2_BUILD := $(LANES2)/study/$(CANDIDATE)
LANES2_SETTINGS := $(LANES2_SCRIPTS)/study/$(CANDIDATE).tcl
endif

# Stage scripts: the release's, with the derivative's settings in place of release 1.1's
FLOW := $(LANES2_BUILD)/stages
BUILD := $(LANES2_BUILD)/flow
VIEWS := $(LANES2)/views
RTL_LIST := $(LANES2_SOURCE)/files.f
LANES := 2

# Hand-off constraints held to the derivative's limits, and the abstract to release 1.1's pin plan
VIEW_LIMITS := $(ROOT)/signoff/misima_sync_lanes2.limits.toml
PIN_PLAN_REFERENCE := $(ROOT)/build/views/misima_sync.lef

# Where the router's timing model reads a port's setup better than the routed design, the views pad it to the routed
# design's figure
VIEW_GUARD := 1

# The floorplan check's fault turns scratchpad bank 0 from R180 to R0
TURNED_MACRO := u_scratchpad.g_whole.u_bank0.u_macro
TURNED_ORIENT := S
TURNED_SAYS := FAIL u_scratchpad.g_whole.u_bank0.u_macro (bank 0) is R180

# The late SRAM clock fault delays scratchpad bank 1
FAULT_SRAM := u_scratchpad.g_whole.u_bank1.u_macro

# The drc check cuts this die into 12 x 8 windows
DRC_GRID := 12x8

# The period check's fault reads the constraints against the limits of the 1.0 GHz grade, whose period differs
PERIOD_FAULT_LIMITS := $(ROOT)/signoff/misima_sync_1ghz.limits.toml

# Read one setting of the outline's settings file
# $(1): Tcl expression of the settings
setting = $(shell echo 'source $(LANES2_SETTINGS); puts $(1)' | ROOT=$(ROOT) tclsh)

# Spare grid origin of the outline, as flow/lanes2/outline.tcl derives it
origin_comma := ,
SPARE_ORIGIN := $(call setting,[join $$spare_origin $(origin_comma)])

include $(dir $(lastword $(MAKEFILE_LIST)))views.mk

# Hand-off kernels: the two-lane form of each program that has one, in place of the four-lane program
TWO_LANE_KERNELS := $(notdir $(basename $(wildcard $(ROOT)/tests/cases/lanes2/*.s)))

$(TWO_LANE_KERNELS:%=$(VIEWS)/kernels/%.s): $(VIEWS)/kernels/%.s: $(ROOT)/tests/cases/lanes2/%.s
	@mkdir -p $(VIEWS)/kernels
	cp $< $@

$(TWO_LANE_KERNELS:%=$(VIEWS)/kernels/%.hex): $(VIEWS)/kernels/%.hex: $(ROOT)/tests/cases/lanes2/%.s $(ROOT)/model/asm.py
	@mkdir -p $(VIEWS)/kernels
	$(PYTHON) $(ROOT)/model/asm.py $< -o $@

$(TWO_LANE_KERNELS:%=$(VIEWS)/kernels/%.packet.hex): $(VIEWS)/kernels/%.packet.hex: $(ROOT)/tests/cases/lanes2/%.s \
		$(ROOT)/model/asm.py $(ROOT)/model/misima.py
	@mkdir -p $(VIEWS)/kernels
	$(PYTHON) $(ROOT)/model/asm.py --packet $< -o $@

# Floorplan check against the derivative's settings and its starting utilization
SETTINGS := $(LANES2_SETTINGS)
UTILIZATION_TARGET := $(call setting,$$utilization)
UTILIZATION_BAND := 0.015
export SETTINGS UTILIZATION_TARGET UTILIZATION_BAND

$(FLOW)/settings.tcl: $(LANES2_SETTINGS) $(LANES2_SCRIPTS)/outline.tcl $(ROOT)/flow/settings.tcl
	@mkdir -p $(FLOW)
	cp $< $@

# The windows that the drc check never draws on this outline, in place of release 1.1's
$(FLOW)/drc_windows.txt: $(LANES2_SCRIPTS)/drc_windows.txt
	@mkdir -p $(FLOW)
	cp $< $@

$(FLOW)/%.tcl: $(ROOT)/flow/%.tcl
	@mkdir -p $(FLOW)
	cp $< $@

$(FLOW)/%.txt: $(ROOT)/flow/%.txt
	@mkdir -p $(FLOW)
	cp $< $@

# Copy of the source, test bench, model and vectors with the patches of release 1.2 and then the derivative's own,
# and the vectors generated at two lanes into the copy. The copy's source list names its files from the project's
# root, as rtl/files.f does, so that a copy of the project reads its own.
LANES2_PATCHES := $(sort $(wildcard $(ROOT)/eco/*.patch)) $(sort $(wildcard $(ROOT)/eco/lanes2/*.patch))
LANES2_INPUTS := $(shell cd $(ROOT) && git ls-files rtl tb model tests design.json 2>/dev/null)

.PHONY: lanes2_source

lanes2_source: $(LANES2_SOURCE)/design.json

$(LANES2_SOURCE)/design.json: $(LANES2_PATCHES) $(addprefix $(ROOT)/,$(LANES2_INPUTS))
	rm -rf $(LANES2_SOURCE)
	mkdir -p $(LANES2_SOURCE)
	cd $(ROOT) && cp -r --parents $(LANES2_INPUTS) $(LANES2_SOURCE)
	for patch in $(LANES2_PATCHES); do patch -p1 -s -d $(LANES2_SOURCE) < $$patch || exit 1; done
	grep -v -E '^\s*(#|$$)' $(LANES2_SOURCE)/rtl/files.f | sed 's|^|build/lanes2/src/|' > $(LANES2_SOURCE)/files.f
	sed -i -E 's#"(rtl|tb|tests|model)/#"build/lanes2/src/\1/#' $(LANES2_SOURCE)/design.json
	sed -i -E 's#"(\+test=[a-z0-9]+)"#"\1 +vectors=build/lanes2/src/tests/vectors"#' $(LANES2_SOURCE)/design.json
	grep -q 'vectors=build/lanes2/src/tests/vectors' $(LANES2_SOURCE)/design.json
	cd $(LANES2_SOURCE) && $(PYTHON) model/gen_vectors.py --lanes 2 > vectors.log

$(RTL_LIST): $(LANES2_SOURCE)/design.json

# Stages that source another script of the folder
$(BUILD)/11_route_detail.odb $(BUILD)/12_eco.odb: $(FLOW)/route_repair.tcl

# A study candidate through placement and global route, with the placed report, picture and floorplan check, and
# the congestion map of its placement after the tree and hold repair, routed again by the open tools
.PHONY: study congestion_picture lanes2 lanes2_power_sources lanes2_views lanes2_early
study: report picture check route_global congestion_picture

congestion_picture: $(BUILD)/misima_sync_congestion.png

$(BUILD)/misima_sync_congestion.png: $(BUILD)/9_hold.odb $(SCRIPTS)/congestion_picture.tcl
	rm -f $@
	DEF=$(BUILD)/9_hold.def IMAGE=$@ REPORT=$(REPORTS)/congestion_map.rpt $(call picture,$(SCRIPTS)/congestion_picture.tcl) \
		| tee $(LOGS)/congestion_picture.log
	test -s $@

# The derivative's layout to GDS with the project's checks
lanes2: backend check check-fault check-chain-fault check-spares check-spares-fault check-sites-fault \
	lanes2_power_sources

# The floorplan check must fail on the derivative's design read with release 1.1's settings, which plan six macros,
# and on a copy with in_valid moved beside the scratchpad on the west edge
.PHONY: check-sites-fault
check-sites-fault: $(BUILD)/7_detail.odb $(ROOT)/scripts/check_floorplan.tcl $(ROOT)/tests/faults/pin_moved_along.py
	@mkdir -p $(BUILD)/fault
	! env -u SETTINGS UTILIZATION_TARGET=$(UTILIZATION_TARGET) START_DEF=$(BUILD)/4_scan.def DEF=$(BUILD)/7_detail.def \
		$(call openroad,$(ROOT)/scripts/check_floorplan.tcl) > $(BUILD)/fault/sites.log 2>&1
	grep '^FAIL six macros (4)' $(BUILD)/fault/sites.log
	grep '^FAIL 4 macros on their planned sites (4 off)' $(BUILD)/fault/sites.log
	$(PYTHON) $(ROOT)/tests/faults/pin_moved_along.py --def $(BUILD)/7_detail.def --y 50.0 \
		--out $(BUILD)/fault/pin_beside_macro.def
	! START_DEF=$(BUILD)/4_scan.def DEF=$(BUILD)/fault/pin_beside_macro.def \
		$(call openroad,$(ROOT)/scripts/check_floorplan.tcl) > $(BUILD)/fault/pin_beside_macro.log 2>&1
	grep '^FAIL no west or east pin lies beside a macro on its edge (1 do)' $(BUILD)/fault/pin_beside_macro.log

# Setup slack at placement into and out of the scratchpad macros, for the study of their orientation
.PHONY: scratchpad_paths
scratchpad_paths: $(BUILD)/7_detail.odb $(SCRIPTS)/scratchpad_paths.tcl
	$(call layout_script,$(SCRIPTS)/scratchpad_paths.tcl,scratchpad_paths) | grep '^scratchpad_paths:'

# Supply points of the derivative's placed design, which the sign-off configuration lists
lanes2_power_sources: $(BUILD)/7_detail.odb $(SCRIPTS)/power_sources.tcl
	DEF=$(BUILD)/7_detail.def SOURCES=$(REPORTS)/power_sources.txt $(call openroad,$(SCRIPTS)/power_sources.tcl)
	cmp $(REPORTS)/power_sources.txt $(LANES2_SCRIPTS)/power_sources.txt

lanes2_views: views check_views check_sdc_period_fault check_pin_plan check_pin_plan_fault

# Early sign-off run on the derivative's placed design
lanes2_early: early
	cd $(ROOT) && $(SIGNOFF) run signoff/misima_sync_lanes2.toml --early build/lanes2/flow/7_detail.def
