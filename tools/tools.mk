# Tool commands

# Pin every tool to eight threads, the count at which the recorded runs were made
THREADS ?= 8

# Synthesis
SYNTH = gatesyn tools/synth.tcl
SYNTH_EFFORT ?= 3

# Layout
# The hooks wrap the commands of the layout tool's own that the stages use.
PNR = laypnr -threads $(THREADS) -no_splash -exit
PNR_HOOKS = tools/layout_hooks.tcl

# Simulation
# The RTL places a few kit cells, whose models come from the platform and run
# without their timing checks.
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_BASE = poppy sim --threads $(THREADS) --cache $(SIM_CACHE) --timescale $(SIM_TIMESCALE) -nospecify
SIM = $(SIM_BASE) \
	-v $(CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_TOP = --top

# Runs that start some domains from unknown state on purpose leave the
# RTL's assertions out, since those domains never see a reset.
SIM_NO_ASSERT = --no-assert

# Equivalence
EQUIV = tools/eqcheck.sh
