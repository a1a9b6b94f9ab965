# Top-level rules

# These rules use the Makefile's stamp, file_list, layout and synthesize definitions.

TOP ?= build/homam_ixc
TOP_FLOW := flow/homam_ixc

# Runs of the top are pinned to eight threads
TOP_THREADS := 8
$(TOP)/%: THREADS = $(TOP_THREADS)

# Slice views: a copy of the routed slice's abstract, slow-corner timing view
# and clock tree report, taken by 'make slice-views-top', so that every stage
# of the top reads the same slice until the copy is taken again
SLICE_VIEWS := $(TOP)/slice
SLICE_LEF ?= $(SLICE_VIEWS)/ixc_slice.lef
SLICE_LIB ?= $(SLICE_VIEWS)/ixc_slice_SS.lib
SLICE_CTS_LOG ?= $(SLICE_VIEWS)/cts.log

# Constraints: the project's, else the working copy under build/
TOP_SDC ?= $(firstword $(wildcard constraints/homam_ixc/func.sdc) $(TOP)/constraints/func.sdc)
export SLICE_LEF SLICE_LIB SLICE_CTS_LOG TOP_SDC

# Every layout stage reads the slice's views and the constraints
TOP_SETUP := flow/common/platform.tcl flow/common/stage.tcl flow/common/scan.tcl $(TOP_FLOW)/scan.tcl \
	$(TOP_FLOW)/setup.tcl tools/tools.mk $(SLICE_LEF) $(SLICE_LIB) $(SLICE_CTS_LOG) $(TOP_SDC)
SLICE_LAYOUT := $(firstword $(wildcard build/ixc_slice/pdn/ixc_slice.def build/ixc_slice/floorplan/ixc_slice.def))

.PHONY: slice-views-top abstract-top floorplan-top pdn-top place-top cts-top congestion-top image-top

# Copy the slice's views of the day, rebuilding them first if the slice
# changed; a missing copy is taken once, and a newer slice is taken only on
# request
define copy_slice_views
	mkdir -p $(SLICE_VIEWS)
	cp build/ixc_slice/final/ixc_slice.lef build/ixc_slice/final/ixc_slice_SS.lib build/ixc_slice/cts/cts.log $(SLICE_VIEWS)/
	@grep -h "^stage\|^setup_wns\|^hold_wns" build/ixc_slice/route/figures.txt
endef

slice-views-top: build/ixc_slice/final/ixc_slice_SS.lib
	$(copy_slice_views)

$(SLICE_VIEWS)/ixc_slice.lef $(SLICE_VIEWS)/ixc_slice_SS.lib $(SLICE_VIEWS)/cts.log &: | build/ixc_slice/final/ixc_slice_SS.lib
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

# Global route of the placed top, and its overflow by region
congestion-top: $(TOP)/congestion/regions.txt

$(TOP)/congestion/inputs.sha256: $(TOP)/place/homam_ixc.odb $(TOP_FLOW)/congestion.tcl $(TOP_SETUP) FORCE
	$(stamp)

$(TOP)/congestion/regions.txt: $(TOP)/congestion/inputs.sha256
	$(call layout,$(TOP_FLOW)/congestion.tcl,$(TOP)/congestion/congestion.log)
	@cat $@

# Layout pictures of the placed top
image-top: $(TOP)/place/homam_ixc.png

$(TOP)/place/image_inputs.sha256: $(TOP)/place/homam_ixc.odb $(TOP_FLOW)/image.tcl $(SLICE_LEF) FORCE
	$(stamp)

$(TOP)/place/homam_ixc.png: $(TOP)/place/image_inputs.sha256
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=place openroad -threads $(TOP_THREADS) -no_splash -exit \
		$(TOP_FLOW)/image.tcl > $(TOP)/place/image.log 2>&1
	@grep "^image:" $(TOP)/place/image.log
