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

$(TOP_B)/final/homam_ixc.gds: $(TOP_B)/final/homam_ixc.def $(SLICE_B_FINAL)/READY scripts/def_to_gds.py
	sha256sum --quiet -c $(SLICE_B_FINAL)/READY
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(TOP_B)/final/homam_ixc.def \
		$(foreach lef,$(TOP_GDS_LEFS) $(abspath $(SLICE_B_FINAL)/ixc_slice.lef),--lef $(lef)) \
		$(foreach gds,$(TOP_CELL_GDS) $(abspath $(SLICE_B_FINAL)/ixc_slice.gds),--gds $(gds)) \
		--require ixc_slice --out $@ > $(TOP_B)/final/gds.log 2>&1
	@tail -3 $(TOP_B)/final/gds.log

# Sign-off of the top of revision B, every check
signoff-top-b: $(TOP_B)/final/homam_ixc.gds designs/homam_ixc_b.json revb-tb-sources
	signoff run signoff/homam_ixc_b.toml -j 8 --out build/signoff/homam_ixc_b
