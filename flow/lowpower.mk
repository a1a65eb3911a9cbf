# Layout of the power recovery: release 1.2's function with each SRAM clock gated by its access, laid out anew at
# 900 MHz on release 1.1's outline and pins

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
LOWPOWER := $(ROOT)/build/lowpower
LOWPOWER_SOURCE := $(LOWPOWER)/src
LOWPOWER_SCRIPTS := $(ROOT)/flow/lowpower

# Stage scripts: the release's, with the recovery's settings in place of release 1.1's
FLOW := $(LOWPOWER)/stages
BUILD := $(LOWPOWER)/flow
VIEWS := $(LOWPOWER)/views
RTL_LIST := $(LOWPOWER_SOURCE)/files.f

# Hand-off constraints held to the recovery's limits, and the abstract to release 1.1's
VIEW_LIMITS := $(ROOT)/signoff/misima_sync_lp.limits.toml
ABSTRACT_REFERENCE := $(ROOT)/build/views/misima_sync.lef

# Where the router's timing model reads a port's setup better than the routed design, the views pad it to the routed
# design's figure
VIEW_GUARD := 1

# The skew check's planted fault: behind a clock gate, a buffer in front of the SRAM pin adds only 33.4 ps at SS,
# since the gate then drives the buffer alone, which stays within the 40 ps limit; the smallest delay cell adds
# about 200 ps
FAULT_CLOCK_MASTER := HB1xp67_ASAP7_75t_R

# The period check's fault reads the constraints against the limits of the 1.0 GHz grade, whose period differs
PERIOD_FAULT_LIMITS := $(ROOT)/signoff/misima_sync_1ghz.limits.toml

include $(dir $(lastword $(MAKEFILE_LIST)))views.mk

# Floorplan check against the recovery's settings and its starting utilization
SETTINGS := $(LOWPOWER_SCRIPTS)/settings.tcl
UTILIZATION_TARGET := $(shell echo 'source $(SETTINGS); puts $$utilization' | ROOT=$(ROOT) tclsh)
UTILIZATION_BAND := 0.015
export SETTINGS UTILIZATION_TARGET UTILIZATION_BAND

$(FLOW)/settings.tcl: $(LOWPOWER_SCRIPTS)/settings.tcl $(ROOT)/flow/settings.tcl
	@mkdir -p $(FLOW)
	cp $< $@

$(FLOW)/%.tcl: $(ROOT)/flow/%.tcl
	@mkdir -p $(FLOW)
	cp $< $@

$(FLOW)/%.txt: $(ROOT)/flow/%.txt
	@mkdir -p $(FLOW)
	cp $< $@

# Copy of the source, test bench, model and vectors with the patches of release 1.2 and then the recovery's own.
# The copy's source list names its files from the project's root, as rtl/files.f does.
LOWPOWER_PATCHES := $(sort $(wildcard $(ROOT)/eco/*.patch)) $(sort $(wildcard $(ROOT)/eco/lowpower/*.patch))
LOWPOWER_INPUTS := $(shell cd $(ROOT) && git ls-files rtl tb model tests design.json 2>/dev/null)

.PHONY: lowpower_source

lowpower_source: $(LOWPOWER_SOURCE)/design.json

$(LOWPOWER_SOURCE)/design.json: $(LOWPOWER_PATCHES) $(addprefix $(ROOT)/,$(LOWPOWER_INPUTS))
	rm -rf $(LOWPOWER_SOURCE)
	mkdir -p $(LOWPOWER_SOURCE)
	cd $(ROOT) && cp -r --parents $(LOWPOWER_INPUTS) $(LOWPOWER_SOURCE)
	for patch in $(LOWPOWER_PATCHES); do patch -p1 -s -d $(LOWPOWER_SOURCE) < $$patch || exit 1; done
	grep -v -E '^\s*(#|$$)' $(LOWPOWER_SOURCE)/rtl/files.f | sed 's|^|build/lowpower/src/|' > $(LOWPOWER_SOURCE)/files.f
	sed -i -E 's#"(rtl|tb|tests|model)/#"build/lowpower/src/\1/#' $(LOWPOWER_SOURCE)/design.json
	grep -q '"build/lowpower/src/rtl/' $(LOWPOWER_SOURCE)/design.json

$(RTL_LIST): $(LOWPOWER_SOURCE)/design.json

# Stages that source another script of the folder
$(BUILD)/11_route_detail.odb $(BUILD)/12_eco.odb: $(FLOW)/route_repair.tcl

# Setup slack of the six SRAM clock gates' enables and of the SRAM inputs, at placement and after global route; and
# on the final design with its extracted parasitics, for the run record (gate_paths_final)
.PHONY: gate_paths gate_paths_final
gate_paths: $(REPORTS)/gate_paths_placed.txt $(REPORTS)/gate_paths_routed.txt

gate_paths_final: $(REPORTS)/gate_paths_final.txt

$(REPORTS)/gate_paths_placed.txt: $(BUILD)/7_detail.odb $(SCRIPTS)/gate_paths.tcl
	STAGE=7_detail REPORT=$@ $(call layout_script,$(SCRIPTS)/gate_paths.tcl,gate_paths_placed)

$(REPORTS)/gate_paths_routed.txt: $(BUILD)/10_route_global.odb $(SCRIPTS)/gate_paths.tcl
	STAGE=10_route_global REPORT=$@ $(call layout_script,$(SCRIPTS)/gate_paths.tcl,gate_paths_routed)

$(REPORTS)/gate_paths_final.txt: $(BUILD)/$(FINAL).odb $(SCRIPTS)/gate_paths.tcl
	STAGE=$(FINAL) REPORT=$@ $(call layout_script,$(SCRIPTS)/gate_paths.tcl,gate_paths_final)

# The enable report must stop on release 1.1's placed design, whose SRAM clocks have no gate
.PHONY: gate_paths_fault
gate_paths_fault: $(SCRIPTS)/gate_paths.tcl | $(ROOT)/build/flow/7_detail.odb
	@mkdir -p $(BUILD)/fault
	! BUILD=$(ROOT)/build/flow STAGE=7_detail REPORT=$(BUILD)/fault/gate_paths.txt \
		$(call layout_script,$(SCRIPTS)/gate_paths.tcl,gate_paths_fault) > $(BUILD)/fault/gate_paths.log 2>&1
	grep 'u_fetch.u_program_high.u_macro/clk is driven by the clk port, not by a clock gate' $(LOGS)/gate_paths_fault.log

# The recovery's layout to GDS with the project's checks, and the floorplan and scan targets on the placed design
.PHONY: lowpower lowpower_views lowpower_power_sources lowpower_early
lowpower: backend check check-fault check-chain-fault check-spares check-spares-fault gate_paths lowpower_power_sources

# Supply points of the recovery's placed design, which must be release 1.1's
lowpower_power_sources: $(BUILD)/7_detail.odb $(SCRIPTS)/power_sources.tcl
	DEF=$(BUILD)/7_detail.def SOURCES=$(REPORTS)/power_sources.txt $(call openroad,$(SCRIPTS)/power_sources.tcl)
	cmp $(REPORTS)/power_sources.txt $(ROOT)/flow/power_sources.txt

# Hand-off views of the recovery, with the abstract held to release 1.1's, and the enable report's fault, which
# reads release 1.1's placed design
lowpower_views: views check_views check_sdc_period_fault check_abstract_fault gate_paths_fault

# Early sign-off run on the recovery's placed design
lowpower_early: early
	cd $(ROOT) && $(SIGNOFF) run signoff/misima_sync_lp.toml --early build/lowpower/flow/7_detail.def
