# Top revision B: revision A's routed top around revision B's slice

TOP_B := build/homam_ixc_b
SLICE_B_FINAL := build/ixc_slice_b/final
TOP_B_SOURCES := $(REVB_TB)/b/src

.PHONY: top-b signoff-top-b

# Design file of the top with both patches, whose testbench runs take revision B's option
designs/homam_ixc_b.json: design.json scripts/patched_design.py
	$(PYTHON) scripts/patched_design.py --design $< --copy $(TOP_B_SOURCES) --folders rtl tb \
		--plusarg +revision_b --out $@

# The top's database is revision A's; only the slice's layout in the GDS changes
top-b: $(TOP_B)/final/homam_ixc.gds

$(TOP_B)/final/homam_ixc.def: $(TOP)/final/homam_ixc.def
	@mkdir -p $(@D)
	cp $(TOP)/final/homam_ixc.def $(TOP)/final/homam_ixc.v $(@D)/

# Copy the revision B slice's views that the top is built on, for the hand-off
$(TOP_B)/slice/READY: $(SLICE_B_FINAL)/READY
	sha256sum --quiet -c $(SLICE_B_FINAL)/READY
	@mkdir -p $(@D)
	cp $(SLICE_B_FINAL)/ixc_slice.lef $(SLICE_B_FINAL)/ixc_slice.gds \
		$(foreach corner,SS TT FF,$(SLICE_B_FINAL)/ixc_slice_$(corner).lib) $(@D)/
	cp $(SLICE_B_FINAL)/READY $@

$(TOP_B)/final/homam_ixc.gds: $(TOP_B)/final/homam_ixc.def $(TOP_B)/slice/READY scripts/def_to_gds.py
	sha256sum --quiet -c $(SLICE_B_FINAL)/READY
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(TOP_B)/final/homam_ixc.def \
		$(foreach lef,$(TOP_GDS_LEFS) $(abspath $(SLICE_B_FINAL)/ixc_slice.lef),--lef $(lef)) \
		$(foreach gds,$(TOP_CELL_GDS) $(abspath $(SLICE_B_FINAL)/ixc_slice.gds),--gds $(gds)) \
		--require ixc_slice --out $@ > $(TOP_B)/final/gds.log 2>&1
	@tail -3 $(TOP_B)/final/gds.log

# Sign-off of the top of revision B, every check
signoff-top-b: $(TOP_B)/final/homam_ixc.gds designs/homam_ixc_b.json revb-tb-sources
	signoff run signoff/homam_ixc_b.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/homam_ixc_b

# The project's checks on revision B's layouts and sign-off runs. The slice's
# floorplan is revision A's, so its utilization is judged with revision B's
# synthesized cells in place of revision A's. The top's chains were not stitched again, so they have no
# record of their own, and they shift without one. The top's DEF and netlist
# must equal revision A's byte for byte, which stands in for sign-off's frozen
# check on the top (that check refuses a start equal to the final layout).
REVB_TOP_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/homam_ixc_b.json"))["files"]))')

.PHONY: checks-b
checks-b: designs/homam_ixc_b.json revb-tb-sources
	@status=0; \
	$(MAKE) -k check-slvt check-clock flat-timing scan-shift check-taps four-state \
		SLICE_FINAL=$(SLICE_B_FINAL) TOP_FINAL=$(TOP_B)/final \
		SLICE_SIGNOFF=build/signoff/ixc_slice_b TOP_SIGNOFF=build/signoff/homam_ixc_b \
		SLICE_CHAINS=$(SLICE_B)/eco/scan_chains.txt TOP_CHAINS=none CHECKS=build/checks_b \
		CHECK_TOP_RTL="$(REVB_TOP_RTL)" || status=1; \
	$(MAKE) check-utilization SLICE=build/ixc_slice CHECKS=build/checks_b \
		SLICE_SYNTH_NETLIST=$(SLICE_B_SYNTH) UTIL_KEPT_FLOORPLAN=1 UTIL_PENDING_KEY=ixc_slice_b_utilization || status=1; \
	bash scripts/check_unchanged.sh $(TOP)/final/homam_ixc.def $(TOP_B)/final/homam_ixc.def \
		$(TOP)/final/homam_ixc.v $(TOP_B)/final/homam_ixc.v || status=1; \
	exit $$status
