# Hand-off views of misima_sync from the final design

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

VIEWS := $(ROOT)/build/views
VIEW_SDC := $(VIEWS)/misima_sync_views.sdc
export VIEWS VIEW_SDC

.PHONY: views layout_picture placed_picture

views: $(VIEWS)/misima_sync_ss.lib $(VIEWS)/misima_sync_tt.lib $(VIEWS)/misima_sync_ff.lib \
	$(VIEWS)/misima_sync.gds $(VIEWS)/func.sdc $(VIEWS)/shift.sdc
	@ls -l $(VIEWS)

# Drop the port drivers from the constraints of the timing views
$(VIEW_SDC): $(SDC_FUNC)
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(BUILD)/final.odb: $(BUILD)/$(FINAL).odb
	cp $< $@

# One run for each corner, since several loaded corners mix their delays in the views
$(VIEWS)/misima_sync_%.lib: $(BUILD)/final.odb $(VIEW_SDC) $(FLOW)/views.tcl $(LIBS_SS) $(LIBS_FF) $(LIBS_TT)
	VIEW_CORNER=$* $(call layout,views,views_$*)

$(VIEWS)/misima_sync.gds: $(BUILD)/misima_sync.gds
	cp $< $@

$(VIEWS)/%.sdc: $(ROOT)/constraints/%.sdc
	cp $< $@

# Small picture of the routed layout for the README
layout_picture: $(BUILD)/$(FINAL).odb $(SCRIPTS)/routed_picture.tcl
	DEF=$(BUILD)/$(FINAL).def IMAGE=$(ROOT)/doc/misima_sync_layout.png WIDTH=900 \
		$(call openroad,$(SCRIPTS)/routed_picture.tcl)

# Small picture of the placed design for the run records
placed_picture: $(BUILD)/7_detail.odb $(FLOW)/picture.tcl
	DEF=$(BUILD)/7_detail.def IMAGE=$(ROOT)/doc/misima_sync_placed.png WIDTH=900 $(call openroad,$(FLOW)/picture.tcl)
