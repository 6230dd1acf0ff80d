# four-state simulation for the project's own checks
SIM_THREADS ?= 4
SIM_TIMEOUT_S ?= 1800
SIM_SEED ?= 1

# file list, top modules, more options; registers start unknown
sim_run = timeout $(SIM_TIMEOUT_S) poppy sim -f $(1) $(addprefix --top ,$(2)) --threads $(SIM_THREADS) \
    --build-threads $(SIM_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps -DFUNCTIONAL $(3)
