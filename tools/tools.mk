# Tool command lines, included by the Makefile

SYNTH_THREADS ?= 4
PNR_THREADS ?= 8
SIM_THREADS ?= 4
EQUIV_THREADS ?= 4

# Synthesis, by our script: $(SYNTH) RTL_FILES..
SYNTH = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Synthesis of a layout patch: $(SYNTH_PATCH) SOURCE SDC NETLIST
SYNTH_PATCH = gatesyn tools/synth_patch.tcl

# Place and route, one stage script a call: $(PNR) flow/STAGE.tcl
# The signed-off layouts were made with 8 threads, the default. A clean
# checkout at 4 threads gave the same DEF for run R3, but the router does
# not promise that, so CI and make signoff keep to the same count.
# Stage scripts take their thread count from THREADS.
PNR = THREADS=$(PNR_THREADS) laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

# Equivalence with the RTL: $(EQUIV) NETLIST
EQUIV = EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv.sh

# Testbench, built as sign-off builds it: split functions and -O1, without
# which the C++ compile of the whole block takes over half an hour
SIM_BUILD = verilator --binary --timing -Wno-fatal -j $(SIM_THREADS) -DFUNCTIONAL \
  --x-initial unique --x-assign unique --output-groups $(SIM_THREADS) --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE="

# Four-state simulation: $(SIM4) -f FILES.f --top TOP --seed N
SIM4 = poppy sim

# Four-state simulation of a netlist with the kit's cell models, whose
# timing checks and path delays are left out: $(SIM4_GATES) FILES.. --top TOP
SIM4_GATES = poppy sim -nospecify

# Lint with the team's rules, then with the simulator's
# Cell and SRAM models are read as trusted files.
LINT_RTL = gatesyn lint --rules chip --portable --top $(TOP) $(addprefix --ours ,$(MODELS))
LINT_SIM = verilator --lint-only -DFUNCTIONAL --top-module $(TOP)

# The release 1.2 timing ECO, at a thread count of its own so that both
# revisions run side by side on the machine's cores
PNR_ECO_THREADS ?= 4
PNR_ECO = THREADS=$(PNR_ECO_THREADS) laypnr -exit -no_init -no_splash -threads $(PNR_ECO_THREADS)

# Parasitics as sign-off extracts them: $(EXTRACT) flow/extract.tcl
# The router's own extraction reads 3 to 6% more capacitance, so this step
# runs in OpenROAD, as sign-off's does.
EXTRACT = openroad -no_splash -no_init -threads 1 -exit
EXTRACT_VERSION := $(shell openroad -version 2>/dev/null)
