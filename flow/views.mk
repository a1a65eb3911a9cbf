# Hand-off views of misima_sync from the final design

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# The views and their checks are short runs, kept to four threads
VIEW_THREADS ?= 4
override THREADS := $(VIEW_THREADS)

VIEWS ?= $(ROOT)/build/views
VIEW_WORK := $(BUILD)/views
VIEW_SDC := $(VIEW_WORK)/misima_sync_views.sdc
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VT_BEFORE ?= 12_eco
STA ?= sta
GIT ?= git
export VIEWS VIEW_WORK VIEW_SDC

# Cell libraries of a corner with every Vt, and the kit's LEF files with the SLVT cells
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
view_libs = $(let VTS,RVT LVT SLVT,$(call corner_libs,$(call upper,$(1)))) $(LIBS_MACRO)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(call view_libs,$(corner)))
VIEW_LEFS := $(LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# One run of the static timer
# $(1): script, $(2): log name
timing = $(STA) -no_init -no_splash -exit -threads $(THREADS) $(1) > $(LOGS)/$(2).log 2>&1 \
	|| { tail -n 20 $(LOGS)/$(2).log; exit 1; }

# Orientations that the abstract allows: R0, MX, MY and R180
VIEW_SYMMETRY := X Y

# Handed-off constraints, one file for each mode and corner
SDC_CASES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_SDCS := $(foreach case,$(SDC_CASES),$(VIEWS)/$(case).sdc)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/misima_sync_$(corner).spef)
corner_of = $(lastword $(subst _, ,$(1)))
mode_of = $(firstword $(subst _, ,$(1)))

KERNELS := $(notdir $(basename $(wildcard $(ROOT)/tests/cases/*.s)))
VIEW_FILES := $(VIEWS)/misima_sync.gds $(VIEWS)/misima_sync.lef $(VIEWS)/misima_sync.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/misima_sync_$(corner).lib) $(VIEW_SPEFS) \
	$(VIEW_SDCS) $(VIEWS)/misima_sync_vt.txt $(VIEWS)/misima_sync_spares.txt \
	$(foreach kernel,$(KERNELS),$(VIEWS)/kernels/$(kernel).s $(VIEWS)/kernels/$(kernel).hex \
		$(VIEWS)/kernels/$(kernel).packet.hex)

.PHONY: views check_views check_lef check_liberty check_sdc check_abstract check_views_fault check_sdc_period_fault \
	check_abstract_fault check_pin_plan check_pin_plan_fault layout_picture placed_picture

views: $(VIEWS)/MANIFEST.txt
	@cat $<

# Drop the port drivers from the constraints of the timing views
$(VIEW_SDC): $(SDC_FUNC)
	@mkdir -p $(VIEW_WORK)
	grep -v '^set_driving_cell' $< > $@

$(BUILD)/final.odb: $(BUILD)/$(FINAL).odb
	cp $< $@

# Parasitics and timing model, one run for each corner, since several loaded corners mix their delays in the views
$(VIEW_WORK)/timing_model_%.lib $(VIEWS)/misima_sync_%.spef: $(BUILD)/final.odb $(BUILD)/$(FINAL)_rcx.spef $(VIEW_SDC) \
		$(FLOW)/views.tcl $(VIEW_LIBS)
	@mkdir -p $(LOGS)
	FINAL_SPEF=$(BUILD)/$(FINAL)_rcx.spef VIEW=$* LIBS_SS="$(LIBS_SS) $(LIBS_SS_SLVT)" LIBS_FF="$(LIBS_FF) $(LIBS_FF_SLVT)" $(call layout,views,views_$*)

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/timing_model_$(corner).lib)

# Leakage of the hand-off netlist at each corner, from every Vt's library and the SRAM models
$(VIEW_WORK)/leakage_%.txt: $(VIEWS)/misima_sync.v $(SCRIPTS)/block_leakage.py $(SCRIPTS)/liberty.py $(VIEW_LIBS)
	@mkdir -p $(VIEW_WORK)
	$(PYTHON) $(SCRIPTS)/block_leakage.py --corner $* --netlist $(VIEWS)/misima_sync.v --liberty $(call view_libs,$*) \
		--report $@

# A build may pad the timing model where it reads a port's slack better than the routed design (VIEW_GUARD)
VIEW_GUARD ?=
VIEW_MODEL := $(if $(VIEW_GUARD),guarded_model,timing_model)

$(VIEW_WORK)/model_raw_%.txt: $(VIEW_WORK)/timing_model_%.lib $(VIEWS)/misima_sync.v $(VIEW_SDC) \
		$(SCRIPTS)/port_timing.tcl $(VIEW_LIBS)
	@mkdir -p $(LOGS) $(VIEW_WORK)/raw
	SIDE=model VIEW_CORNER=$* LIBS="$(call view_libs,$*)" LIBERTY=$< NETLIST=$(VIEWS)/misima_sync.v \
		SDC=$(VIEW_SDC) WORK=$(VIEW_WORK)/raw TABLE=$@ $(call timing,$(SCRIPTS)/port_timing.tcl,port_timing_raw_$*)

$(VIEW_WORK)/guarded_model_%.lib: $(VIEW_WORK)/timing_model_%.lib $(VIEW_WORK)/flat_%.txt $(VIEW_WORK)/model_raw_%.txt \
		$(SCRIPTS)/liberty_guard.py $(SCRIPTS)/liberty.py
	$(PYTHON) $(SCRIPTS)/liberty_guard.py --model $< --flat $(VIEW_WORK)/flat_$*.txt \
		--model-timing $(VIEW_WORK)/model_raw_$*.txt --out $@

# Timing model with the outline's area and the leakage of its corner
$(VIEWS)/misima_sync_%.lib: $(VIEW_WORK)/$(VIEW_MODEL)_%.lib $(VIEW_WORK)/leakage_%.txt $(BUILD)/final.def \
		$(SCRIPTS)/block_liberty.py $(SCRIPTS)/liberty.py
	$(PYTHON) $(SCRIPTS)/block_liberty.py --corner $* --model $< --def $(BUILD)/final.def \
		--leakage $(VIEW_WORK)/leakage_$*.txt --out $@

# Netlist and abstract; the router's abstract is rewritten with the keep-out free of M1 to M7
$(VIEWS)/misima_sync.lef $(VIEWS)/misima_sync.v &: $(BUILD)/final.odb $(FLOW)/views.tcl $(SCRIPTS)/keepout_lef.py \
		$(LIBS_SS) $(LIBS_MACRO)
	@mkdir -p $(LOGS)
	VIEW=abstract $(call layout,views,views_abstract)
	$(PYTHON) $(SCRIPTS)/keepout_lef.py --outline $(VIEW_WORK)/outline.lef --drawn $(VIEW_WORK)/drawn.lef \
		--keepout $(VIEW_WORK)/keepout.txt --symmetry $(VIEW_SYMMETRY) --out $(VIEWS)/misima_sync.lef
	rm -f $(VIEW_WORK)/drawn.lef

# Spare clusters as the spare stage placed them, or as an engineering change left them
SPARES_LIST ?= $(REPORTS)/spares.txt
SPARES_LIST_FROM ?= $(BUILD)/6_spares.odb

$(VIEWS)/misima_sync_spares.txt: $(SPARES_LIST_FROM)
	@mkdir -p $(VIEWS)
	cp $(SPARES_LIST) $@

$(VIEWS)/misima_sync.gds: $(BUILD)/misima_sync.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# Port slack of the routed design under one set of constraints
# $(1): constraints, $(2): corner, $(3): slack table, $(4): log name
sdc_timing = SDC=$(1) CORNER=$(2) LIBS="$(call view_libs,$(2))" NETLIST=$(VIEWS)/misima_sync.v \
	SPEF=$(VIEWS)/misima_sync_$(2).spef TABLE=$(3) $(call timing,$(SCRIPTS)/handoff_sdc.tcl,$(4))

# Constraints as handed off, each mode with its port budgets resolved at each corner. They are written from a
# timing run under the project's constraints, whose port slack the check compares with theirs.
$(VIEWS)/func_%.sdc $(VIEW_WORK)/ports_func_%_source.txt: $(SDC_FUNC) $(VIEWS)/misima_sync.v $(VIEWS)/misima_sync_%.spef \
		$(SCRIPTS)/handoff_sdc.tcl $(VIEW_LIBS)
	@mkdir -p $(VIEW_WORK) $(LOGS)
	HANDOFF=$(VIEWS)/func_$*.sdc $(call sdc_timing,$(SDC_FUNC),$*,$(VIEW_WORK)/ports_func_$*_source.txt,handoff_sdc_func_$*)

$(VIEWS)/shift_%.sdc $(VIEW_WORK)/ports_shift_%_source.txt: $(SDC_SHIFT) $(VIEWS)/misima_sync.v $(VIEWS)/misima_sync_%.spef \
		$(SCRIPTS)/handoff_sdc.tcl $(VIEW_LIBS)
	@mkdir -p $(VIEW_WORK) $(LOGS)
	HANDOFF=$(VIEWS)/shift_$*.sdc $(call sdc_timing,$(SDC_SHIFT),$*,$(VIEW_WORK)/ports_shift_$*_source.txt,handoff_sdc_shift_$*)

# Each instance's power at TT from the timer, before and after the leakage recovery
$(VIEW_WORK)/power_%.txt: $(BUILD)/%.odb $(SCRIPTS)/leakage_instances.tcl $(LIBS_TT) $(LIBS_MACRO) $(SDC_FUNC)
	@mkdir -p $(VIEW_WORK) $(LOGS)
	NETLIST=$(BUILD)/$*.v LIBS="$(LIBS_TT) $(LIBS_MACRO)" REPORT=$@ \
		$(call timing,$(SCRIPTS)/leakage_instances.tcl,power_$*)

# Vt report with the leakage from the TT libraries of every Vt as the Liberty views take it, and the timer's beside it
$(VIEWS)/misima_sync_vt.txt: $(VIEW_WORK)/power_$(FINAL).txt $(VIEW_WORK)/power_$(VT_BEFORE).txt \
		$(SCRIPTS)/vt_report.py $(SCRIPTS)/liberty.py $(call view_libs,tt)
	@mkdir -p $(VIEWS)
	$(PYTHON) $(SCRIPTS)/vt_report.py --netlist $(BUILD)/$(FINAL).v --power $(VIEW_WORK)/power_$(FINAL).txt \
		--before-netlist $(BUILD)/$(VT_BEFORE).v --before-power $(VIEW_WORK)/power_$(VT_BEFORE).txt \
		--liberty $(call view_libs,tt) --out $@

# Kernel programs of the throughput and power runs, as source, bundles and program packet
$(VIEWS)/kernels/%.s: $(ROOT)/tests/cases/%.s
	@mkdir -p $(VIEWS)/kernels
	cp $< $@

$(VIEWS)/kernels/%.hex: $(ROOT)/tests/cases/%.s $(ROOT)/model/asm.py
	@mkdir -p $(VIEWS)/kernels
	$(PYTHON) $(ROOT)/model/asm.py $< -o $@

$(VIEWS)/kernels/%.packet.hex: $(ROOT)/tests/cases/%.s $(ROOT)/model/asm.py $(ROOT)/model/misima.py
	@mkdir -p $(VIEWS)/kernels
	$(PYTHON) $(ROOT)/model/asm.py --packet $< -o $@

# List every view with its size, digest and the commit it came from
$(VIEWS)/MANIFEST.txt: $(VIEW_FILES) $(SCRIPTS)/views_manifest.py
	$(PYTHON) $(SCRIPTS)/views_manifest.py --views $(VIEWS) --root $(ROOT) --git $(GIT) --out $@ $(VIEW_FILES)

# Checks of the abstract against the layout, and of the timing models and constraints against the routed design.
# A build that must keep another build's outline and pins names that build's abstract in ABSTRACT_REFERENCE.
ABSTRACT_REFERENCE ?=

check_views: check_lef check_liberty check_sdc $(if $(ABSTRACT_REFERENCE),check_abstract)

check_lef: $(VIEWS)/MANIFEST.txt $(BUILD)/final.def $(SCRIPTS)/check_lef.py
	$(PYTHON) $(SCRIPTS)/check_lef.py --lef $(VIEWS)/misima_sync.lef --def $(BUILD)/final.def \
		--kit-lef $(VIEW_LEFS) --report $(REPORTS)/views_lef.txt

$(VIEW_WORK)/flat_%.txt: $(VIEWS)/misima_sync.v $(VIEWS)/misima_sync_%.spef $(VIEW_SDC) $(SCRIPTS)/port_timing.tcl \
		$(VIEW_LIBS)
	@mkdir -p $(LOGS)
	SIDE=flat VIEW_CORNER=$* LIBS="$(call view_libs,$*)" NETLIST=$(VIEWS)/misima_sync.v \
		SPEF=$(VIEWS)/misima_sync_$*.spef SDC=$(VIEW_SDC) TABLE=$@ \
		$(call timing,$(SCRIPTS)/port_timing.tcl,port_timing_flat_$*)

$(VIEW_WORK)/model_%.txt: $(VIEWS)/misima_sync_%.lib $(VIEWS)/misima_sync.v $(VIEW_SDC) $(SCRIPTS)/port_timing.tcl \
		$(VIEW_LIBS)
	@mkdir -p $(LOGS)
	SIDE=model VIEW_CORNER=$* LIBS="$(call view_libs,$*)" LIBERTY=$< NETLIST=$(VIEWS)/misima_sync.v \
		SDC=$(VIEW_SDC) WORK=$(VIEW_WORK) TABLE=$@ $(call timing,$(SCRIPTS)/port_timing.tcl,port_timing_model_$*)

# Timing model of one corner against the routed design's port timing, outline and leakage
# $(1): corner, $(2): timing model, $(3): its port timing, $(4): report
liberty_check = $(PYTHON) $(SCRIPTS)/check_liberty.py --corner $(1) --liberty $(2) \
	--kit-liberty $(LIB)/asap7sc7p5t_INVBUF_RVT_$(call upper,$(1))_nldm_220122.lib --netlist $(VIEWS)/misima_sync.v \
	--flat $(VIEW_WORK)/flat_$(1).txt --model $(3) --def $(BUILD)/final.def --leakage $(VIEW_WORK)/leakage_$(1).txt \
	--cell-liberty $(call view_libs,$(1)) --report $(4)

check_liberty: $(VIEWS)/MANIFEST.txt $(SCRIPTS)/check_liberty.py $(SCRIPTS)/liberty.py $(BUILD)/final.def \
		$(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/flat_$(corner).txt $(VIEW_WORK)/model_$(corner).txt \
		$(VIEW_WORK)/leakage_$(corner).txt)
	status=0; $(foreach corner,$(VIEW_CORNERS),$(call liberty_check,$(corner),$(VIEWS)/misima_sync_$(corner).lib,\
		$(VIEW_WORK)/model_$(corner).txt,$(REPORTS)/views_liberty_$(corner).txt) || status=1;) exit $$status

# Handed-off constraints against the project's, port by port at every corner
# $(1): folder of the slack tables under the handed-off constraints, $(2): report
sdc_check = $(PYTHON) $(SCRIPTS)/check_sdc_views.py $(foreach case,$(SDC_CASES),--case $(call mode_of,$(case)) \
	$(call corner_of,$(case)) $(VIEWS)/$(case).sdc $(VIEW_WORK)/ports_$(case)_source.txt $(1)/ports_$(case)_handoff.txt) \
	--report $(2)

$(VIEW_WORK)/ports_%_handoff.txt: $(VIEWS)/%.sdc $(VIEWS)/misima_sync.v $(VIEW_SPEFS) $(SCRIPTS)/handoff_sdc.tcl \
		$(VIEW_LIBS)
	@mkdir -p $(LOGS)
	$(call sdc_timing,$<,$(call corner_of,$*),$@,port_slack_$*)

# Handed-off constraints read alone, each clock's period against the limits of its mode
# $(1): cases, $(2): limits, $(3): folder of the session scripts and logs, $(4): report
VIEW_LIMITS ?= $(ROOT)/signoff/misima_sync.limits.toml
sdc_cases = $(foreach case,$(SDC_CASES),--case $(call mode_of,$(case)) $(call corner_of,$(case)) $(VIEWS)/$(case).sdc)
sdc_period_check = $(PYTHON) $(SCRIPTS)/check_sdc_period.py $(1) \
	$(foreach corner,$(VIEW_CORNERS),--liberty $(corner) $(call view_libs,$(corner))) \
	--netlist $(VIEWS)/misima_sync.v --limits $(2) --sta $(STA) --threads $(THREADS) --work $(3) --report $(4)

check_sdc: $(VIEWS)/MANIFEST.txt $(SCRIPTS)/check_sdc_views.py $(SCRIPTS)/check_sdc_period.py $(VIEW_LIMITS) \
		$(foreach case,$(SDC_CASES),$(VIEW_WORK)/ports_$(case)_source.txt $(VIEW_WORK)/ports_$(case)_handoff.txt)
	status=0; $(call sdc_check,$(VIEW_WORK),$(REPORTS)/views_sdc.txt) || status=1; \
	$(call sdc_period_check,$(sdc_cases),$(VIEW_LIMITS),$(VIEW_WORK)/sdc_period,$(REPORTS)/views_sdc_period.txt) \
		|| status=1; exit $$status

# Abstract against the reference abstract: outline, symmetry and every pin, obstructions left free
# $(1): abstract, $(2): reference, $(3): report
abstract_check = $(PYTHON) $(SCRIPTS)/check_abstract.py --lef $(1) --reference $(2) --report $(3)
reference_given = test -n "$(ABSTRACT_REFERENCE)" || { echo "check_abstract: ABSTRACT_REFERENCE is not set"; exit 1; }

check_abstract: $(VIEWS)/MANIFEST.txt $(SCRIPTS)/check_abstract.py $(ABSTRACT_REFERENCE)
	@$(reference_given)
	$(call abstract_check,$(VIEWS)/misima_sync.lef,$(ABSTRACT_REFERENCE),$(REPORTS)/views_abstract.txt)

# Pin plan against a reference abstract: names, sides, layers and the order along each edge, positions left free
# A build on another outline that must keep another build's pin plan names that build's abstract in PIN_PLAN_REFERENCE.
# $(1): abstract, $(2): reference, $(3): report
PIN_PLAN_REFERENCE ?=
pin_plan_check = $(PYTHON) $(SCRIPTS)/check_pin_plan.py --lef $(1) --reference $(2) --report $(3)
pin_plan_given = test -n "$(PIN_PLAN_REFERENCE)" || { echo "check_pin_plan: PIN_PLAN_REFERENCE is not set"; exit 1; }

check_pin_plan: $(VIEWS)/MANIFEST.txt $(SCRIPTS)/check_pin_plan.py $(SCRIPTS)/check_abstract.py $(PIN_PLAN_REFERENCE)
	@$(pin_plan_given)
	$(call pin_plan_check,$(VIEWS)/misima_sync.lef,$(PIN_PLAN_REFERENCE),$(REPORTS)/views_pin_plan.txt)

# Each check must fail on a view with one fault: a pin moved and the symmetry left out in the LEF, a setup value
# changed and the leakage left out in the Liberty, and one port budget changed in the constraints
FAULTS := $(VIEW_WORK)/fault

check_views_fault: $(VIEWS)/MANIFEST.txt $(BUILD)/final.def $(VIEW_WORK)/flat_ss.txt $(VIEW_WORK)/model_ss.txt \
		$(VIEW_WORK)/leakage_ss.txt $(VIEW_WORK)/ports_func_ss_source.txt
	@mkdir -p $(FAULTS)
	sed '/^  PIN in_data\[0\]$$/,/^  END in_data\[0\]$$/ s/RECT  0 46.56 0.3 46.584/RECT  0 47.04 0.3 47.064/' \
		$(VIEWS)/misima_sync.lef > $(FAULTS)/pin_moved.lef
	! cmp -s $(VIEWS)/misima_sync.lef $(FAULTS)/pin_moved.lef
	! $(PYTHON) $(SCRIPTS)/check_lef.py --lef $(FAULTS)/pin_moved.lef --def $(BUILD)/final.def \
		--kit-lef $(VIEW_LEFS) --report $(FAULTS)/lef.txt > $(FAULTS)/lef.log 2>&1
	grep '^FAIL every pin has the layout.s layers and shapes' $(FAULTS)/lef.txt
	grep 'in_data\[0\]: M4 (0.000 47.040 0.300 47.064) is in the LEF only' $(FAULTS)/lef.txt
	sed '/^  SYMMETRY /d' $(VIEWS)/misima_sync.lef > $(FAULTS)/symmetry_missing.lef
	! cmp -s $(VIEWS)/misima_sync.lef $(FAULTS)/symmetry_missing.lef
	! $(PYTHON) $(SCRIPTS)/check_lef.py --lef $(FAULTS)/symmetry_missing.lef --def $(BUILD)/final.def \
		--kit-lef $(VIEW_LEFS) --report $(FAULTS)/symmetry.txt > $(FAULTS)/symmetry.log 2>&1
	grep '^FAIL symmetry X Y .*(none given)' $(FAULTS)/symmetry.txt
	cp $(VIEWS)/misima_sync_ss.lib $(FAULTS)/setup_changed_ss.lib
	$(PYTHON) $(ROOT)/tests/faults/liberty_setup_changed.py --liberty $(FAULTS)/setup_changed_ss.lib
	! cmp -s $(VIEWS)/misima_sync_ss.lib $(FAULTS)/setup_changed_ss.lib
	SIDE=model VIEW_CORNER=ss LIBS="$(call view_libs,ss)" LIBERTY=$(FAULTS)/setup_changed_ss.lib \
		NETLIST=$(VIEWS)/misima_sync.v SDC=$(VIEW_SDC) WORK=$(FAULTS) TABLE=$(FAULTS)/model_ss.txt \
		$(call timing,$(SCRIPTS)/port_timing.tcl,port_timing_fault_ss)
	! $(call liberty_check,ss,$(FAULTS)/setup_changed_ss.lib,$(FAULTS)/model_ss.txt,$(FAULTS)/liberty.txt) \
		> $(FAULTS)/liberty.log 2>&1
	grep '^FAIL every port.s slack in the model is within' $(FAULTS)/liberty.txt
	grep 'rpt_ready max_rise' $(FAULTS)/liberty.txt
	sed '/^ *cell_leakage_power :/d' $(VIEWS)/misima_sync_ss.lib > $(FAULTS)/leakage_missing_ss.lib
	! cmp -s $(VIEWS)/misima_sync_ss.lib $(FAULTS)/leakage_missing_ss.lib
	! $(call liberty_check,ss,$(FAULTS)/leakage_missing_ss.lib,$(VIEW_WORK)/model_ss.txt,$(FAULTS)/leakage.txt) \
		> $(FAULTS)/leakage.log 2>&1
	grep '^FAIL the cell gives cell_leakage_power' $(FAULTS)/leakage.txt
	cp $(VIEWS)/func_ss.sdc $(FAULTS)/func_ss.sdc
	$(PYTHON) $(ROOT)/tests/faults/sdc_budget_changed.py --sdc $(FAULTS)/func_ss.sdc
	! cmp -s $(VIEWS)/func_ss.sdc $(FAULTS)/func_ss.sdc
	$(call sdc_timing,$(FAULTS)/func_ss.sdc,ss,$(FAULTS)/ports_func_ss_handoff.txt,port_slack_fault_func_ss)
	! $(PYTHON) $(SCRIPTS)/check_sdc_views.py --case func ss $(FAULTS)/func_ss.sdc \
		$(VIEW_WORK)/ports_func_ss_source.txt $(FAULTS)/ports_func_ss_handoff.txt --report $(FAULTS)/sdc.txt \
		> $(FAULTS)/sdc.log 2>&1
	grep '^FAIL func SS: every port.s slack under the handed-off constraints' $(FAULTS)/sdc.txt
	grep 'rpt_ready setup' $(FAULTS)/sdc.txt

# The period check must pass on the functional constraints at SS against the views' own limits and fail against
# the limits of the other speed grade, whose period differs
SPEED_GRADE_LIMITS := $(ROOT)/signoff/misima_sync.limits.toml $(ROOT)/signoff/misima_sync_1ghz.limits.toml
PERIOD_FAULT_LIMITS ?= $(firstword $(foreach file,$(SPEED_GRADE_LIMITS),\
	$(if $(filter $(notdir $(file)),$(notdir $(VIEW_LIMITS))),,$(file))))

check_sdc_period_fault: $(VIEWS)/MANIFEST.txt $(SCRIPTS)/check_sdc_period.py $(VIEW_LIMITS) $(PERIOD_FAULT_LIMITS) \
		| $(VIEW_LIBS)
	@mkdir -p $(FAULTS)
	$(call sdc_period_check,--case func ss $(VIEWS)/func_ss.sdc,$(VIEW_LIMITS),$(FAULTS)/sdc_period,\
		$(FAULTS)/sdc_period_own.txt) > $(FAULTS)/sdc_period_own.log 2>&1
	! $(call sdc_period_check,--case func ss $(VIEWS)/func_ss.sdc,$(PERIOD_FAULT_LIMITS),$(FAULTS)/sdc_period,\
		$(FAULTS)/sdc_period.txt) > $(FAULTS)/sdc_period.log 2>&1
	grep '^FAIL func SS: clk period in func_ss.sdc is [0-9.]* ps, in $(notdir $(PERIOD_FAULT_LIMITS)) ' \
		$(FAULTS)/sdc_period.txt

# The abstract check must pass on a copy without obstructions and fail on one pin moved and on two pins swapped
check_abstract_fault: $(VIEWS)/MANIFEST.txt $(SCRIPTS)/check_abstract.py
	@mkdir -p $(FAULTS)
	sed '/^  OBS$$/,/^END misima_sync$$/ {/^ *RECT /d}' $(VIEWS)/misima_sync.lef > $(FAULTS)/obs_removed.lef
	! cmp -s $(VIEWS)/misima_sync.lef $(FAULTS)/obs_removed.lef
	$(call abstract_check,$(FAULTS)/obs_removed.lef,$(VIEWS)/misima_sync.lef,$(FAULTS)/abstract_obs.txt) \
		> $(FAULTS)/abstract_obs.log 2>&1
	cp $(VIEWS)/misima_sync.lef $(FAULTS)/abstract_pin_moved.lef
	$(PYTHON) $(ROOT)/tests/faults/lef_pin_moved.py --lef $(FAULTS)/abstract_pin_moved.lef
	! $(call abstract_check,$(FAULTS)/abstract_pin_moved.lef,$(VIEWS)/misima_sync.lef,$(FAULTS)/abstract_pin.txt) \
		> $(FAULTS)/abstract_pin.log 2>&1
	grep '^FAIL every pin has the reference.s port shapes' $(FAULTS)/abstract_pin.txt
	grep 'in_data\[0\]: M4 RECT (.*) is in the LEF only' $(FAULTS)/abstract_pin.txt
	awk '/^  PIN in_data\[0\]$$/ {held = 1} \
		held {text = text $$0 "\n"; if ($$0 ~ /^  END in_data\[0\]$$/) held = 0; next} \
		{print} /^  END in_data\[10\]$$/ {printf "%s", text}' $(VIEWS)/misima_sync.lef > $(FAULTS)/pins_swapped.lef
	! $(call abstract_check,$(FAULTS)/pins_swapped.lef,$(VIEWS)/misima_sync.lef,$(FAULTS)/abstract_order.txt) \
		> $(FAULTS)/abstract_order.log 2>&1
	grep '^FAIL the pins are in the reference.s order' $(FAULTS)/abstract_order.txt

# The pin plan check must pass on the abstract against itself, and fail on two adjacent west pins swapped and on one
# west pin moved to the east edge
check_pin_plan_fault: $(VIEWS)/MANIFEST.txt $(SCRIPTS)/check_pin_plan.py $(SCRIPTS)/check_abstract.py
	@mkdir -p $(FAULTS)
	$(call pin_plan_check,$(VIEWS)/misima_sync.lef,$(VIEWS)/misima_sync.lef,$(FAULTS)/pin_plan_own.txt) \
		> $(FAULTS)/pin_plan_own.log 2>&1
	cp $(VIEWS)/misima_sync.lef $(FAULTS)/pin_plan_swapped.lef
	$(PYTHON) $(ROOT)/tests/faults/lef_pins_swapped.py --lef $(FAULTS)/pin_plan_swapped.lef
	! cmp -s $(VIEWS)/misima_sync.lef $(FAULTS)/pin_plan_swapped.lef
	! $(call pin_plan_check,$(FAULTS)/pin_plan_swapped.lef,$(VIEWS)/misima_sync.lef,$(FAULTS)/pin_plan_swapped.txt) \
		> $(FAULTS)/pin_plan_swapped.log 2>&1
	grep '^ok   every pin is on the reference.s side and layers' $(FAULTS)/pin_plan_swapped.txt
	grep '^FAIL the [0-9]* west pins are in the reference.s order, south to north' $(FAULTS)/pin_plan_swapped.txt
	grep 'west pin [0-9]* from the south: in_data\[1\] in the LEF, in_data\[0\] in the reference' \
		$(FAULTS)/pin_plan_swapped.txt
	cp $(VIEWS)/misima_sync.lef $(FAULTS)/pin_plan_side.lef
	$(PYTHON) $(ROOT)/tests/faults/lef_pin_side.py --lef $(FAULTS)/pin_plan_side.lef
	! cmp -s $(VIEWS)/misima_sync.lef $(FAULTS)/pin_plan_side.lef
	! $(call pin_plan_check,$(FAULTS)/pin_plan_side.lef,$(VIEWS)/misima_sync.lef,$(FAULTS)/pin_plan_side.txt) \
		> $(FAULTS)/pin_plan_side.log 2>&1
	grep '^FAIL every pin is on the reference.s side and layers' $(FAULTS)/pin_plan_side.txt
	grep 'in_valid: east M4 in the LEF, west M4 in the reference' $(FAULTS)/pin_plan_side.txt

# Small picture of the routed layout for the README
layout_picture: $(BUILD)/$(FINAL).odb $(SCRIPTS)/routed_picture.tcl
	rm -f $(ROOT)/doc/misima_sync_layout.png
	DEF=$(BUILD)/$(FINAL).def IMAGE=$(ROOT)/doc/misima_sync_layout.png WIDTH=900 \
		$(call picture,$(SCRIPTS)/routed_picture.tcl)
	test -s $(ROOT)/doc/misima_sync_layout.png

# Small picture of the placed design for the run records
placed_picture: $(BUILD)/7_detail.odb $(FLOW)/picture.tcl
	rm -f $(ROOT)/doc/misima_sync_placed.png
	DEF=$(BUILD)/7_detail.def IMAGE=$(ROOT)/doc/misima_sync_placed.png WIDTH=900 $(call picture,$(FLOW)/picture.tcl)
	test -s $(ROOT)/doc/misima_sync_placed.png

# The view checks again on the views as they stand, for a copy of the build with other file dates
.PHONY: recheck-lef recheck-liberty recheck-sdc recheck-reference-abstract recheck-pin-plan

recheck-lef:
	@$(call present,$(VIEWS)/misima_sync.lef $(BUILD)/final.def)
	@mkdir -p $(RECHECK)
	$(PYTHON) $(SCRIPTS)/check_lef.py --lef $(VIEWS)/misima_sync.lef --def $(BUILD)/final.def \
		--kit-lef $(VIEW_LEFS) --report $(RECHECK)/views_lef.txt

recheck-liberty: | $(VIEW_LIBS)
	@$(call present,$(VIEWS)/misima_sync.v $(VIEW_SDC) $(BUILD)/final.def $(foreach corner,$(VIEW_CORNERS),\
		$(VIEWS)/misima_sync_$(corner).lib $(VIEW_WORK)/flat_$(corner).txt $(VIEW_WORK)/leakage_$(corner).txt))
	@mkdir -p $(RECHECK) $(LOGS)
	status=0; $(foreach corner,$(VIEW_CORNERS),SIDE=model VIEW_CORNER=$(corner) LIBS="$(call view_libs,$(corner))" \
		LIBERTY=$(VIEWS)/misima_sync_$(corner).lib NETLIST=$(VIEWS)/misima_sync.v SDC=$(VIEW_SDC) WORK=$(RECHECK) \
		TABLE=$(RECHECK)/model_$(corner).txt $(call timing,$(SCRIPTS)/port_timing.tcl,recheck_port_timing_$(corner)) \
		&& $(call liberty_check,$(corner),$(VIEWS)/misima_sync_$(corner).lib,$(RECHECK)/model_$(corner).txt,\
		$(RECHECK)/views_liberty_$(corner).txt) || status=1;) exit $$status

recheck-sdc: | $(VIEW_LIBS)
	@$(call present,$(VIEWS)/misima_sync.v $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_LIMITS) \
		$(foreach case,$(SDC_CASES),$(VIEW_WORK)/ports_$(case)_source.txt))
	@mkdir -p $(RECHECK) $(LOGS)
	$(foreach case,$(SDC_CASES),\
		$(call sdc_timing,$(VIEWS)/$(case).sdc,$(call corner_of,$(case)),$(RECHECK)/ports_$(case)_handoff.txt,recheck_$(case));)
	status=0; $(call sdc_check,$(RECHECK),$(RECHECK)/views_sdc.txt) || status=1; \
	$(call sdc_period_check,$(sdc_cases),$(VIEW_LIMITS),$(RECHECK)/sdc_period,$(RECHECK)/views_sdc_period.txt) \
		|| status=1; exit $$status

recheck-reference-abstract:
	@$(reference_given)
	@$(call present,$(VIEWS)/misima_sync.lef $(ABSTRACT_REFERENCE))
	@mkdir -p $(RECHECK)
	$(call abstract_check,$(VIEWS)/misima_sync.lef,$(ABSTRACT_REFERENCE),$(RECHECK)/views_abstract.txt)

recheck-pin-plan:
	@$(pin_plan_given)
	@$(call present,$(VIEWS)/misima_sync.lef $(PIN_PLAN_REFERENCE))
	@mkdir -p $(RECHECK)
	$(call pin_plan_check,$(VIEWS)/misima_sync.lef,$(PIN_PLAN_REFERENCE),$(RECHECK)/views_pin_plan.txt)

# The platform's DRC deck on the die windows that sign-off's drc check never draws
DECK := $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_WINDOWS := $(FLOW)/drc_windows.txt
DRC_STOCK := $(FLOW)/drc_stock_rules.txt
DRC_JOBS ?= 8
# Columns and rows of the drc check's window grid, which follow the die
DRC_GRID ?= 16x11
drc_windows = $(PYTHON) $(SCRIPTS)/drc_windows.py --gds $(BUILD)/misima_sync.gds --deck $(DECK) \
	--windows $(DRC_WINDOWS) --stock $(DRC_STOCK) --jobs $(DRC_JOBS) --grid $(DRC_GRID) --work $(1) --report $(2)

.PHONY: check_drc_windows recheck-drc-windows

check_drc_windows: $(REPORTS)/drc_windows.txt

$(REPORTS)/drc_windows.txt: $(BUILD)/misima_sync.gds $(SCRIPTS)/drc_windows.py $(DRC_WINDOWS) $(DRC_STOCK)
	$(call drc_windows,$(BUILD)/drc_windows,$(BUILD)/drc_windows.txt)
	mv $(BUILD)/drc_windows.txt $@

recheck-drc-windows:
	@$(call present,$(BUILD)/misima_sync.gds)
	@mkdir -p $(RECHECK)
	$(call drc_windows,$(RECHECK)/drc_windows,$(RECHECK)/drc_windows.txt)
