# Top-level rules

# These rules use the Makefile's stamp, file_list, layout and synthesize definitions.

TOP ?= build/homam_ixc
TOP_FLOW := flow/homam_ixc

# Runs of the top are pinned to four threads
TOP_THREADS := 4
$(TOP)/%: THREADS = $(TOP_THREADS)

# Slice views: the provisional abstract until the slice hands over its own
SLICE_LEF ?= $(TOP)/abstract/ixc_slice.lef
SLICE_LIB ?= $(TOP)/abstract/ixc_slice.lib

# Constraints: the project's, else the working copy under build/
TOP_SDC ?= $(firstword $(wildcard constraints/homam_ixc/func.sdc) $(TOP)/constraints/func.sdc)
export SLICE_LEF SLICE_LIB TOP_SDC

# Every layout stage reads the slice's views and the constraints
TOP_SETUP := flow/common/platform.tcl flow/common/stage.tcl flow/common/scan.tcl \
	$(TOP_FLOW)/setup.tcl tools/tools.mk $(SLICE_LEF) $(SLICE_LIB) $(TOP_SDC)
SLICE_LAYOUT := $(firstword $(wildcard build/ixc_slice/pdn/ixc_slice.def build/ixc_slice/floorplan/ixc_slice.def))

.PHONY: abstract-top floorplan-top pdn-top place-top congestion-top image-top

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
