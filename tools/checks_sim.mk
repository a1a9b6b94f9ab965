# Simulator command of the project's own checks

SIM ?= poppy

# $(call four_state_sim,SOURCES,TOP,FOLDER,THREADS): compile and run in four states, every
# register starting unknown; the log is FOLDER/sim.log and the status the simulator's
four_state_sim = mkdir -p $(3) && $(SIM) sim --timescale 1ns/1ps --top $(2) --build-threads $(4) --threads $(4) \
	--cache $(3)/cache $(1) > $(3)/sim.log 2>&1
