# Homam-IXC build
#
# Each stage's inputs are summed into inputs.sha256 beside its results, and the
# stage runs again only when that sum changes, whatever the timestamps say.

include tools/tools.mk

SHELL := /bin/bash
PYTHON := python3
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
OPENROAD := openroad -threads $(THREADS) -no_splash

SLICE := build/ixc_slice
TOP := build/homam_ixc

# Runs of the slice are pinned to four threads
SLICE_THREADS := 4
$(SLICE)/%: THREADS = $(SLICE_THREADS)

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("files") or []))' $(1))
SLICE_RTL := $(call design_files,designs/ixc_slice.json)
SS_LIBRARIES := $(shell echo 'source flow/common/platform.tcl; puts [concat [corner_libs SS] [macro_libs]]' | tclsh)
TOP_RTL := $(call design_files,design.json)

.PHONY: fix-slice gds-slice final-slice signoff-slice signoff-top signoff
.PHONY: all synth-slice floorplan-slice pdn-slice place-slice cts-slice route-slice views-slice check-slice test-check-slice \
	early-slice image-slice synth-top early-top ci-place-slice ci-equiv-slice check-floorplan-slice ci-early-top FORCE

all: final-slice check-slice image-slice synth-top

# Rewrite the stamp only when the sums of the inputs changed
define stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed inputs: $@"; fi
endef

# File list of a level's sources
define file_list
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1) > $(2)
endef

SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk flow/common/platform.tcl
SLICE_FLOW := flow/common/platform.tcl flow/common/stage.tcl flow/common/scan.tcl \
	flow/ixc_slice/setup.tcl constraints/ixc_slice/func.sdc tools/tools.mk

# Slice synthesis
synth-slice: $(SLICE)/synth/ixc_slice.v

$(SLICE)/synth/inputs.sha256: designs/ixc_slice.json $(SLICE_RTL) constraints/ixc_slice/func.sdc $(SYNTH_SCRIPTS) FORCE
	$(stamp)

$(SLICE)/synth/ixc_slice.v: $(SLICE)/synth/inputs.sha256
	$(call file_list,designs/ixc_slice.json,$(SLICE)/synth/files.f)
	$(call synthesize,ixc_slice,$(SLICE)/synth/files.f,$(SLICE)/synth,rst_n)
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(SLICE)/synth/synth.log
	@cat $(SLICE)/synth/flavours.rpt

# Slice floorplan, power grid and placement
floorplan-slice: $(SLICE)/floorplan/ixc_slice.odb
pdn-slice: $(SLICE)/pdn/ixc_slice.odb
place-slice: $(SLICE)/place/ixc_slice.odb

$(SLICE)/floorplan/inputs.sha256: $(SLICE)/synth/ixc_slice.v flow/ixc_slice/floorplan.tcl $(SLICE_FLOW) FORCE
	$(stamp)

$(SLICE)/floorplan/ixc_slice.odb: $(SLICE)/floorplan/inputs.sha256
	$(call layout,flow/ixc_slice/floorplan.tcl,$(SLICE)/floorplan/floorplan.log)

$(SLICE)/pdn/inputs.sha256: $(SLICE)/floorplan/ixc_slice.odb flow/ixc_slice/pdn.tcl $(SLICE_FLOW) FORCE
	$(stamp)

$(SLICE)/pdn/ixc_slice.odb: $(SLICE)/pdn/inputs.sha256
	$(call layout,flow/ixc_slice/pdn.tcl,$(SLICE)/pdn/pdn.log)

$(SLICE)/place/inputs.sha256: $(SLICE)/pdn/ixc_slice.odb flow/ixc_slice/place.tcl $(SLICE_FLOW) FORCE
	$(stamp)

$(SLICE)/place/ixc_slice.odb: $(SLICE)/place/inputs.sha256
	$(call layout,flow/ixc_slice/place.tcl,$(SLICE)/place/place.log)
	@cat $(SLICE)/place/figures.txt

# Slice clock tree and routing
cts-slice: $(SLICE)/cts/ixc_slice.odb
route-slice: $(SLICE)/route/ixc_slice.odb

$(SLICE)/cts/inputs.sha256: $(SLICE)/place/ixc_slice.odb flow/ixc_slice/cts.tcl $(SLICE_FLOW) FORCE
	$(stamp)

$(SLICE)/cts/ixc_slice.odb: $(SLICE)/cts/inputs.sha256
	$(call layout,flow/ixc_slice/cts.tcl,$(SLICE)/cts/cts.log)
	@cat $(SLICE)/cts/figures.txt

$(SLICE)/route/inputs.sha256: $(SLICE)/cts/ixc_slice.odb flow/ixc_slice/route.tcl $(SLICE_FLOW) FORCE
	$(stamp)

$(SLICE)/route/ixc_slice.odb: $(SLICE)/route/inputs.sha256
	$(call layout,flow/ixc_slice/route.tcl,$(SLICE)/route/route.log)
	@cat $(SLICE)/route/figures.txt

# Repairs on the routed slice: the nets that the router left with violations
fix-slice: $(SLICE)/fix/ixc_slice.odb

$(SLICE)/fix/inputs.sha256: $(SLICE)/route/ixc_slice.odb flow/ixc_slice/fix.tcl scripts/nets_near.py $(SLICE_FLOW) FORCE
	$(stamp)

$(SLICE)/fix/ixc_slice.odb: $(SLICE)/fix/inputs.sha256
	$(PYTHON) scripts/nets_near.py --def $(SLICE)/route/ixc_slice.def --report $(SLICE)/route/drc.rpt \
		--margin 2 > $(SLICE)/fix/nets.txt
	$(call layout,flow/ixc_slice/fix.tcl,$(SLICE)/fix/fix.log)
	@grep "^fix:" $(SLICE)/fix/fix.log
	@cat $(SLICE)/fix/figures.txt

# Abstract and timing views of the routed slice, one session a corner
views-slice: $(foreach corner,SS TT FF,$(SLICE)/final/ixc_slice_$(corner).lib)

$(SLICE)/final/inputs.sha256: $(SLICE)/fix/ixc_slice.odb flow/ixc_slice/views.tcl $(SLICE_FLOW) FORCE
	$(stamp)

$(SLICE)/final/ixc_slice_%.lib: $(SLICE)/final/inputs.sha256
	VIEW_CORNER=$* $(call layout,flow/ixc_slice/views.tcl,$(SLICE)/final/views_$*.log)

# GDS of the routed slice, with the cells' layouts and the memories as their LEF views
PLATFORM := $(FLOW_HOME)/platforms/asap7
CELL_LAYOUTS := $(foreach vt,L R SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
	--gds $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MEMORY_LEFS := $(foreach name,fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeram_32x46 fakeregfile_32x46,\
	--lef $(PLATFORM)/lef/$(name).lef)
gds-slice: $(SLICE)/final/ixc_slice.gds

$(SLICE)/final/gds_inputs.sha256: $(SLICE)/fix/ixc_slice.odb scripts/def_to_gds.py FORCE
	$(stamp)

$(SLICE)/final/ixc_slice.gds: $(SLICE)/final/gds_inputs.sha256
	$(KLAYOUT_PYTHON) scripts/def_to_gds.py --def $(SLICE)/fix/ixc_slice.def \
		--lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LAYOUTS) $(MEMORY_LEFS) \
		--out $@ > $(SLICE)/final/gds.log 2>&1; status=$$?; tail -3 $(SLICE)/final/gds.log; exit $$status

# The slice's hand-over to the top: abstract, timing views of every corner and GDS
final-slice: $(SLICE)/final/READY

$(SLICE)/final/READY: $(foreach corner,SS TT FF,$(SLICE)/final/ixc_slice_$(corner).lib) $(SLICE)/final/ixc_slice.gds
	cp $(SLICE)/fix/ixc_slice.def $(SLICE)/fix/ixc_slice.v $(SLICE)/final/
	sha256sum $^ $(SLICE)/final/ixc_slice.lef $(SLICE)/final/ixc_slice.def > $@

# Sign-off of the slice, every check
signoff-slice: $(SLICE)/final/READY
	signoff run signoff/ixc_slice.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/ixc_slice

# Sign-off of the top, every check, after the slice's
signoff-top: $(TOP)/final/homam_ixc.gds
	signoff run signoff/homam_ixc.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/homam_ixc

# Every level from the sources to GDS, sign-off of each, then the project's own
# checks; each part runs even when one before it fails, and any failure fails
# the whole. SIGNOFF_FLAGS passes options to every sign-off run, such as
# --record, which renews the levels' rows in runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff:
	@status=0; \
	$(MAKE) signoff-slice || status=1; \
	$(MAKE) signoff-slice-b || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) signoff-top-b || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) checks-b || status=1; \
	exit $$status

# Hold the floorplan and the placed slice to the floorplan and scan targets
check-slice: $(SLICE)/place/ixc_slice.odb
	CHECK_LEVEL=ixc_slice CHECK_STAGE=floorplan CHECK_DEF=$(SLICE)/floorplan/ixc_slice.def \
		$(OPENROAD) -exit scripts/check_floorplan.tcl
	CHECK_LEVEL=ixc_slice CHECK_STAGE=place CHECK_DEF=$(SLICE)/place/ixc_slice.def \
		$(OPENROAD) -exit scripts/check_floorplan.tcl

# The check must refuse a placed slice with a turned macro, a pin off its edge and a cut chain,
# and a utilization miss that the list of open items gives at another figure
test-check-slice: $(SLICE)/place/ixc_slice.odb
	mkdir -p $(SLICE)/tests
	TEST_IN=$(SLICE)/place/ixc_slice.def TEST_OUT=$(SLICE)/tests/bad_floorplan.def \
		$(OPENROAD) -exit tests/cases/slice_bad_floorplan.tcl
	! CHECK_LEVEL=ixc_slice CHECK_STAGE=place CHECK_DEF=$(SLICE)/tests/bad_floorplan.def \
		$(OPENROAD) -exit scripts/check_floorplan.tcl > $(SLICE)/tests/bad_floorplan.log 2>&1
	grep -E "^FAIL" $(SLICE)/tests/bad_floorplan.log
	! CHECK_LEVEL=ixc_slice CHECK_STAGE=floorplan CHECK_DEF=$(SLICE)/floorplan/ixc_slice.def \
		PENDING_FILE=tests/cases/pending_utilization \
		$(OPENROAD) -exit scripts/check_floorplan.tcl > $(SLICE)/tests/listed_elsewhere.log 2>&1
	grep -E "^FAIL utilization: .* lists ixc_slice_utilization at 52.00%" $(SLICE)/tests/listed_elsewhere.log
	@echo "PASS: the floorplan check refused the bad input and a row with another figure"

# Continuous integration: the slice through placement, its checks, and the top's early sign-off
ci-place-slice: place-slice

# Prove the netlist after global placement, scan included, equal to the RTL in functional mode
ci-equiv-slice: $(SLICE)/place/ixc_slice.odb
	mkdir -p $(SLICE)/equiv/in
	$(call reference,ixc_slice,$(SS_LIBRARIES),$(SLICE)/synth/files.f,$(SLICE)/equiv,scan_out)
	tclsh scripts/drop_ports.tcl $(SLICE)/place/global.v $(SLICE)/equiv/in/net.v scan_out
	$(call equivalence,ixc_slice,clk,$(SLICE)/equiv)

check-floorplan-slice: check-slice test-check-slice

ci-early-top: $(TOP)/synth/homam_ixc.v
	signoff run signoff/homam_ixc.toml -j $(THREADS) --early $(TOP)/synth/homam_ixc.v --out build/ci/homam_ixc.early

# Sign-off of the constraints and taps on the placed slice
early-slice: $(SLICE)/place/ixc_slice.odb
	signoff run signoff/ixc_slice.toml -j $(THREADS) --early $(SLICE)/place/ixc_slice.def --out build/signoff/ixc_slice.early

# Layout picture
image-slice: $(SLICE)/place.png

$(SLICE)/place.png: $(SLICE)/place/ixc_slice.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(SLICE)/place/ixc_slice.def LAYOUT_IMAGE=$@ \
		$(OPENROAD) scripts/layout_image.tcl

# Picture of the final slice, with its routing layers
image-slice-final: $(SLICE)/final/ixc_slice.png

$(SLICE)/final/ixc_slice.png: $(SLICE)/final/READY scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(SLICE)/final/ixc_slice.def LAYOUT_IMAGE=$@ LAYOUT_LAYERS="M2 M3 M4 M5 M6" \
		$(OPENROAD) scripts/layout_image.tcl > $(SLICE)/final/image.log 2>&1

# Revision B's routed slice, drawn as revision A's
build/ixc_slice_b/final/ixc_slice.png: build/ixc_slice_b/final/READY scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=build/ixc_slice_b/final/ixc_slice.def LAYOUT_IMAGE=$@ LAYOUT_LAYERS="M2 M3 M4 M5 M6" \
		$(OPENROAD) scripts/layout_image.tcl > build/ixc_slice_b/final/image.log 2>&1

# Top synthesis, with the slices as their RTL
synth-top: $(TOP)/synth/homam_ixc.v

$(TOP)/synth/inputs.sha256: design.json $(TOP_RTL) constraints/homam_ixc/func.sdc $(SYNTH_SCRIPTS) FORCE
	$(stamp)

$(TOP)/synth/homam_ixc.v: $(TOP)/synth/inputs.sha256
	$(call file_list,design.json,$(TOP)/synth/files.f)
	$(call synthesize,homam_ixc,$(TOP)/synth/files.f,$(TOP)/synth,rst_n hresetn,ixc_slice)
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(TOP)/synth/synth.log
	@cat $(TOP)/synth/flavours.rpt

early-top: $(TOP)/synth/homam_ixc.v
	signoff run signoff/homam_ixc.toml -j $(THREADS) --early $(TOP)/synth/homam_ixc.v --out build/signoff/homam_ixc.early

# Small layout pictures for the documents, made from the placed levels
.PHONY: doc-images
doc-images: $(SLICE)/place.png $(TOP)/place/homam_ixc.png $(SLICE)/final/ixc_slice.png $(TOP)/final/homam_ixc.png \
		build/ixc_slice_b/final/ixc_slice.png
	mkdir -p doc/images
	convert $(SLICE)/place.png -resize 900x doc/images/ixc_slice_place.png
	convert $(SLICE)/final/ixc_slice.png -resize 900x doc/images/ixc_slice_final.png
	convert build/ixc_slice_b/final/ixc_slice.png -resize 900x doc/images/ixc_slice_b_final.png
	convert $(TOP)/place/homam_ixc.png -resize 420x doc/images/homam_ixc_place.png
	convert $(TOP)/final/homam_ixc.png -resize 420x doc/images/homam_ixc_final.png

# Model checking of the miss protocol and the step pipeline, outside CI
.PHONY: model model-tools
model-tools:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

model: model-tools
	$(MAKE) -C model model

# Revision B: the frozen RTL with the ECO's patch applied, and its checks
include eco/revision_b.mk

include flow/homam_ixc/rules.mk
include flow/ixc_slice/eco.mk
include scripts/checks.mk
include tb/bench.mk
include flow/handoff.mk
include eco/revision_b_bench.mk
include eco/homam_ixc_b.mk

FORCE:
