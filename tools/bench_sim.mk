# Simulator command of the testbench runs

SIM ?= poppy

# $(call bench_sim,FILE_LIST,TOP,LOG,THREADS,PLUSARGS,CACHE): compile and run the testbench in
# four states; the status is the simulator's, which is 1 on $error
bench_sim = mkdir -p $(dir $(3)) $(6) && $(SIM) sim --timescale 1ns/1ps --top $(2) --build-threads $(4) \
	--threads $(4) --cache $(6) -f $(1) $(5) > $(3) 2>&1

# $(call bench_sim_random,FILE_LIST,TOP,LOG,THREADS,PLUSARGS,CACHE,SEED,MODULE): the same, with MODULE
# and everything below it in two states from a random start drawn with SEED
bench_sim_random = mkdir -p $(dir $(3)) $(6) && $(SIM) sim --timescale 1ns/1ps --top $(2) --build-threads $(4) \
	--threads $(4) --cache $(6) --two-state=random:$(7) --two-state-module $(8) -f $(1) $(5) > $(3) 2>&1
