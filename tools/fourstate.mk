# Four-state netlist simulation: the kit's own cell models, no specify paths or timing checks,
# so the run starts from X and shows only what the logic resolves.
FOURSTATE_SIM = $(PIN) poppy sim --threads $(THREADS) -nospecify +notimingchecks --top fourstate_tb

# include folder of the generated clock gate list
FOURSTATE_INCLUDE = +incdir+$(1)
