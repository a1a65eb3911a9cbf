# Layout flow of misima_sync, from the placed design to GDS, with the project's own checks

override THREADS := 8
include $(dir $(lastword $(MAKEFILE_LIST)))Makefile
include $(ROOT)/tools/backend_tools.mk

.DEFAULT_GOAL := backend
SCRIPTS := $(ROOT)/scripts
SIM := $(BUILD)/sim

# Skew bound of the tree, held at every corner by the skew check, in ps
CLOCK_SKEW_PS := 40

# Typical corner for leakage and skew, with every Vt that repair and recovery may use
VTS_TT := RVT LVT SLVT
LIBS_TT := $(foreach vt,$(VTS_TT),$(foreach group,AO_$(vt)_TT_nldm_211120 INVBUF_$(vt)_TT_nldm_220122 \
	OA_$(vt)_TT_nldm_211120 SEQ_$(vt)_TT_nldm_220123 SIMPLE_$(vt)_TT_nldm_211120,$(LIB)/asap7sc7p5t_$(group).lib))

export LIBS_TT CLOCK_SKEW_PS

FINAL ?= 13_vt
BACKEND_COMMON := $(COMMON) $(LIBS_FF) $(SDC_FUNC)

.PHONY: backend cts hold route_global route_detail eco vt_recovery final gds routed_picture power_sources \
	checks skew vt_mix leakage scan_shift reset_xcheck spares router_drc correlate

backend: final gds routed_picture checks

# Layout stages, each from the checkpoint of the one before
cts: $(BUILD)/8_cts.odb
hold: $(BUILD)/9_hold.odb
route_global: $(BUILD)/10_route_global.odb
route_detail: $(BUILD)/11_route_detail.odb
eco: $(BUILD)/12_eco.odb
vt_recovery: $(BUILD)/13_vt.odb

$(BUILD)/8_cts.odb: $(BUILD)/7_detail.odb $(FLOW)/cts.tcl $(BACKEND_COMMON)
	$(call layout,cts,8_cts)

$(BUILD)/9_hold.odb: $(BUILD)/8_cts.odb $(FLOW)/hold.tcl $(BACKEND_COMMON)
	$(call layout,hold,9_hold)

$(BUILD)/10_route_global.odb: $(BUILD)/9_hold.odb $(FLOW)/route_global.tcl $(BACKEND_COMMON)
	$(call layout,route_global,10_route_global)

$(BUILD)/11_route_detail.odb: $(BUILD)/10_route_global.odb $(FLOW)/route_detail.tcl $(BACKEND_COMMON)
	$(call layout,route_detail,11_route_detail)

# Parasitics of a routed stage from the extractor and rules that sign-off uses
$(BUILD)/%_rcx.spef: $(BUILD)/%.odb $(FLOW)/extract.tcl $(FLOW)/settings.tcl
	DEF=$(BUILD)/$*.def SPEF=$@ $(call openroad,$(FLOW)/extract.tcl) > $(LOGS)/$*_rcx.log 2>&1 \
		|| { tail -n 20 $(LOGS)/$*_rcx.log; exit 1; }

$(BUILD)/12_eco.odb: $(BUILD)/11_route_detail.odb $(BUILD)/11_route_detail_rcx.spef $(FLOW)/eco.tcl $(BACKEND_COMMON)
	$(call layout,eco,12_eco)

# Leakage recovery, timed with the SLVT libraries too so that any flavour in the design is known
LIBS_SS_SLVT := $(let VTS,SLVT,$(call corner_libs,SS))
LIBS_FF_SLVT := $(let VTS,SLVT,$(call corner_libs,FF))

$(BUILD)/13_vt.odb: $(BUILD)/12_eco.odb $(BUILD)/12_eco_rcx.spef $(FLOW)/vt_recovery.tcl $(BACKEND_COMMON) $(LIBS_SS_SLVT) $(LIBS_FF_SLVT)
	LIBS_SS="$(LIBS_SS) $(LIBS_SS_SLVT)" LIBS_FF="$(LIBS_FF) $(LIBS_FF_SLVT)" $(call layout,vt_recovery,13_vt)

# Final design for sign-off, the leakage recovery's output
final: $(BUILD)/final.def

$(BUILD)/final.def: $(BUILD)/$(FINAL).odb
	cp $(BUILD)/$(FINAL).def $@

# GDS of the final design, the kit's cells merged and the SRAMs left as black boxes
gds: $(BUILD)/misima_sync.gds

$(BUILD)/misima_sync.gds: $(BUILD)/$(FINAL).odb $(SCRIPTS)/stream_gds.py
	$(PYTHON) $(SCRIPTS)/stream_gds.py --def $(BUILD)/$(FINAL).def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(foreach lef,$(LEFS),--lef $(lef)) \
		$(foreach vt,R L SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--black-box 'fakeram*' --out $@ 2>&1 | tee $(LOGS)/gds.log

# Picture of the routed layout
routed_picture: $(BUILD)/misima_sync_routed.png

$(BUILD)/misima_sync_routed.png: $(BUILD)/$(FINAL).odb $(SCRIPTS)/routed_picture.tcl
	rm -f $@
	DEF=$(BUILD)/$(FINAL).def IMAGE=$@ $(call picture,$(SCRIPTS)/routed_picture.tcl)
	test -s $@

# Supply feed points at the ends of the M9 pins, from the placed design
power_sources: $(BUILD)/7_detail.odb $(SCRIPTS)/power_sources.tcl
	DEF=$(BUILD)/7_detail.def SOURCES=$(FLOW)/power_sources.txt $(call openroad,$(SCRIPTS)/power_sources.tcl)

# The project's own checks of the final design
checks: skew vt_mix leakage scan_shift reset_xcheck spares

skew: $(REPORTS)/clock_skew.txt

$(REPORTS)/clock_skew_%.txt: $(BUILD)/$(FINAL).odb $(SCRIPTS)/clock_skew.tcl $(BACKEND_COMMON) $(LIBS_TT)
	STAGE=$(FINAL) CORNER=$* REPORT=$@ $(call layout_script,$(SCRIPTS)/clock_skew.tcl,clock_skew_$*)

$(REPORTS)/clock_skew.txt: $(foreach corner,ss tt ff,$(REPORTS)/clock_skew_$(corner).txt)
	cat $^ > $@

vt_mix: $(BUILD)/$(FINAL).odb $(SCRIPTS)/vt_mix.py
	$(PYTHON) $(SCRIPTS)/vt_mix.py --netlist $(BUILD)/$(FINAL).v --report $(REPORTS)/vt_mix.txt

leakage: $(BUILD)/$(FINAL).odb $(SCRIPTS)/leakage.tcl $(LIBS_TT) $(LIBS_MACRO)
	STAGE=$(FINAL) REPORT=$(REPORTS)/leakage_tt.txt $(call layout_script,$(SCRIPTS)/leakage.tcl,leakage)

# Spares of the final design against the plan, and unchanged since they were placed, in the netlist and the GDS
SPARE_LEFS := $(LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
# An engineering change names the spares that it takes, and the placed spares that it starts from
SPARES_TAKEN ?=
SPARES_START ?= $(BUILD)/6_spares.def
taken_option = $(if $(SPARES_TAKEN),--taken $(SPARES_TAKEN))
check_final_spares = $(PYTHON) $(SCRIPTS)/check_spares.py --lef $(SPARE_LEFS) $(SPARE_PLAN) --def $(BUILD)/final.def \
	--start-def $(SPARES_START) --netlist $(BUILD)/$(FINAL).v --gds $(BUILD)/misima_sync.gds $(taken_option) --report $(1)

spares: $(BUILD)/final.def $(BUILD)/misima_sync.gds $(SCRIPTS)/check_spares.py
	$(call check_final_spares,$(REPORTS)/spares_final.txt)

# Simulation models of the kit's cells, with copies under the LVT and SLVT names
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
MACRO_MODELS := $(wildcard $(ROOT)/tb/macros/*.sv)

$(SIM)/cells.v: $(CELL_MODELS)
	@mkdir -p $(SIM)
	cat $(CELL_MODELS) > $@
	for vt in L SL; do sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODELS) >> $@; done

# Scan shift through every chain of the final netlist
scan_shift: $(BUILD)/$(FINAL).odb $(SIM)/cells.v $(SCRIPTS)/scan_chains.py $(SCRIPTS)/scan_shift_tb.sv
	@mkdir -p $(SIM)/scan
	$(PYTHON) $(SCRIPTS)/scan_chains.py --netlist $(BUILD)/$(FINAL).v $(taken_option) --include $(SIM)/scan/chains.svh \
		--report $(REPORTS)/scan_chains.txt
	printf '%s\n' +incdir+$(SIM)/scan $(SIM)/cells.v $(MACRO_MODELS) $(BUILD)/$(FINAL).v \
		$(SCRIPTS)/scan_shift_tb.sv > $(SIM)/scan/files.f
	cd $(SIM)/scan && $(call simulate,files.f,scan_shift_tb,$(REPORTS)/scan_shift.log)

# Control outputs known after reset, in the source and in the final netlist
reset_xcheck: $(BUILD)/$(FINAL).odb $(SIM)/cells.v $(SCRIPTS)/reset_xcheck_tb.sv
	@mkdir -p $(SIM)/reset_rtl $(SIM)/reset_netlist
	(echo $(SIM)/cells.v; sed -e 's|^\([^+#/ ]\)|$(ROOT)/\1|' $(RTL_LIST); \
		printf '%s\n' $(MACRO_MODELS) $(SCRIPTS)/reset_xcheck_tb.sv) > $(SIM)/reset_rtl/files.f
	cd $(SIM)/reset_rtl && $(call simulate,files.f,reset_xcheck_tb,$(REPORTS)/reset_xcheck_rtl.log)
	printf '%s\n' $(SIM)/cells.v $(MACRO_MODELS) $(BUILD)/$(FINAL).v $(SCRIPTS)/reset_xcheck_tb.sv \
		> $(SIM)/reset_netlist/files.f
	cd $(SIM)/reset_netlist && $(call simulate,files.f,reset_xcheck_tb,$(REPORTS)/reset_xcheck_netlist.log)

# The project's own checks again on the final design as it stands, for a copy of the build with other file dates.
# The layout's files are only tested for presence, because make would remake a database whose sources are newer
# even as an order-only prerequisite.
RECHECK := $(BUILD)/recheck
RECHECKS := recheck-skew recheck-vt-mix recheck-leakage recheck-scan-shift recheck-reset-xcheck recheck-spares
present = for file in $(1); do test -f $$file || { echo "recheck: $$file is missing"; exit 1; }; done

.PHONY: rechecks $(RECHECKS) fault-sram-clock
rechecks $(RECHECKS) fault-sram-clock: override THREADS := 4

rechecks: $(RECHECKS)

recheck-skew: | $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(LIBS_MACRO)
	@$(call present,$(BUILD)/$(FINAL).odb)
	@mkdir -p $(RECHECK)
	for corner in ss tt ff; do \
		STAGE=$(FINAL) CORNER=$$corner REPORT=$(RECHECK)/clock_skew_$$corner.txt \
			$(call layout_script,$(SCRIPTS)/clock_skew.tcl,recheck_clock_skew_$$corner) || exit 1; \
	done

recheck-vt-mix:
	@$(call present,$(BUILD)/$(FINAL).v)
	@mkdir -p $(RECHECK)
	$(PYTHON) $(SCRIPTS)/vt_mix.py --netlist $(BUILD)/$(FINAL).v --report $(RECHECK)/vt_mix.txt

recheck-leakage: | $(LIBS_TT) $(LIBS_MACRO)
	@$(call present,$(BUILD)/$(FINAL).odb)
	@mkdir -p $(RECHECK)
	STAGE=$(FINAL) REPORT=$(RECHECK)/leakage_tt.txt $(call layout_script,$(SCRIPTS)/leakage.tcl,recheck_leakage)

recheck-scan-shift: | $(SIM)/cells.v
	@$(call present,$(BUILD)/$(FINAL).v)
	@mkdir -p $(RECHECK)/scan
	$(PYTHON) $(SCRIPTS)/scan_chains.py --netlist $(BUILD)/$(FINAL).v $(taken_option) --include $(RECHECK)/scan/chains.svh \
		--report $(RECHECK)/scan_chains.txt
	printf '%s\n' +incdir+$(RECHECK)/scan $(SIM)/cells.v $(MACRO_MODELS) $(BUILD)/$(FINAL).v \
		$(SCRIPTS)/scan_shift_tb.sv > $(RECHECK)/scan/files.f
	cd $(RECHECK)/scan && $(call simulate,files.f,scan_shift_tb,$(RECHECK)/scan_shift.log)

recheck-spares:
	@$(call present,$(BUILD)/final.def $(BUILD)/$(FINAL).v $(SPARES_START) $(BUILD)/misima_sync.gds)
	@mkdir -p $(RECHECK)
	$(call check_final_spares,$(RECHECK)/spares_final.txt)

recheck-reset-xcheck: | $(SIM)/cells.v
	@$(call present,$(BUILD)/$(FINAL).v)
	@mkdir -p $(RECHECK)/reset_rtl $(RECHECK)/reset_netlist
	(echo $(SIM)/cells.v; sed -e 's|^\([^+#/ ]\)|$(ROOT)/\1|' $(RTL_LIST); \
		printf '%s\n' $(MACRO_MODELS) $(SCRIPTS)/reset_xcheck_tb.sv) > $(RECHECK)/reset_rtl/files.f
	cd $(RECHECK)/reset_rtl && $(call simulate,files.f,reset_xcheck_tb,$(RECHECK)/reset_xcheck_rtl.log)
	printf '%s\n' $(SIM)/cells.v $(MACRO_MODELS) $(BUILD)/$(FINAL).v $(SCRIPTS)/reset_xcheck_tb.sv \
		> $(RECHECK)/reset_netlist/files.f
	cd $(RECHECK)/reset_netlist && $(call simulate,files.f,reset_xcheck_tb,$(RECHECK)/reset_xcheck_netlist.log)

# Delay the clock of one SRAM in the final database, for the skew check's planted fault. This rewrites the final
# database, so run it only on a copy of the build.
# The SRAM whose clock the fault delays
FAULT_SRAM ?= u_scratchpad.u_bank1_high.u_macro
FAULT_CLOCK_MASTER ?= BUFx2_ASAP7_75t_R

fault-sram-clock: | $(LIBS_SS) $(LIBS_MACRO)
	@$(call present,$(BUILD)/$(FINAL).odb)
	FAULT_SRAM=$(FAULT_SRAM) FAULT_CLOCK_MASTER=$(FAULT_CLOCK_MASTER) STAGE=$(FINAL) $(call layout_script,$(ROOT)/tests/faults/late_sram_clock.tcl,fault_sram_clock)

# OpenROAD's router check of the final DEF in tiles, with what the GDS holds at each marker (run 10)
router_drc: $(BUILD)/$(FINAL).odb $(BUILD)/misima_sync.gds $(SCRIPTS)/router_drc.tcl $(SCRIPTS)/router_drc_summary.py
	rm -rf $(REPORTS)/router_drc
	DEF=$(BUILD)/$(FINAL).def OUT=$(REPORTS)/router_drc TILE_UM=20 $(call openroad,$(SCRIPTS)/router_drc.tcl)
	$(PYTHON) $(SCRIPTS)/router_drc_summary.py $(REPORTS)/router_drc --gds $(BUILD)/misima_sync.gds \
		| tee $(REPORTS)/router_drc.txt

# Flow's timing and parasitics against a sign-off run's, endpoint by endpoint and layer by layer (run 12)
SIGNOFF_RUN ?= $(ROOT)/build/signoff/misima_sync
CORRELATION := $(REPORTS)/correlation

correlate: $(BUILD)/final.def $(SCRIPTS)/correlate_timing.tcl $(SCRIPTS)/spef_layers.py $(BACKEND_COMMON)
	@mkdir -p $(CORRELATION)
	DEF=$(BUILD)/final.def SIGNOFF_RUN=$(SIGNOFF_RUN) OUT=$(CORRELATION) \
		$(call layout_script,$(SCRIPTS)/correlate_timing.tcl,correlate)
	$(PYTHON) $(SCRIPTS)/spef_layers.py --def $(BUILD)/final.def --lef $(firstword $(LEFS)) \
		--spef flow=$(CORRELATION)/flow.spef --spef signoff=$(SIGNOFF_RUN)/parasitics/SS.spef \
		--report $(CORRELATION)/layers.txt
