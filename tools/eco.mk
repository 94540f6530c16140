# Tool commands of the respin's steps, for eco/respin.mk. Runs are pinned to four cores.

ECO_CPUS ?= 12-15
ECO_PIN = taskset -c $(ECO_CPUS)

# synthesis of the patched RTL: tools/synth.tcl OUT_DIR SDC RTL..
RESPIN_SYNTHESIZE = SYNTH_THREADS=4 $(ECO_PIN) gatesyn tools/synth.tcl

# the layout script on the routed base database
RESPIN_LAYOUT = $(ECO_PIN) laypnr -exit -no_splash -threads 4

# equivalence of the respin netlist with the patched RTL: RUN_DIR NETLIST STAGES RTL..
RESPIN_EQUIV = ECO_CPUS=$(ECO_CPUS) ECO_THREADS=4 tools/eco_equiv.sh

# respin testbench, four-state, with the kit's models; the SRAM models' timing checks are off
ECO_SIM_THREADS ?= 4
RESPIN_SIMULATE = $(ECO_PIN) poppy sim --threads $(ECO_SIM_THREADS) +notimingchecks --top mortirolo_bpc_tb -f

# scan shift of the respin netlist in its new chain order
RESPIN_SCAN_SIM = $(ECO_PIN) poppy sim --threads 4 +notimingchecks

# verdicts of the equivalence reports: REPORT.json..; exit 0 of the checker alone passes
RESPIN_VERDICT = python3 tools/equiv_verdict.py
