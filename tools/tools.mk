# Tools of the flow, included by the Makefile

THREADS ?= 4

# Synthesis
# tools/synth.tcl takes its settings from the SYNTH_* variables of the environment.
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route
# A stage script runs in batch; its log goes beside the database it writes.
PLACE_ROUTE = laypnr -no_init -no_splash -threads $(THREADS) -exit

# Simulation
SIMULATE = poppy sim

# Equivalence
EQUIVALENCE = tools/eqcheck/run

# Log checks
# Messages of the layout tool that fail the CI flow, read by scripts/check_logs.
LOG_MESSAGES = tools/log_checks.txt

# Versions, for tools/README.rst
TOOL_VERSIONS = gatesyn --version && laypnr --version && poppy --version && eqcheck --version
