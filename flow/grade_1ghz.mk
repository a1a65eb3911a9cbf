# Layout of the 1.0 GHz speed grade: release 1.2's function laid out anew on release 1.1's outline and pins

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
GRADE := $(ROOT)/build/grade_1ghz
GRADE_SOURCE := $(GRADE)/src
GRADE_SCRIPTS := $(ROOT)/flow/grade_1ghz
RELEASE_BUILD := $(ROOT)/build/flow

# The grade's stage scripts: the release's, with the grade's own settings and any stage of its own in their place
FLOW := $(GRADE)/stages
BUILD := $(GRADE)/flow
VIEWS := $(GRADE)/views
RTL_LIST := $(GRADE_SOURCE)/files.f
CLOCK_PERIOD_PS := 1000

# Hand-off constraints held to the grade's limits, and the abstract to release 1.1's
VIEW_LIMITS := $(ROOT)/signoff/misima_sync_1ghz.limits.toml
ABSTRACT_REFERENCE := $(ROOT)/build/views/misima_sync.lef

# The router's timing model of the grade reads the setup of rpt_ready up to 4.7 ps better than the routed design,
# so the views pad it to the routed design's figure
VIEW_GUARD := 1

# Repair and recovery may use every Vt; synthesis maps to RVT and LVT as in release 1.1
VTS := RVT LVT SLVT

include $(dir $(lastword $(MAKEFILE_LIST)))views.mk

# Floorplan check against the grade's settings and its starting utilization, 54.7% within 1.5 points
SETTINGS := $(GRADE_SCRIPTS)/settings.tcl
UTILIZATION_TARGET := 0.547
UTILIZATION_BAND := 0.015
export SETTINGS UTILIZATION_TARGET UTILIZATION_BAND

# The SLVT libraries are in every corner's list already
LIBS_SS_SLVT :=
LIBS_FF_SLVT :=
SYNTH_LIBS_SS := $(let VTS,RVT LVT,$(call corner_libs,SS))
$(BUILD)/1_synth.v: LIBS_SS := $(SYNTH_LIBS_SS)

$(FLOW)/%.tcl: $(GRADE_SCRIPTS)/%.tcl
	@mkdir -p $(FLOW)
	cp $< $@

$(FLOW)/%.tcl: $(ROOT)/flow/%.tcl
	@mkdir -p $(FLOW)
	cp $< $@

$(FLOW)/%.txt: $(ROOT)/flow/%.txt
	@mkdir -p $(FLOW)
	cp $< $@

# Copy of the source, test bench, model and vectors with the patches of release 1.2 and of the grade applied
GRADE_PATCHES := $(sort $(wildcard $(ROOT)/eco/*.patch)) $(sort $(wildcard $(GRADE_SCRIPTS)/*.patch))
GRADE_INPUTS := $(shell cd $(ROOT) && git ls-files rtl tb model tests design.json 2>/dev/null)

.PHONY: grade_source

grade_source: $(GRADE_SOURCE)/design.json

$(GRADE_SOURCE)/design.json: $(GRADE_PATCHES) $(addprefix $(ROOT)/,$(GRADE_INPUTS))
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cd $(ROOT) && cp -r --parents $(GRADE_INPUTS) $(GRADE_SOURCE)
	for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE_SOURCE) < $$patch || exit 1; done
	grep -v -E '^\s*(#|$$)' $(GRADE_SOURCE)/rtl/files.f | sed 's|^|build/grade_1ghz/src/|' > $(GRADE_SOURCE)/files.f
	sed -i -E -e 's#"(rtl|tb|tests|model)/#"build/grade_1ghz/src/\1/#' \
		-e 's#"(period|target)_ns": 1\.111#"\1_ns": 1.0#' $(GRADE_SOURCE)/design.json
	grep -q '"period_ns": 1.0,' $(GRADE_SOURCE)/design.json

$(RTL_LIST): $(GRADE_SOURCE)/design.json

# Stages that source another script of the folder
$(BUILD)/11_route_detail.odb $(BUILD)/12_eco.odb: $(FLOW)/route_repair.tcl

# Vt plan: release 1.1's routed design before its recovery, which release 1.2 changed only by metal, timed at the
# grade's period, with the cones of the endpoints that miss
.PHONY: vt_plan
vt_plan: $(REPORTS)/vt_plan.txt

$(REPORTS)/vt_plan.txt: $(RELEASE_BUILD)/12_eco.odb $(RELEASE_BUILD)/12_eco_rcx.spef $(SCRIPTS)/vt_plan.tcl \
		$(SCRIPTS)/vt_plan.py $(COMMON) $(LIBS_TT)
	@mkdir -p $(REPORTS) $(LOGS)
	BUILD=$(RELEASE_BUILD) STAGE=12_eco SPEF=$(RELEASE_BUILD)/12_eco_rcx.spef REPORT=$@.timing \
		CANDIDATES=$(REPORTS)/vt_plan_cells.txt PATHS=$(REPORTS)/vt_plan_paths.txt \
		$(call layout_script,$(SCRIPTS)/vt_plan.tcl,vt_plan)
	$(PYTHON) $(SCRIPTS)/vt_plan.py --timing $@.timing --cells $(REPORTS)/vt_plan_cells.txt \
		--netlist $(RELEASE_BUILD)/12_eco.v --liberty $(call view_libs,tt) --report $@

# The grade's layout to GDS with the project's checks, and the floorplan and scan targets on the placed design
.PHONY: grade grade_views grade_power_sources grade_early check-settings-fault
grade: backend check check-chain-fault check-settings-fault grade_power_sources

# The floorplan check must fail on the grade's design read with release 1.1's settings
check-settings-fault: $(BUILD)/7_detail.odb $(ROOT)/scripts/check_floorplan.tcl
	@mkdir -p $(BUILD)/fault
	! env -u SETTINGS START_DEF=$(BUILD)/4_scan.def DEF=$(BUILD)/7_detail.def \
		$(call openroad,$(ROOT)/scripts/check_floorplan.tcl) > $(BUILD)/fault/settings.log 2>&1
	grep '^FAIL starting utilization is set to 54.7%' $(BUILD)/fault/settings.log

# Supply points of the grade's placed design, which must be release 1.1's
grade_power_sources: $(BUILD)/7_detail.odb $(SCRIPTS)/power_sources.tcl
	DEF=$(BUILD)/7_detail.def SOURCES=$(REPORTS)/power_sources.txt $(call openroad,$(SCRIPTS)/power_sources.tcl)
	cmp $(REPORTS)/power_sources.txt $(ROOT)/flow/power_sources.txt

# Hand-off views of the grade, with the abstract held to release 1.1's
grade_views: views check_views check_sdc_period_fault check_abstract_fault

# Timing budget of the grade's paths, stage by stage, on the same database
.PHONY: budget
budget: $(REPORTS)/grade_budget.txt

$(REPORTS)/grade_budget.txt: $(RELEASE_BUILD)/12_eco.odb $(RELEASE_BUILD)/12_eco_rcx.spef $(SCRIPTS)/grade_budget.tcl \
		$(COMMON)
	@mkdir -p $(REPORTS) $(LOGS)
	BUILD=$(RELEASE_BUILD) STAGE=12_eco SPEF=$(RELEASE_BUILD)/12_eco_rcx.spef REPORT=$@ \
		$(call layout_script,$(SCRIPTS)/grade_budget.tcl,grade_budget)

# Early sign-off run on the grade's placed design
grade_early: early
	cd $(ROOT) && $(SIGNOFF) run signoff/misima_sync_1ghz.toml --early build/grade_1ghz/flow/7_detail.def
