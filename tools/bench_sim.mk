# Simulator command of the testbench runs

SIM ?= poppy

# $(call bench_sim,FILE_LIST,TOP,LOG,THREADS,PLUSARGS,CACHE): compile and run the testbench in
# four states; the status is the simulator's, which is 1 on $error
bench_sim = mkdir -p $(dir $(3)) $(6) && $(SIM) sim --timescale 1ns/1ps --top $(2) --build-threads $(4) \
	--threads $(4) --cache $(6) -f $(1) $(5) > $(3) 2>&1
