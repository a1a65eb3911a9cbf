# Tools of the back end: clock tree to GDS, and the project's own checks

SIMULATOR := poppy

# One layout run of a script outside flow/
# $(1): script, $(2): log name
layout_script = $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(THREADS) -log $(LOGS)/$(2).log $(1)

# Four-state simulation of a file list, run where the list lies
# $(1): file list, $(2): top module, $(3): log file
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --threads $(THREADS) -nospecify --seed 1 2>&1 | tee $(3)
