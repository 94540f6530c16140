# Tool commands for the Makefile. Only this folder names the tools.

CPUS ?= 0-7
THREADS ?= 8
PIN = taskset -c $(CPUS)

# synthesis: tools/synth.tcl OUT_DIR SDC RTL..
SYNTHESIZE = SYNTH_THREADS=$(THREADS) $(PIN) gatesyn tools/synth.tcl

# layout: one flow/ stage script a call
LAYOUT = $(PIN) laypnr -exit -no_splash -threads $(THREADS)

# equivalence: tools/eqcheck.sh RUN_DIR SYNTH_NETLIST STAGES NETLIST RTL..
EQUIVALENCE = EQ_CPUS=$(CPUS) tools/eqcheck.sh

# simulation, four-state
SIMULATE = poppy sim

# log checks of the flow's own messages
CHECK_LOGS = python3 tools/check_logs.py

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

.PHONY: tool-versions
tool-versions:
	@$(TOOL_VERSIONS)
