# Tool commands of the project's own checks

SIM ?= poppy
PNR ?= laypnr

# $(call four_state_sim,SOURCES,TOP,FOLDER,THREADS): compile and run in four states, every
# register starting unknown; the log is FOLDER/sim.log and the status the simulator's
four_state_sim = mkdir -p $(3) && $(SIM) sim --timescale 1ns/1ps --top $(2) --build-threads $(4) --threads $(4) \
	--cache $(3)/cache $(1) > $(3)/sim.log 2>&1

# $(call scan_shift_sim,THREADS): a command for scripts/scan_shift.py, which fills in
# {files}, {top} and {folder}; cell timing is off, so the shift runs on the models' own delays
scan_shift_sim = $(SIM) sim --timescale 1ns/1ps -nospecify --top {top} --build-threads $(1) --threads $(1) \
	--cache {folder}/cache {files}

# $(call flat_timer,THREADS): runs an OpenSTA script on netlists and parasitics
flat_timer = $(PNR) -threads $(1) -no_splash -exit
