# Project checks

-include tools/checks_sim.mk

PYTHON ?= python3
SLICE ?= build/ixc_slice
TOP ?= build/homam_ixc
CHECK_THREADS ?= 2
CHECKS := build/checks
CHECK_OPENROAD := openroad -threads $(CHECK_THREADS) -no_splash -exit
CHECK_TIMER := $(if $(flat_timer),$(call flat_timer,$(CHECK_THREADS)),sta -threads $(CHECK_THREADS) -no_splash -exit)
SCAN_SIMULATOR := $(if $(scan_shift_sim),--simulator '$(call scan_shift_sim,$(CHECK_THREADS))')

# Inputs: the handed-over layouts and the sign-off runs' netlists and parasitics
SLICE_FINAL ?= $(SLICE)/final
TOP_FINAL ?= $(TOP)/final
SLICE_SIGNOFF ?= build/signoff/ixc_slice
TOP_SIGNOFF ?= build/signoff/homam_ixc
SLICE_SYNTH_NETLIST ?= $(SLICE)/synth/ixc_slice.v
SLICE_FINAL_DEF ?= $(SLICE_FINAL)/ixc_slice.def
TOP_FINAL_DEF ?= $(TOP_FINAL)/homam_ixc.def
SLICE_FINAL_LEF ?= $(SLICE_FINAL)/ixc_slice.lef
SLICE_FINAL_LIB ?= $(SLICE_FINAL)/ixc_slice_SS.lib
SLICE_FINAL_NETLIST ?= $(SLICE_SIGNOFF)/layout/final.v
TOP_FINAL_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
SLICE_CHAINS ?= $(SLICE)/place/scan_chains.txt
TOP_CHAINS ?= $(TOP)/place/scan_chains.txt
MACRO_MODELS := $(wildcard macros/models/*.v)
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECK_TOP_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Clock limits
# The slice's tree is planned at 240 ps of insertion delay at SS, the mean of
# its first routed tree (228 to 254 ps on extracted wires), and the top gives
# clk to each slice pin that much ahead of its own registers. The mean may
# stray 25 ps from that plan. Skew may take 50 ps at either level, under 5% of
# the core period, and 75 ps flat, since the slice pins' alignment adds its
# tolerance.
SLICE_INSERTION_PS := 240
INSERTION_TOLERANCE_PS := 25
LEVEL_SKEW_PS := 50
FLAT_SKEW_PS := 75

.PHONY: checks check-slvt check-utilization check-clock check-clock-slice check-clock-top flat-timing \
	scan-shift scan-shift-slice scan-shift-top four-state check-taps test-checks

checks: check-slvt check-utilization check-clock flat-timing scan-shift four-state check-taps

# Tap limit
# Taps stand 25 um apart in each row, staggered between rows, so every cell
# should find one within 30 um on each of its two wells, short rows included.
TAPS_REACH_UM := 30

# Placement and tap reach of each level, in place of sign-off's placement check
# on the top, which stops on that die
check-taps:
	@mkdir -p $(CHECKS)
	TAPS_DEF=$(SLICE_FINAL_DEF) TAPS_REACH_UM=$(TAPS_REACH_UM) \
		$(CHECK_OPENROAD) scripts/check_taps.tcl > $(CHECKS)/taps_slice.log 2>&1; status=$$?; \
		grep -E '^(taps|PASS|FAIL)' $(CHECKS)/taps_slice.log; exit $$status
	TAPS_DEF=$(TOP_FINAL_DEF) TAPS_REACH_UM=$(TAPS_REACH_UM) TAPS_BLOCK_LEFS=$(SLICE_FINAL_LEF) \
		$(CHECK_OPENROAD) scripts/check_taps.tcl > $(CHECKS)/taps_top.log 2>&1; status=$$?; \
		grep -E '^(taps|PASS|FAIL)' $(CHECKS)/taps_top.log; exit $$status

# SLVT share of each level's cells
check-slvt:
	$(PYTHON) scripts/check_slvt.py $(SLICE_FINAL_DEF)
	$(PYTHON) scripts/check_slvt.py $(TOP_FINAL_DEF)

# Slice utilization at the floorplan, against the 52% target
# A miss passes only while signoff/pending lists it under UTIL_PENDING_KEY with
# the measured figure.
UTIL_PENDING_KEY ?= ixc_slice_utilization

check-utilization:
	@mkdir -p $(CHECKS)
	UTIL_DEF=$(SLICE)/floorplan/ixc_slice.def UTIL_NETLIST=$(SLICE_SYNTH_NETLIST) \
		UTIL_KEPT_FLOORPLAN=$(UTIL_KEPT_FLOORPLAN) UTIL_PENDING_KEY=$(UTIL_PENDING_KEY) \
		$(CHECK_OPENROAD) scripts/check_utilization.tcl > $(CHECKS)/utilization.log 2>&1; status=$$?; \
		grep -E '^(utilization|PASS|OPEN|FAIL)' $(CHECKS)/utilization.log; exit $$status

# Clock skew and insertion delay of each level
check-clock: check-clock-slice check-clock-top

check-clock-slice:
	@mkdir -p $(CHECKS)
	CLOCK_LEVEL=ixc_slice CLOCK_DEF=$(SLICE_FINAL_DEF) CLOCK_MAX_SKEW_PS=$(LEVEL_SKEW_PS) CLOCK_OUT=$(CHECKS)/clock \
		CLOCK_LATENCY_PS=$(SLICE_INSERTION_PS) CLOCK_LATENCY_TOLERANCE_PS=$(INSERTION_TOLERANCE_PS) \
		$(CHECK_OPENROAD) scripts/check_clock.tcl > $(CHECKS)/clock_slice.log 2>&1; status=$$?; \
		grep -E '^(clock|PASS|FAIL)' $(CHECKS)/clock_slice.log; exit $$status

check-clock-top:
	@mkdir -p $(CHECKS)
	CLOCK_LEVEL=homam_ixc CLOCK_DEF=$(TOP_FINAL_DEF) CLOCK_MAX_SKEW_PS=$(LEVEL_SKEW_PS) CLOCK_OUT=$(CHECKS)/clock \
		CLOCK_LATENCY_TOLERANCE_PS=$(INSERTION_TOLERANCE_PS) CLOCK_BLOCK_MASTER=ixc_slice \
		CLOCK_BLOCK_LEF=$(SLICE_FINAL_LEF) CLOCK_BLOCK_LIB=$(SLICE_FINAL_LIB) CLOCK_BLOCK_LATENCY_PS=$(SLICE_INSERTION_PS) \
		$(CHECK_OPENROAD) scripts/check_clock.tcl > $(CHECKS)/clock_top.log 2>&1; status=$$?; \
		grep -E '^(clock|PASS|FAIL)' $(CHECKS)/clock_top.log; exit $$status

# Flat timing of the top with its eight slices, one mode and corner a session:
# setup at SS, hold at FF
FLAT_RUNS := func-SS shift-SS func-FF shift-FF
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing-%:
	@mkdir -p $(CHECKS)/flat
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_MAX_SKEW_PS=$(FLAT_SKEW_PS) \
		FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(word 2,$(subst -, ,$*)).spef \
		FLAT_BLOCK_NETLIST=$(SLICE_FINAL_NETLIST) FLAT_BLOCK_SPEF=$(SLICE_SIGNOFF)/parasitics/$(word 2,$(subst -, ,$*)).spef \
		$(CHECK_TIMER) scripts/flat_timing.tcl > $(CHECKS)/flat/$*.log 2>&1; status=$$?; \
		grep -E '^(flat_timing|clock|PASS|FAIL)' $(CHECKS)/flat/$*.log; exit $$status

# Scan shift through every chain of the stitched netlists
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	$(PYTHON) scripts/scan_shift.py --top ixc_slice --netlist $(SLICE_FINAL_NETLIST) --chains 4 \
		$(if $(wildcard $(SLICE_CHAINS)),--record $(SLICE_CHAINS)) $(addprefix --models ,$(MACRO_MODELS)) --hold-high rst_n \
		--threads $(CHECK_THREADS) $(SCAN_SIMULATOR) --out $(CHECKS)/scan/ixc_slice

scan-shift-top:
	$(PYTHON) scripts/scan_shift.py --top homam_ixc --netlist $(TOP_FINAL_NETLIST) --netlist $(SLICE_FINAL_NETLIST) \
		--chains 8 --clock clk --clock hclk $(if $(wildcard $(TOP_CHAINS)),--record $(TOP_CHAINS)) $(addprefix --models ,$(MACRO_MODELS)) \
		--hold-high rst_n --hold-high hresetn --threads $(CHECK_THREADS) $(SCAN_SIMULATOR) \
		--out $(CHECKS)/scan/homam_ixc

# Four-state simulation of the top RTL from an unknown state, with each reset released first
four-state:
	$(call four_state_sim,$(CELL_MODELS) $(MACRO_MODELS) $(CHECK_TOP_RTL) tests/four_state_tb.sv,four_state_tb,$(CHECKS)/four_state/core_first,$(CHECK_THREADS)); \
		status=$$?; $(PYTHON) scripts/sim_verdict.py four_state $(CHECKS)/four_state/core_first/sim.log --status $$status
	$(call four_state_sim,$(CELL_MODELS) $(MACRO_MODELS) $(CHECK_TOP_RTL) tests/four_state_tb.sv +ahb_first,four_state_tb,$(CHECKS)/four_state/ahb_first,$(CHECK_THREADS)); \
		status=$$?; $(PYTHON) scripts/sim_verdict.py four_state $(CHECKS)/four_state/ahb_first/sim.log --status $$status

# Each check must refuse its bad input from tests/cases
define expect_failure
	@echo "test-checks: $(1)"
	@$(2) > $(CHECKS)/cases/$(1).log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep -qE '$(3)' $(CHECKS)/cases/$(1).log; then \
			grep -E '^FAIL' $(CHECKS)/cases/$(1).log | head -1; \
		else \
			echo "FAIL test-checks: $(1) did not fail as expected (status $$status), see $(CHECKS)/cases/$(1).log"; exit 1; \
		fi
endef

test-checks:
	@mkdir -p $(CHECKS)/cases
	$(call expect_failure,slvt,$(PYTHON) scripts/check_slvt.py tests/cases/slvt_heavy.v,^FAIL slvt: SLVT on 2 of 4 cells)
	$(call expect_failure,unchanged,bash scripts/check_unchanged.sh tests/cases/unchanged_before.txt tests/cases/unchanged_after.txt,^FAIL unchanged: .* differs from .* at char 3)
	$(call expect_failure,utilization,UTIL_DEF=tests/cases/utilization_sparse.def \
		UTIL_NETLIST=tests/cases/utilization_sparse.v $(CHECK_OPENROAD) scripts/check_utilization.tcl,^FAIL utilization: 0.56%)
	$(call expect_failure,utilization_kept,UTIL_DEF=tests/cases/utilization_sparse.def UTIL_KEPT_FLOORPLAN=1 \
		UTIL_NETLIST=tests/cases/utilization_sparse.v $(CHECK_OPENROAD) scripts/check_utilization.tcl,^FAIL utilization: 0.56%)
	$(call expect_failure,utilization_listed_elsewhere,UTIL_DEF=tests/cases/utilization_sparse.def \
		UTIL_NETLIST=tests/cases/utilization_sparse.v UTIL_PENDING_KEY=sparse_utilization PENDING_FILE=tests/cases/pending_utilization \
		$(CHECK_OPENROAD) scripts/check_utilization.tcl,^FAIL utilization: 0.56%.* lists sparse_utilization at 0.57%)
	$(call expect_failure,utilization_listed_met,UTIL_DEF=tests/cases/utilization_sparse.def UTIL_TARGET_PCT=0.5 \
		UTIL_NETLIST=tests/cases/utilization_sparse.v UTIL_PENDING_KEY=sparse_utilization PENDING_FILE=tests/cases/pending_utilization \
		$(CHECK_OPENROAD) scripts/check_utilization.tcl,^FAIL utilization: 0.56%.* met, so remove sparse_utilization)
	$(call expect_failure,clock,CLOCK_LEVEL=clock_skewed CLOCK_DEF=tests/cases/clock_skewed.def \
		CLOCK_SDC=tests/cases/clock_skewed.sdc CLOCK_PARASITICS=placement CLOCK_MAX_SKEW_PS=$(LEVEL_SKEW_PS) \
		CLOCK_LATENCY_TOLERANCE_PS=$(INSERTION_TOLERANCE_PS) $(CHECK_OPENROAD) scripts/check_clock.tcl,^FAIL clock: skew [0-9.]+ ps .*skew over its limit)
	$(call expect_failure,clock_block,CLOCK_LEVEL=clock_block_late CLOCK_DEF=tests/cases/clock_block_late.def \
		CLOCK_SDC=tests/cases/clock_skewed.sdc CLOCK_PARASITICS=placement CLOCK_MAX_SKEW_PS=$(LEVEL_SKEW_PS) \
		CLOCK_LATENCY_TOLERANCE_PS=$(INSERTION_TOLERANCE_PS) CLOCK_BLOCK_MASTER=clock_block \
		CLOCK_BLOCK_LEF=tests/cases/clock_block.lef CLOCK_BLOCK_LIB=tests/cases/clock_block.lib \
		CLOCK_BLOCK_LATENCY_PS=$(SLICE_INSERTION_PS) $(CHECK_OPENROAD) scripts/check_clock.tcl,^FAIL clock: .*u_block_0/clk off its lead)
	$(call expect_failure,flat_timing,FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP=flat_top FLAT_SDC=tests/cases/flat_timing.sdc \
		FLAT_TOP_NETLIST=tests/cases/flat_top.v FLAT_TOP_SPEF=tests/cases/flat_top.spef \
		FLAT_BLOCK_NETLIST=tests/cases/flat_block.v FLAT_BLOCK_SPEF=tests/cases/flat_block.spef \
		FLAT_BLOCK_INSTANCES="u_block_0 u_block_1" $(CHECK_TIMER) scripts/flat_timing.tcl,^FAIL flat_timing: setup worst slack -)
	$(call expect_failure,scan_shift,$(PYTHON) scripts/scan_shift.py --top scan_cut --netlist tests/cases/scan_cut.v \
		--chains 2 --threads $(CHECK_THREADS) $(SCAN_SIMULATOR) --out $(CHECKS)/cases/scan_cut,^FAIL scan_shift: chain 1 never returns)
	$(call expect_failure,scan_record,$(PYTHON) scripts/scan_shift.py --top scan_lockup --netlist tests/cases/scan_lockup.v \
		--chains 2 --clock clk --clock hclk --hold-high rst_n --record tests/cases/scan_lockup_chains.txt \
		--threads $(CHECK_THREADS) $(SCAN_SIMULATOR) --out $(CHECKS)/cases/scan_lockup,^FAIL scan_shift: chain 0 has 5 stages, the record 2)
	$(call expect_failure,four_state,$(call four_state_sim,tests/cases/four_state_unreset.sv tests/four_state_tb.sv,four_state_tb,$(CHECKS)/cases/four_state,$(CHECK_THREADS)); \
		status=$$?; $(PYTHON) scripts/sim_verdict.py four_state $(CHECKS)/cases/four_state/sim.log --status $$status,^FAIL four_state: [0-9]+ unknown)
	$(call expect_failure,taps,TAPS_DEF=tests/cases/taps_far.def TAPS_REACH_UM=$(TAPS_REACH_UM) \
		$(CHECK_OPENROAD) scripts/check_taps.tcl,^FAIL taps: 1 cells unplaced, 0 off every row, 2 with no tap)
	$(call expect_failure,eco_patch,$(PYTHON) scripts/eco_netlist.py --netlist tests/cases/eco_small.v \
		--patch tests/cases/eco_clash.txt --lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef,^FAIL eco: cells and nets share names: eco_extra)
	@echo "PASS test-checks: every check refused its bad input"
