# Simulator for the scan shift run. The cell models come from Liberty and have no timing, so the
# SRAM models' own timing checks are switched off.
SCAN_SHIFT_SIM = $(PIN) poppy sim --threads $(THREADS) +notimingchecks
