# ===========================================================================
# sim.mk  simulator commands of the own checks
# ===========================================================================

# ---------------------------------------------------------------------------
# Four-state simulation
# ---------------------------------------------------------------------------

# Compiles and runs a file list at once, in four states
SIM_CMD         = poppy sim --threads $(THREADS) --seed 1

# ---------------------------------------------------------------------------
# Two-state simulation of netlists
# ---------------------------------------------------------------------------

# Netlists start from a random state of their flops and memories, as
# silicon does after power-up
GATE_SIM_CMD    = poppy sim --threads $(THREADS) --seed 1 --two-state=random:1 --two-state-module mws_top
