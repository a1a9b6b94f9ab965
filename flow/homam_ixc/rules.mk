# Top-level rules

# These rules use the Makefile's stamp, file_list, layout and synthesize definitions.

TOP ?= build/homam_ixc
TOP_FLOW := flow/homam_ixc

# Runs of the top are pinned to four threads, so that three can run beside the slice
TOP_THREADS := 4
$(TOP)/%: THREADS = $(TOP_THREADS)

# Slice views: a copy of the routed slice's abstract, layout, timing views and
# clock tree report, taken by 'make slice-views-top', so that every stage of
# the top reads the same slice until the copy is taken again
SLICE_VIEWS := $(TOP)/slice
SLICE_LEF ?= $(SLICE_VIEWS)/ixc_slice.lef
SLICE_LIB ?= $(SLICE_VIEWS)/ixc_slice_SS.lib
SLICE_LIB_FF ?= $(SLICE_VIEWS)/ixc_slice_FF.lib
SLICE_CTS_LOG ?= $(SLICE_VIEWS)/cts.log
SLICE_GDS ?= $(SLICE_VIEWS)/ixc_slice.gds

# Constraints: the project's, else the working copy under build/
TOP_SDC ?= $(firstword $(wildcard constraints/homam_ixc/func.sdc) $(TOP)/constraints/func.sdc)
export SLICE_LEF SLICE_LIB SLICE_LIB_FF SLICE_CTS_LOG TOP_SDC

# Every layout stage reads the slice's views and the constraints
TOP_SETUP := flow/common/platform.tcl flow/common/stage.tcl flow/common/scan.tcl $(TOP_FLOW)/scan.tcl \
	$(TOP_FLOW)/setup.tcl tools/tools.mk $(SLICE_LEF) $(SLICE_LIB) $(SLICE_LIB_FF) $(SLICE_CTS_LOG) $(TOP_SDC)
SLICE_LAYOUT := $(firstword $(wildcard build/ixc_slice/pdn/ixc_slice.def build/ixc_slice/floorplan/ixc_slice.def))

.PHONY: slice-views-top abstract-top floorplan-top pdn-top place-top cts-top route-top fix-top trim-top final-top gds-top \
	congestion-top estimate-top estimate-compare-top image-top image-route-top

# Copy the slice's views once the slice has published them: READY lists the
# sums of its final views, and the copy is refused while they do not match.
# Neither rule builds the slice, so that a run of the top never starts one of
# the slice's stages; a newer slice is taken only on request.
SLICE_READY := build/ixc_slice/final/READY
define copy_slice_views
	@test -f $(SLICE_READY) || { echo "no $(SLICE_READY): the slice's views are not written yet"; exit 1; }
	sha256sum --quiet -c $(SLICE_READY)
	mkdir -p $(SLICE_VIEWS)
	cp build/ixc_slice/final/ixc_slice.lef build/ixc_slice/final/ixc_slice.gds \
		$(foreach corner,SS TT FF,build/ixc_slice/final/ixc_slice_$(corner).lib) build/ixc_slice/cts/cts.log $(SLICE_VIEWS)/
	cp $(SLICE_READY) $(SLICE_VIEWS)/READY
	@grep -h "^stage\|^setup_wns\|^hold_wns" build/ixc_slice/route/figures.txt
endef

slice-views-top:
	$(copy_slice_views)

$(SLICE_VIEWS)/ixc_slice.lef $(SLICE_VIEWS)/ixc_slice.gds $(SLICE_VIEWS)/ixc_slice_SS.lib $(SLICE_VIEWS)/ixc_slice_FF.lib \
		$(SLICE_VIEWS)/cts.log &:
	$(copy_slice_views)

# Provisional slice abstract, from the slice's layout once it has one
abstract-top: $(TOP)/abstract/ixc_slice.lef

$(TOP)/abstract/inputs.sha256: $(TOP_FLOW)/abstract.tcl flow/common/platform.tcl tools/tools.mk $(SLICE_LAYOUT) FORCE
	$(stamp)

$(TOP)/abstract/ixc_slice.lef $(TOP)/abstract/ixc_slice.lib &: $(TOP)/abstract/inputs.sha256
	$(call layout,$(TOP_FLOW)/abstract.tcl,$(TOP)/abstract/abstract.log)
	@grep "^abstract:" $(TOP)/abstract/abstract.log

# Floorplan, power grid and placement
floorplan-top: $(TOP)/floorplan/homam_ixc.odb
pdn-top: $(TOP)/pdn/homam_ixc.odb
place-top: $(TOP)/place/homam_ixc.odb

$(TOP)/floorplan/inputs.sha256: $(TOP)/synth/homam_ixc.v $(TOP_FLOW)/floorplan.tcl $(TOP_SETUP) FORCE
	$(stamp)

$(TOP)/floorplan/homam_ixc.odb: $(TOP)/floorplan/inputs.sha256
	$(call layout,$(TOP_FLOW)/floorplan.tcl,$(TOP)/floorplan/floorplan.log)
	@grep "^floorplan:" $(TOP)/floorplan/floorplan.log

$(TOP)/pdn/inputs.sha256: $(TOP)/floorplan/homam_ixc.odb $(TOP_FLOW)/pdn.tcl $(TOP_SETUP) FORCE
	$(stamp)

$(TOP)/pdn/homam_ixc.odb: $(TOP)/pdn/inputs.sha256
	$(call layout,$(TOP_FLOW)/pdn.tcl,$(TOP)/pdn/pdn.log)
	@grep "^pdn:" $(TOP)/pdn/pdn.log

$(TOP)/place/inputs.sha256: $(TOP)/pdn/homam_ixc.odb $(TOP_FLOW)/place.tcl $(TOP_SETUP) FORCE
	$(stamp)

$(TOP)/place/homam_ixc.odb: $(TOP)/place/inputs.sha256
	$(call layout,$(TOP_FLOW)/place.tcl,$(TOP)/place/place.log)
	@cat $(TOP)/place/figures.txt

# Clock tree, with each slice pin reached early by the slice's insertion delay
cts-top: $(TOP)/cts/homam_ixc.odb

$(TOP)/cts/inputs.sha256: $(TOP)/place/homam_ixc.odb $(TOP_FLOW)/cts.tcl $(TOP_SETUP) FORCE
	$(stamp)

$(TOP)/cts/homam_ixc.odb: $(TOP)/cts/inputs.sha256
	$(call layout,$(TOP_FLOW)/cts.tcl,$(TOP)/cts/cts.log)
	@grep "^cts:" $(TOP)/cts/cts.log
	@cat $(TOP)/cts/figures.txt

# Global and detailed routing, with repair on the global routes
route-top: $(TOP)/route/homam_ixc.odb

$(TOP)/route/inputs.sha256: $(TOP)/cts/homam_ixc.odb $(TOP_FLOW)/route.tcl $(TOP_FLOW)/hold_trim.tcl scripts/clock_figures.tcl $(TOP_SETUP) FORCE
	$(stamp)

$(TOP)/route/homam_ixc.odb: $(TOP)/route/inputs.sha256
	$(call layout,$(TOP_FLOW)/route.tcl,$(TOP)/route/route.log)
	@grep "^route:" $(TOP)/route/route.log
	@cat $(TOP)/route/figures.txt

# Repairs on the routed database: drivers of slow nets sized up on the
# extracted wires, and their nets routed again
fix-top: $(TOP)/fix/homam_ixc.odb

$(TOP)/fix/inputs.sha256: $(TOP)/route/homam_ixc.odb $(TOP_FLOW)/fix.tcl flow/common/size_up.tcl scripts/slow_pins.tcl $(TOP_SETUP) FORCE
	$(stamp)

$(TOP)/fix/homam_ixc.odb: $(TOP)/fix/inputs.sha256 scripts/slow_pins.tcl
	SLOW_DEF=$(TOP)/route/homam_ixc.def SLOW_SPEF=$(TOP)/route/homam_ixc.spef SLOW_SDC=$(TOP_SDC) \
		SLOW_LIMIT_PS=225 SLOW_BLOCKS=$(SLICE_LEF),$(SLICE_LIB) SLOW_OUT=$(TOP)/fix/slow_pins.txt \
		openroad -threads $(TOP_THREADS) -no_splash -exit scripts/slow_pins.tcl > $(TOP)/fix/slow_pins.log 2>&1; \
		status=$$?; grep -E '^(slow_pins|FAIL)' $(TOP)/fix/slow_pins.log; exit $$status
	$(call layout,$(TOP_FLOW)/fix.tcl,$(TOP)/fix/fix.log)
	@grep "^fix:" $(TOP)/fix/fix.log | tail -3
	@cat $(TOP)/fix/figures.txt

# Clock trim on the routed database: delay buffers in front of the taps whose
# registers come early on the extracted wires
trim-top: $(TOP)/trim/homam_ixc.odb

$(TOP)/trim/inputs.sha256: $(TOP)/fix/homam_ixc.odb $(TOP_FLOW)/trim.tcl scripts/clock_figures.tcl $(TOP_SETUP) FORCE
	$(stamp)

$(TOP)/trim/homam_ixc.odb: $(TOP)/trim/inputs.sha256
	$(call layout,$(TOP_FLOW)/trim.tcl,$(TOP)/trim/trim.log)
	@grep "^trim:" $(TOP)/trim/trim.log
	@cat $(TOP)/trim/figures.txt

# Final database, DEF and netlist
final-top: $(TOP)/final/homam_ixc.def

$(TOP)/final/inputs.sha256: $(TOP)/trim/homam_ixc.odb $(TOP_FLOW)/final.tcl $(TOP_SETUP) FORCE
	$(stamp)

$(TOP)/final/homam_ixc.def: $(TOP)/final/inputs.sha256
	$(call layout,$(TOP_FLOW)/final.tcl,$(TOP)/final/final.log)
	@grep "^final:" $(TOP)/final/final.log

# GDS, with each cell's and the slice's own layout as instances
TOP_GDS_LEFS = $(shell echo 'source flow/common/platform.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)
TOP_CELL_GDS = $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
gds-top: $(TOP)/final/homam_ixc.gds

$(TOP)/final/gds_inputs.sha256: $(TOP)/final/homam_ixc.def $(SLICE_LEF) $(SLICE_GDS) scripts/def_to_gds.py FORCE
	$(stamp)

$(TOP)/final/homam_ixc.gds: $(TOP)/final/gds_inputs.sha256
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(TOP)/final/homam_ixc.def \
		$(foreach lef,$(TOP_GDS_LEFS) $(abspath $(SLICE_LEF)),--lef $(lef)) \
		$(foreach gds,$(TOP_CELL_GDS) $(abspath $(SLICE_GDS)),--gds $(gds)) \
		--require ixc_slice --out $@ > $(TOP)/final/gds.log 2>&1
	@tail -3 $(TOP)/final/gds.log

# Global route of the placed top, and its overflow by region
congestion-top: $(TOP)/congestion/regions.txt

$(TOP)/congestion/inputs.sha256: $(TOP)/place/homam_ixc.odb $(TOP_FLOW)/congestion.tcl $(TOP_SETUP) FORCE
	$(stamp)

$(TOP)/congestion/regions.txt: $(TOP)/congestion/inputs.sha256
	$(call layout,$(TOP_FLOW)/congestion.tcl,$(TOP)/congestion/congestion.log)
	@cat $@

# Setup estimate of the placed top with the planned clock and hold padding
# It reports only, and no layout stage reads it.
estimate-top: $(TOP)/estimate/figures.txt

$(TOP)/estimate/inputs.sha256: $(TOP)/place/homam_ixc.odb $(TOP_FLOW)/estimate.tcl $(TOP_SETUP) FORCE
	$(stamp)

$(TOP)/estimate/figures.txt: $(TOP)/estimate/inputs.sha256
	$(call layout,$(TOP_FLOW)/estimate.tcl,$(TOP)/estimate/estimate.log)
	@grep "^estimate:" $(TOP)/estimate/estimate.log

# The estimate beside a sign-off run's setup slacks at SS, report only
ESTIMATE_SIGNOFF ?= build/signoff/homam_ixc
estimate-compare-top: $(TOP)/estimate/figures.txt
	$(PYTHON) scripts/estimate_compare.py --estimate $(TOP)/estimate/endpoints.tsv \
		--signoff $(ESTIMATE_SIGNOFF)/timing/func/SS/sta.tsv --run $(notdir $(ESTIMATE_SIGNOFF)) \
		> $(TOP)/estimate/compare.rst
	@tail -7 $(TOP)/estimate/compare.rst

# Layout pictures of the placed top
image-top: $(TOP)/place/homam_ixc.png

$(TOP)/place/image_inputs.sha256: $(TOP)/place/homam_ixc.odb $(TOP_FLOW)/image.tcl $(SLICE_LEF) FORCE
	$(stamp)

$(TOP)/place/homam_ixc.png: $(TOP)/place/image_inputs.sha256
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=place openroad -threads $(TOP_THREADS) -no_splash -exit \
		$(TOP_FLOW)/image.tcl > $(TOP)/place/image.log 2>&1
	@grep "^image:" $(TOP)/place/image.log

# Layout pictures of the routed top
image-route-top: $(TOP)/final/homam_ixc.png

$(TOP)/final/image_inputs.sha256: $(TOP)/final/homam_ixc.def $(TOP_FLOW)/image.tcl $(SLICE_LEF) FORCE
	$(stamp)

$(TOP)/final/homam_ixc.png: $(TOP)/final/image_inputs.sha256
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=final openroad -threads $(TOP_THREADS) -no_splash -exit \
		$(TOP_FLOW)/image.tcl > $(TOP)/final/image.log 2>&1
	@grep "^image:" $(TOP)/final/image.log

# Bump feed points for sign-off's IR drop, from the power grid stage
bumps-top: $(TOP)/pdn/homam_ixc.odb
	$(PYTHON) scripts/bump_sources.py $(TOP)/pdn/bumps.txt --out signoff/homam_ixc.bumps.toml
