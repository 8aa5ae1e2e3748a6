# SIMULATION

SIM_VERSION := $(shell poppy --version 2>&1)

# Four-state runs of the scan shift and reset checks, on the RTL and on netlists. Every register starts at X and
# the kit's cells run without their specify blocks.
SIM_FOUR_STATE = poppy sim -nospecify --seed 1 --threads $(THREADS) --build-threads $(THREADS)
