# ============================================================================
# simulation.mk     Simulator command lines for gate-level checks
# ============================================================================

SIMULATION_THREADS ?= 2

# Gate-level run in four states from unknown registers, with the cell
# models' specify blocks off. {files} and {top} are filled in by the check
# scripts, which add plusargs.
SIMULATE_GATES = $(SIMULATOR) sim -f {files} --top {top} -nospecify \
                 --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS)
