# ===========================================================================
# sim.mk  simulator commands of the own checks
# ===========================================================================

# ---------------------------------------------------------------------------
# Four-state simulation
# ---------------------------------------------------------------------------

# Compiles and runs a file list at once, in four states
SIM_CMD         = poppy sim --threads $(THREADS) --seed 1

# Unpacked arrays are left out of a dump unless asked for
SIM_DUMP_ARRAYS = +vcd_arrays
