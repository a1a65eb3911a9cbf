# Tools of the layout flow

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff

TOOLS := $(ROOT)/tools

# Flops without a scan twin, latches, and the scan flops that layout puts in
DONT_USE := DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF*

# Synthesis by script; the run record turns a failed constraint into a failed run
# $(1): output folder
synthesize = $(SYNTH_TOOL) --run-record $(1)/synth.run.json $(TOOLS)/synth.tcl 2>&1 | tee $(1)/synth.log

# Elaboration of the source against the cell and macro libraries
# $(1): output file
elaborate = cd $(ROOT) && $(SYNTH_TOOL) elab --top misima_sync -G LANES=$(LANES) \
	$(foreach file,$(LIBS_SS) $(LIBS_MACRO),--lib $(file)) -o $(1) -f $(RTL_LIST)

# One layout stage
# $(1): stage script, $(2): log name
layout = $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(THREADS) -log $(LOGS)/$(2).log $(FLOW)/$(1).tcl

# Open tools for pictures and checks of DEF files
# $(1): script
openroad = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(1)

# Pictures with highlights need the viewer, drawn off screen. The viewer stays open after a script error, so
# the run is timed out.
# $(1): script, which ends in exit
picture = QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD) -gui -no_init -no_splash -threads $(THREADS) $(1)

# Equivalence of the placed netlist with the source, scan shift held off and scan outputs removed
# $(1): folder of the check, which must be a real path
reference = cd $(ROOT) && $(SYNTH_TOOL) ref --top misima_sync -G LANES=$(LANES) --threads $(THREADS) \
	$(foreach file,$(LIBS_SS) $(LIBS_MACRO),--lib $(file)) --remove-port scan_out \
	--findings $(1)/in/ref.findings -o $(1)/in/ref.v -f $(RTL_LIST)
strip_scan_out = sed -f $(TOOLS)/strip_scan_out.sed
equivalence_job = sed -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach file,$(LIBS_SS) $(LIBS_MACRO),'$(file)'))|" \
	-e 's|@THREADS@|$(THREADS)|' $(TOOLS)/equivalence.yaml
equivalence = cd $(1) && $(EQUIV_TOOL) --config job.yaml

empty :=
space := $(empty) $(empty)
comma := ,

# One layout run of a script, with its log where the caller says
# $(1): script, $(2): log file
layout_logged = $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1)
