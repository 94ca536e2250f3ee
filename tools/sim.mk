# Four-state simulator

SIM_4STATE_THREADS ?= 1
SIM_4STATE_BUILD_THREADS ?= 1

# Compile and run one run of a testbench in four states, keeping the compiled
# work in a cache folder so that later runs start at once
# $(call sim_four_state,TOP,CACHE_DIR,SOURCES)
sim_four_state = $(SIMULATOR) sim --top $(1) --timescale 1ns/1ps --threads $(SIM_4STATE_THREADS) \
    --build-threads $(SIM_4STATE_BUILD_THREADS) --cache $(2) $(3)

# Run a netlist of the kit's cells in four states from X, with the cells'
# timing paths and checks off
# $(call sim_netlist,TOP,CACHE_DIR,SOURCES)
sim_netlist = $(SIMULATOR) sim --top $(1) --timescale 1ns/1ps -nospecify --threads $(SIM_4STATE_THREADS) \
    --build-threads $(SIM_4STATE_BUILD_THREADS) --cache $(2) $(3)
