# Engineering change 1 on release 1.1's routed design: rpt_trigger held for two cycles

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
RELEASE_BUILD := $(ROOT)/build/flow
ECO := $(ROOT)/build/eco1
ECO_SOURCE := $(ECO)/src
BUILD := $(ECO)/flow
VIEWS := $(ECO)/views
RTL_LIST := $(ECO_SOURCE)/files.f
FINAL := eco1
VT_BEFORE := release_12_eco

# Spares that the change takes, as the specification's plan gives them
SPARES_TAKEN := spare_x11y01_sdfh_0,spare_x11y01_nor2_0,spare_x11y01_nor2_1,spare_x11y01_inv_0
SPARES_START := $(BUILD)/release_6_spares.def
SPARES_LIST = $(REPORTS)/spares_final.txt
SPARES_LIST_FROM = $(REPORTS)/spares_final.txt

include $(dir $(lastword $(MAKEFILE_LIST)))views.mk

ECO_PATCHES := $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO_INPUTS := $(shell cd $(ROOT) && git ls-files rtl tb model tests design.json 2>/dev/null)
ECO_REPORTS := $(BUILD)/reports
export ECO_REPORTS

.PHONY: eco1 eco1_source eco1_synth eco1_layout eco1_checks eco1_views

eco1: eco1_layout gds routed_picture eco1_pictures eco1_checks

# Copy of the source, test bench, model and vectors with the change's patches applied
eco1_source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: $(ECO_PATCHES) $(addprefix $(ROOT)/,$(ECO_INPUTS))
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cd $(ROOT) && cp -r --parents $(ECO_INPUTS) $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	grep -v -E '^\s*(#|$$)' $(ECO_SOURCE)/rtl/files.f | sed 's|^|build/eco1/src/|' > $(ECO_SOURCE)/files.f
	sed -i -E 's#"(rtl|tb|tests|model)/#"build/eco1/src/\1/#' $(ECO_SOURCE)/design.json

# Synthesis of the changed source, the reference of both equivalence checks
eco1_synth: $(ECO)/synth/1_synth.v

$(ECO)/synth/1_synth.v: $(ECO_SOURCE)/design.json $(SDC_FUNC) $(TOOLS)/synth.tcl $(LIBS_SS) $(LIBS_MACRO)
	@mkdir -p $(ECO)/synth
	rm -rf $(ECO)/synth/stages
	STAGES=$(ECO)/synth/stages NETLIST=$@.new REPORT=$(ECO)/synth/synth_cells.txt $(call synthesize,$(ECO)/synth)
	mv $@.new $@

# The change by metal and vias alone on release 1.1's final database, which the release's flow builds
eco1_layout: $(BUILD)/final.def

$(BUILD)/$(FINAL).odb: $(RELEASE_BUILD)/13_vt.odb $(FLOW)/eco1_trigger.tcl $(BACKEND_COMMON) $(LIBS_SS_SLVT) \
		$(LIBS_FF_SLVT)
	@mkdir -p $(LOGS) $(REPORTS)
	START_ODB=$< LIBS_SS="$(LIBS_SS) $(LIBS_SS_SLVT)" LIBS_FF="$(LIBS_FF) $(LIBS_FF_SLVT)" \
		$(call layout_logged,$(FLOW)/eco1_trigger.tcl,$(LOGS)/eco1_trigger.log)

# Release 1.1's spares as placed, and its netlist and database before the leakage recovery
$(SPARES_START): $(RELEASE_BUILD)/6_spares.def
	@mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/$(VT_BEFORE).odb: $(RELEASE_BUILD)/12_eco.odb
	@mkdir -p $(BUILD)
	cp $< $@
	cp $(RELEASE_BUILD)/12_eco.v $(BUILD)/$(VT_BEFORE).v

# The project's own checks of the changed design
eco1_checks: skew vt_mix leakage scan_shift reset_xcheck $(REPORTS)/spares_final.txt eco1_floorplan

# Floorplan and scan targets on the changed design, the taken flop on its chain
.PHONY: eco1_floorplan
eco1_floorplan: $(BUILD)/final.def $(ROOT)/scripts/check_floorplan.tcl
	START_DEF=$(RELEASE_BUILD)/4_scan.def DEF=$(BUILD)/final.def TAKEN_SPARES=$(SPARES_TAKEN) \
		$(call openroad,$(ROOT)/scripts/check_floorplan.tcl) | tee $(REPORTS)/floorplan.txt

$(REPORTS)/spares_final.txt: $(BUILD)/final.def $(BUILD)/misima_sync.gds $(SPARES_START) $(SCRIPTS)/check_spares.py
	$(call check_final_spares,$@)

# Hand-off views of the changed design, with the abstract held to release 1.1's
eco1_views: views check_views
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) recheck-abstract

# Layers whose shapes differ from release 1.1's GDS, the masks that the change needs
.PHONY: eco1_masks
eco1_masks: $(REPORTS)/masks.txt

$(REPORTS)/masks.txt: $(RELEASE_BUILD)/misima_sync.gds $(BUILD)/misima_sync.gds $(SCRIPTS)/compare_gds_layers.py
	$(PYTHON) $(SCRIPTS)/compare_gds_layers.py --release $(RELEASE_BUILD)/misima_sync.gds \
		--changed $(BUILD)/misima_sync.gds --report $@

# The change's checks again on the files as they stand, for a copy of the build with other file dates
.PHONY: recheck-masks recheck-abstract recheck-floorplan-eco1
recheck-masks recheck-abstract recheck-floorplan-eco1: override THREADS := 4

recheck-masks:
	@$(call present,$(RELEASE_BUILD)/misima_sync.gds $(BUILD)/misima_sync.gds)
	@mkdir -p $(RECHECK)
	$(PYTHON) $(SCRIPTS)/compare_gds_layers.py --release $(RELEASE_BUILD)/misima_sync.gds \
		--changed $(BUILD)/misima_sync.gds --report $(RECHECK)/masks.txt

recheck-abstract:
	@$(call present,$(VIEWS)/misima_sync.lef $(ROOT)/build/views/misima_sync.lef)
	@cmp $(VIEWS)/misima_sync.lef $(ROOT)/build/views/misima_sync.lef \
		|| { echo "eco1: FAIL the abstract differs from release 1.1's"; exit 1; }
	@echo "eco1: the abstract is release 1.1's"

recheck-floorplan-eco1:
	@$(call present,$(RELEASE_BUILD)/4_scan.def $(BUILD)/final.def)
	START_DEF=$(RELEASE_BUILD)/4_scan.def DEF=$(BUILD)/final.def TAKEN_SPARES=$(SPARES_TAKEN) \
		$(call openroad,$(ROOT)/scripts/check_floorplan.tcl)

# Pictures of the changed layout, whole and around the change, the taken spares and rewired nets marked
.PHONY: eco1_pictures
ECO1_NETS := _05640_ _42540_ net1663 net80 spare_x11y01_low_0 spare_x11y01_low_1 eco1_trigger_held_n \
	eco1_trigger_held eco1_trigger_next_n eco1_trigger_next
eco1_pictures: $(BUILD)/misima_sync_eco1.png $(BUILD)/misima_sync_eco1_zoom.png

$(BUILD)/misima_sync_eco1.png $(BUILD)/misima_sync_eco1_zoom.png: $(BUILD)/$(FINAL).odb $(SCRIPTS)/routed_picture.tcl
	rm -f $(BUILD)/misima_sync_eco1.png $(BUILD)/misima_sync_eco1_zoom.png
	DEF=$(BUILD)/$(FINAL).def IMAGE=$(BUILD)/misima_sync_eco1.png WIDTH=1200 TAKEN=$(SPARES_TAKEN) \
		NETS="$(ECO1_NETS)" $(call picture,$(SCRIPTS)/routed_picture.tcl)
	DEF=$(BUILD)/$(FINAL).def IMAGE=$(BUILD)/misima_sync_eco1_zoom.png WIDTH=1200 TAKEN=$(SPARES_TAKEN) \
		NETS="$(ECO1_NETS)" AREA="102 10 126 24" $(call picture,$(SCRIPTS)/routed_picture.tcl)
	test -s $(BUILD)/misima_sync_eco1.png && test -s $(BUILD)/misima_sync_eco1_zoom.png
