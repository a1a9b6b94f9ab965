# Slice revision B, a functional ECO on revision A's routed database

SLICE_B := build/ixc_slice_b
$(SLICE_B)/%: THREADS = $(SLICE_THREADS)

LEF_VIEWS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach name,fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeram_32x46 fakeregfile_32x46,$(PLATFORM)/lef/$(name).lef)
SS_CELL_LIBRARIES := $(shell echo 'source flow/common/platform.tcl; puts [corner_libs SS]' | tclsh)

# The patched RTL and its synthesis come from the rules of the revision B patch
REVB ?= build/revb
SLICE_B_SYNTH := $(REVB)/ixc_slice/synth/ixc_slice.v

.PHONY: eco-slice-b views-slice-b gds-slice-b equiv-slice-b signoff-slice-b scan-shift-slice-b

# Design file of the patched copy, whose testbench runs take revision B's option
designs/ixc_slice_b.json: designs/ixc_slice.json scripts/patched_design.py
	$(PYTHON) scripts/patched_design.py --design $< --copy $(REVB) --folders rtl --plusarg +revision_b --out $@

# Edits by hand where revision B's pick meets revision A's netlist: the fill
# pick blocks the ordinary picks beside the slot write, and the removed
# first-waiter registers read as no context
$(SLICE_B)/eco/hand.sha256: $(SLICE)/fix/ixc_slice.odb scripts/eco_revb_hand.py scripts/eco_netlist.py FORCE
	$(stamp)

$(SLICE_B)/eco/hand.txt: $(SLICE_B)/eco/hand.sha256
	$(PYTHON) scripts/eco_revb_hand.py --before $(SLICE)/fix/ixc_slice.v $(addprefix --lef ,$(LEF_VIEWS)) \
		--out $@ > $(SLICE_B)/eco/hand.log; status=$$?; cat $(SLICE_B)/eco/hand.log; exit $$status

# Cones of the endpoints that still change, to be copied into the routed database
$(SLICE_B)/eco/cones.sha256: $(SLICE_B_SYNTH) $(SLICE)/fix/ixc_slice.odb $(SLICE_B)/eco/hand.txt scripts/eco_cones.py \
		scripts/eco_netlist.py FORCE
	$(stamp)

$(SLICE_B)/eco/patch.txt: $(SLICE_B)/eco/cones.sha256
	$(PYTHON) scripts/eco_cones.py --before $(SLICE)/fix/ixc_slice.v --after $(SLICE_B_SYNTH) --hand $(SLICE_B)/eco/hand.txt \
		$(addprefix --lef ,$(LEF_VIEWS)) $(addprefix --liberty ,$(SS_CELL_LIBRARIES)) \
		--inserted "scan_out*" --prove "$(call cone_proof,$(SLICE_THREADS))" --proof-folder $(SLICE_B)/eco/proof \
		--out $@ > $(SLICE_B)/eco/cones.log; status=$$?; cat $(SLICE_B)/eco/cones.log; exit $$status

# The ECO on the routed database
$(SLICE_B)/eco/inputs.sha256: $(SLICE_B)/eco/patch.txt $(SLICE)/fix/ixc_slice.odb flow/ixc_slice/eco_revb.tcl \
		flow/ixc_slice/eco_edit.tcl $(SLICE_FLOW) FORCE
	$(stamp)

$(SLICE_B)/eco/ixc_slice.odb: $(SLICE_B)/eco/inputs.sha256
	$(call layout,flow/ixc_slice/eco_revb.tcl,$(SLICE_B)/eco/eco.log)
	@grep "^eco:" $(SLICE_B)/eco/eco.log
	@cat $(SLICE_B)/eco/figures.txt

# Repair of the pins near the slew limit, listed by the open timer
$(SLICE_B)/fix/inputs.sha256: $(SLICE_B)/eco/ixc_slice.odb flow/ixc_slice/eco_fix.tcl flow/common/size_up.tcl flow/ixc_slice/eco_setup.tcl \
		flow/ixc_slice/eco_edit.tcl scripts/slow_pins.tcl $(SLICE_FLOW) FORCE
	$(stamp)

$(SLICE_B)/fix/ixc_slice.odb: $(SLICE_B)/fix/inputs.sha256
	SLOW_DEF=$(SLICE_B)/eco/ixc_slice.def SLOW_SPEF=extract SLOW_SDC=constraints/ixc_slice/func.sdc \
		SLOW_LIMIT_PS=225 SLOW_OUT=$(SLICE_B)/fix/slow_pins.txt \
		openroad -threads $(SLICE_THREADS) -no_splash -exit scripts/slow_pins.tcl > $(SLICE_B)/fix/slow_pins.log 2>&1; \
		status=$$?; grep -E '^(slow_pins|FAIL)' $(SLICE_B)/fix/slow_pins.log; exit $$status
	$(call layout,flow/ixc_slice/eco_fix.tcl,$(SLICE_B)/fix/fix.log)
	@grep "^fix:" $(SLICE_B)/fix/fix.log | tail -3
	@cat $(SLICE_B)/fix/figures.txt

# Abstract and timing views, one session a corner
views-slice-b: $(foreach corner,SS TT FF,$(SLICE_B)/final/ixc_slice_$(corner).lib)

$(SLICE_B)/final/ixc_slice_%.lib: $(SLICE_B)/fix/ixc_slice.odb flow/ixc_slice/eco_views.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(call layout,flow/ixc_slice/eco_views.tcl,$(SLICE_B)/final/views_$*.log)

# GDS of revision B
gds-slice-b: $(SLICE_B)/final/ixc_slice.gds

$(SLICE_B)/final/ixc_slice.gds: $(SLICE_B)/fix/ixc_slice.odb scripts/def_to_gds.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/def_to_gds.py --def $(SLICE_B)/fix/ixc_slice.def \
		--lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LAYOUTS) $(MEMORY_LEFS) \
		--out $@ > $(SLICE_B)/final/gds.log 2>&1; status=$$?; tail -3 $(SLICE_B)/final/gds.log; exit $$status

# Hand-over of revision B
eco-slice-b: $(SLICE_B)/final/READY

$(SLICE_B)/final/READY: $(foreach corner,SS TT FF,$(SLICE_B)/final/ixc_slice_$(corner).lib) $(SLICE_B)/final/ixc_slice.gds
	cp $(SLICE_B)/fix/ixc_slice.def $(SLICE_B)/fix/ixc_slice.v $(SLICE_B)/final/
	sha256sum $^ $(SLICE_B)/final/ixc_slice.lef $(SLICE_B)/final/ixc_slice.def > $@

# Prove the ECO's netlist, scan included, equal to the patched RTL in functional mode
equiv-slice-b: THREADS = $(SLICE_THREADS)
equiv-slice-b: $(SLICE_B)/fix/ixc_slice.odb
	rm -rf $(SLICE_B)/equiv && mkdir -p $(SLICE_B)/equiv/in
	$(call reference,ixc_slice,$(SS_LIBRARIES),$(REVB)/ixc_slice/synth/files.f,$(SLICE_B)/equiv,scan_out)
	tclsh scripts/drop_ports.tcl $(SLICE_B)/fix/ixc_slice.v $(SLICE_B)/equiv/in/net.v scan_out
	$(call equivalence,ixc_slice,clk,$(SLICE_B)/equiv)

# Shift a pattern through every chain of revision B, against the chains that the ECO recorded
scan-shift-slice-b: $(SLICE_B)/final/READY
	$(MAKE) scan-shift-slice SLICE_FINAL_NETLIST=$(SLICE_B)/final/ixc_slice.v SLICE_CHAINS=$(SLICE_B)/eco/scan_chains.txt \
		CHECKS=$(SLICE_B)/checks

# Sign-off of revision B, every check
signoff-slice-b: $(SLICE_B)/final/READY
	signoff run signoff/ixc_slice_b.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/ixc_slice_b
