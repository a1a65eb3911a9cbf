# Layout of the compact outline: release 1.2's function laid out anew on a smaller outline, with release 1.1's pins

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
COMPACT := $(ROOT)/build/compact
COMPACT_SOURCE := $(COMPACT)/src
COMPACT_SCRIPTS := $(ROOT)/flow/compact

# A candidate of the outline study builds in a folder of its own with its own settings; the outline taken builds
# in build/compact/flow with flow/compact/settings.tcl
CANDIDATE ?=
ifeq ($(CANDIDATE),)
COMPACT_BUILD := $(COMPACT)
COMPACT_SETTINGS := $(COMPACT_SCRIPTS)/settings.tcl
else
COMPACT_BUILD := $(COMPACT)/study/$(CANDIDATE)
COMPACT_SETTINGS := $(COMPACT_SCRIPTS)/study/$(CANDIDATE).tcl
endif

# Stage scripts: the release's, with the compact outline's settings in place of release 1.1's
FLOW := $(COMPACT_BUILD)/stages
BUILD := $(COMPACT_BUILD)/flow
VIEWS := $(COMPACT)/views
RTL_LIST := $(COMPACT_SOURCE)/files.f

# Hand-off constraints held to the compact outline's limits, and the abstract to release 1.1's pin plan
VIEW_LIMITS := $(ROOT)/signoff/misima_sync_compact.limits.toml
PIN_PLAN_REFERENCE := $(ROOT)/build/views/misima_sync.lef

# The router's timing model reads the setup of in_valid up to 7.0 ps better than the routed design, so the views pad
# it to the routed design's figure
VIEW_GUARD := 1

# The drc check cuts this die into 14 x 10 windows
DRC_GRID := 14x10

# The period check's fault reads the constraints against the limits of the 1.0 GHz grade, whose period differs
PERIOD_FAULT_LIMITS := $(ROOT)/signoff/misima_sync_1ghz.limits.toml

# Read one setting of the outline's settings file
# $(1): Tcl expression of the settings
setting = $(shell echo 'source $(COMPACT_SETTINGS); puts $(1)' | ROOT=$(ROOT) tclsh)

# Spare grid origin of the outline, as flow/compact/outline.tcl derives it
origin_comma := ,
SPARE_ORIGIN := $(call setting,[join $$spare_origin $(origin_comma)])

include $(dir $(lastword $(MAKEFILE_LIST)))views.mk

# Floorplan check against the compact outline's settings and its starting utilization
SETTINGS := $(COMPACT_SETTINGS)
UTILIZATION_TARGET := $(call setting,$$utilization)
UTILIZATION_BAND := 0.015
export SETTINGS UTILIZATION_TARGET UTILIZATION_BAND

$(FLOW)/settings.tcl: $(COMPACT_SETTINGS) $(COMPACT_SCRIPTS)/outline.tcl $(ROOT)/flow/settings.tcl
	@mkdir -p $(FLOW)
	cp $< $@

# The windows that the drc check never draws on this outline, in place of release 1.1's
$(FLOW)/drc_windows.txt: $(COMPACT_SCRIPTS)/drc_windows.txt
	@mkdir -p $(FLOW)
	cp $< $@

$(FLOW)/%.tcl: $(ROOT)/flow/%.tcl
	@mkdir -p $(FLOW)
	cp $< $@

$(FLOW)/%.txt: $(ROOT)/flow/%.txt
	@mkdir -p $(FLOW)
	cp $< $@

# Copy of the source, test bench, model and vectors with the patches of release 1.2 applied. The copy's source list
# names its files from the project's root, as rtl/files.f does, so that a copy of the project reads its own.
COMPACT_PATCHES := $(sort $(wildcard $(ROOT)/eco/*.patch))
COMPACT_INPUTS := $(shell cd $(ROOT) && git ls-files rtl tb model tests design.json 2>/dev/null)

.PHONY: compact_source

compact_source: $(COMPACT_SOURCE)/design.json

$(COMPACT_SOURCE)/design.json: $(COMPACT_PATCHES) $(addprefix $(ROOT)/,$(COMPACT_INPUTS))
	rm -rf $(COMPACT_SOURCE)
	mkdir -p $(COMPACT_SOURCE)
	cd $(ROOT) && cp -r --parents $(COMPACT_INPUTS) $(COMPACT_SOURCE)
	for patch in $(COMPACT_PATCHES); do patch -p1 -s -d $(COMPACT_SOURCE) < $$patch || exit 1; done
	grep -v -E '^\s*(#|$$)' $(COMPACT_SOURCE)/rtl/files.f | sed 's|^|build/compact/src/|' > $(COMPACT_SOURCE)/files.f
	sed -i -E 's#"(rtl|tb|tests|model)/#"build/compact/src/\1/#' $(COMPACT_SOURCE)/design.json

$(RTL_LIST): $(COMPACT_SOURCE)/design.json

# Stages that source another script of the folder
$(BUILD)/11_route_detail.odb $(BUILD)/12_eco.odb: $(FLOW)/route_repair.tcl

# A study candidate through placement and global route, with the placed report, picture and floorplan check, and
# the congestion map of its placement after the tree and hold repair, routed again by the open tools
.PHONY: study congestion_picture compact compact_power_sources compact_views compact_early
study: report picture check route_global congestion_picture

congestion_picture: $(BUILD)/misima_sync_congestion.png

$(BUILD)/misima_sync_congestion.png: $(BUILD)/9_hold.odb $(SCRIPTS)/congestion_picture.tcl
	rm -f $@
	DEF=$(BUILD)/9_hold.def IMAGE=$@ REPORT=$(REPORTS)/congestion_map.rpt $(call picture,$(SCRIPTS)/congestion_picture.tcl) \
		| tee $(LOGS)/congestion_picture.log
	test -s $@

# The compact outline's layout to GDS with the project's checks
compact: backend check check-fault check-chain-fault check-spares check-spares-fault check-sites-fault \
	compact_power_sources

# The floorplan check must fail on the compact outline's design read with release 1.1's settings, where five macro
# sites differ, and on a copy with in_valid moved beside the program memory on the west edge
.PHONY: check-sites-fault
check-sites-fault: $(BUILD)/7_detail.odb $(ROOT)/scripts/check_floorplan.tcl $(ROOT)/tests/faults/pin_moved_along.py
	@mkdir -p $(BUILD)/fault
	! env -u SETTINGS UTILIZATION_TARGET=$(UTILIZATION_TARGET) START_DEF=$(BUILD)/4_scan.def DEF=$(BUILD)/7_detail.def \
		$(call openroad,$(ROOT)/scripts/check_floorplan.tcl) > $(BUILD)/fault/sites.log 2>&1
	grep '^FAIL 6 macros on their planned sites (5 off)' $(BUILD)/fault/sites.log
	$(PYTHON) $(ROOT)/tests/faults/pin_moved_along.py --def $(BUILD)/7_detail.def --out $(BUILD)/fault/pin_beside_macro.def
	! START_DEF=$(BUILD)/4_scan.def DEF=$(BUILD)/fault/pin_beside_macro.def \
		$(call openroad,$(ROOT)/scripts/check_floorplan.tcl) > $(BUILD)/fault/pin_beside_macro.log 2>&1
	grep '^FAIL no west or east pin lies beside a macro on its edge (1 do)' $(BUILD)/fault/pin_beside_macro.log

# Supply points of the compact outline's placed design, which the sign-off configuration lists
compact_power_sources: $(BUILD)/7_detail.odb $(SCRIPTS)/power_sources.tcl
	DEF=$(BUILD)/7_detail.def SOURCES=$(REPORTS)/power_sources.txt $(call openroad,$(SCRIPTS)/power_sources.tcl)
	cmp $(REPORTS)/power_sources.txt $(COMPACT_SCRIPTS)/power_sources.txt

compact_views: views check_views check_sdc_period_fault check_pin_plan check_pin_plan_fault

# Early sign-off run on the compact outline's placed design
compact_early: early
	cd $(ROOT) && $(SIGNOFF) run signoff/misima_sync_compact.toml --early build/compact/flow/7_detail.def
