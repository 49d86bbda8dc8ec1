# Simulator command for the testbench (four-state, compiles and runs in one call)
SIM_RUN = poppy sim --threads 4
SIM_CACHE = --cache
SIM_SEED = --seed
