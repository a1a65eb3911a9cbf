# Simulator commands of the testbench runs

# Design tools that the build needs on the path
DESIGN_TOOLS := gatesyn laypnr eqcheck poppy verilator openroad sby signoff

POPPY ?= poppy
VERILATOR ?= verilator
ICG_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(1) file list, $(2) build folder
define sim_build_verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1 -j $(SIM_THREADS) \
		-f $(1) --top-module misima_sync_tb -Mdir $(2)/obj -o misima_sync_tb > $(2)/build.log 2>&1 \
		|| { tail -30 $(2)/build.log; exit 1; }
endef

# $(1) build folder, $(2) plusargs
sim_run_verilator = $(1)/obj/misima_sync_tb $(2) +period_ns=1.111

# $(1) file list, $(2) plusargs, $(3) seed
sim_run_fourstate = $(POPPY) sim -f $(1) --top misima_sync_tb --seed $(3) $(2) +period_ns=1.111
