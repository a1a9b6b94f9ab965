# Hand-off views

# The hand-off takes each revision's published layouts as they are and never
# builds them, so that it cannot start a layout stage. A missing view stops it.

HANDOFF := build/handoff
HANDOFF_REVISIONS := rev_a rev_b
$(HANDOFF)/%: THREADS = 4

# Revision A, the frozen design
HANDOFF_SLICE_rev_a ?= build/ixc_slice/final
HANDOFF_TOP_rev_a ?= build/homam_ixc
HANDOFF_SLICE_RUN_rev_a ?= signoff-make-6
HANDOFF_SLICE_COMMIT_rev_a ?= 26c0139
HANDOFF_TOP_RUN_rev_a ?= signoff-make-6
HANDOFF_TOP_COMMIT_rev_a ?= 26c0139

# Revision B, the slice's ECO and the top built on it
HANDOFF_SLICE_rev_b ?= build/ixc_slice_b/final
HANDOFF_TOP_rev_b ?= build/homam_ixc_b
HANDOFF_SLICE_RUN_rev_b ?= signoff-make-6
HANDOFF_SLICE_COMMIT_rev_b ?= 26c0139
HANDOFF_TOP_RUN_rev_b ?= signoff-make-6
HANDOFF_TOP_COMMIT_rev_b ?= 26c0139

# Views of each level
# The top also gets an abstract and a timing model of its own.
HANDOFF_SLICE_FILES := ixc_slice.gds ixc_slice.lef $(foreach corner,SS TT FF,ixc_slice_$(corner).lib) ixc_slice.v ixc_slice.def
HANDOFF_TOP_FILES := homam_ixc.gds homam_ixc.v homam_ixc.def
HANDOFF_TOP_VIEWS := homam_ixc.lef $(foreach corner,SS TT FF,homam_ixc_$(corner).lib)
handoff_written = $(foreach corner,SS TT FF,$(1)_$(corner).spef) \
	$(foreach mode,func shift,$(foreach corner,SS TT FF,$(1)_$(mode)_$(corner).sdc)) \
	$(if $(filter homam_ixc,$(1)),$(HANDOFF_TOP_VIEWS))
handoff_scripts = flow/common/spef.tcl flow/common/extraction.tcl flow/common/sdc.tcl flow/common/platform.tcl \
	$(foreach mode,func shift,constraints/$(1)/$(mode).sdc) $(if $(filter homam_ixc,$(1)),flow/homam_ixc/views.tcl)

# The slice's views that a top was built on, in the folder given
slice_lef = $(if $(1),$(1)/ixc_slice.lef)
slice_lib = $(if $(1),$(1)/ixc_slice_$(2).lib)
slice_views = $(if $(1),$(1)/ixc_slice.lef $(foreach corner,SS TT FF,$(1)/ixc_slice_$(corner).lib) $(1)/READY)

define newline


endef

# Stop when a source is missing, naming every missing one
define check_sources
	@missing=""; for file in $(1); do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "FAIL handoff: missing$$missing"; exit 1; fi
endef

# $(call handoff_level,REVISION,LEVEL,SOURCE,FILES,SLICE_VIEWS,RUN,COMMIT,READY,SLICE_READY)
# A top names the slice's views that it was built on, and the READY of the
# slice handed over, which must list the same sums.
define handoff_level
$(HANDOFF)/$(1)/$(2)/sources.sha256: FORCE
	@echo "handoff: $(1) $(2) from $(3)"
	$$(call check_sources,$(addprefix $(3)/,$(4)) $(call slice_views,$(5)) $(8) $(9))
	@mkdir -p $$(@D)
	@sha256sum $(addprefix $(3)/,$(4)) $(call slice_views,$(5)) $(8) $(9) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "changed sources: $$@"; fi

$(addprefix $(HANDOFF)/$(1)/$(2)/,$(4)): $(HANDOFF)/$(1)/$(2)/%: $(HANDOFF)/$(1)/$(2)/sources.sha256
	cp $(3)/$$* $$@

# The parasitics come from OpenROAD's extractor, the release that sign-off
# extracts with, so that the hand-off's SPEF is sign-off's: the router's own
# extractor gives the top about 7% more capacitance (design review AF-5).
$(filter %.spef,$(addprefix $(HANDOFF)/$(1)/$(2)/,$(call handoff_written,$(2)))) &: $(HANDOFF)/$(1)/$(2)/sources.sha256 \
		flow/common/spef.tcl flow/common/extraction.tcl flow/common/platform.tcl
	HANDOFF_LEVEL=$(2) HANDOFF_FOLDER=$(HANDOFF)/$(1)/$(2) HANDOFF_DEF=$(3)/$(2).def HANDOFF_BLOCK_LEFS="$(call slice_lef,$(5))" \
		$(OPENROAD) -exit flow/common/spef.tcl > $(HANDOFF)/$(1)/$(2)/spef.log 2>&1 \
		|| { tail -5 $(HANDOFF)/$(1)/$(2)/spef.log; exit 1; }
	@grep "^spef:" $(HANDOFF)/$(1)/$(2)/spef.log

$(foreach mode,func shift,$(foreach corner,SS TT FF,$(call handoff_sdc,$(1),$(2),$(3),$(5),$(mode),$(corner))$(newline)))

$(HANDOFF)/$(1)/$(2)/manifest.txt: $(addprefix $(HANDOFF)/$(1)/$(2)/,$(4) $(call handoff_written,$(2))) \
		scripts/handoff_manifest.tcl FORCE
	@rm -f $$@
	tclsh scripts/handoff_manifest.tcl --revision $(1) --level $(2) --folder $(HANDOFF)/$(1)/$(2) \
		--run "$(strip $(6))" --commit "$(strip $(7))" --files "$(4)" --generated "$(call handoff_written,$(2))" \
		--ready "$(8)" --built-on "$(if $(5),$(5)/READY $(9))" --generators "$(call handoff_scripts,$(2))" --out $$@
endef

# $(call handoff_sdc,REVISION,LEVEL,SOURCE,SLICE_VIEWS,MODE,CORNER): one mode's constraints at one corner
# Each corner has a session of its own, because the port budgets' reference
# register is the one nearest the mean clock arrival at the corners loaded.
define handoff_sdc
$(HANDOFF)/$(1)/$(2)/$(2)_$(5)_$(6).sdc: constraints/$(2)/$(5).sdc $(HANDOFF)/$(1)/$(2)/$(2)_$(6).spef \
		flow/common/sdc.tcl flow/common/platform.tcl
	HANDOFF_LEVEL=$(2) HANDOFF_MODE=$(5) HANDOFF_CORNER=$(6) HANDOFF_FOLDER=$(HANDOFF)/$(1)/$(2) HANDOFF_DEF=$(3)/$(2).def \
		HANDOFF_BLOCK_LEFS="$(call slice_lef,$(4))" HANDOFF_BLOCK_LIBS="$(call slice_lib,$(4),$(6))" \
		$(OPENROAD) -exit flow/common/sdc.tcl > $(HANDOFF)/$(1)/$(2)/sdc_$(5)_$(6).log 2>&1 \
		|| { tail -5 $(HANDOFF)/$(1)/$(2)/sdc_$(5)_$(6).log; exit 1; }
	@! grep -E "STA-036[0-9].*not found" $(HANDOFF)/$(1)/$(2)/sdc_$(5)_$(6).log \
		|| { echo "FAIL handoff: a name in constraints/$(2)/$(5).sdc matches nothing"; exit 1; }
	@grep "^sdc:" $(HANDOFF)/$(1)/$(2)/sdc_$(5)_$(6).log
endef

# $(call handoff_top_views,REVISION,CORNER): the top's timing model at one corner, and its abstract at SS
define handoff_top_views
$(HANDOFF)/$(1)/homam_ixc/homam_ixc_$(2).lib $(if $(filter SS,$(2)),$(HANDOFF)/$(1)/homam_ixc/homam_ixc.lef) &: \
		$(HANDOFF)/$(1)/homam_ixc/homam_ixc_$(2).spef $(HANDOFF)/$(1)/homam_ixc/homam_ixc_func_$(2).sdc \
		flow/homam_ixc/views.tcl flow/common/platform.tcl
	VIEW_CORNER=$(2) HANDOFF_FOLDER=$(HANDOFF)/$(1)/homam_ixc HANDOFF_DEF=$(HANDOFF_TOP_$(1))/final/homam_ixc.def \
		HANDOFF_BLOCK_LEFS="$(call slice_lef,$(HANDOFF_TOP_$(1))/slice)" \
		HANDOFF_BLOCK_LIBS="$(call slice_lib,$(HANDOFF_TOP_$(1))/slice,$(2))" \
		$$(call layout,flow/homam_ixc/views.tcl,$(HANDOFF)/$(1)/homam_ixc/views_$(2).log) \
		|| { tail -5 $(HANDOFF)/$(1)/homam_ixc/views_$(2).log; exit 1; }
	@grep "^views:" $(HANDOFF)/$(1)/homam_ixc/views_$(2).log
endef

# Slice and top of each revision
# The top reads its own copy of the slice's views, which must be the slice handed over.
define handoff_revision
$(call handoff_level,$(1),ixc_slice,$(HANDOFF_SLICE_$(1)),$(HANDOFF_SLICE_FILES),,\
	$(HANDOFF_SLICE_RUN_$(1)),$(HANDOFF_SLICE_COMMIT_$(1)),$(HANDOFF_SLICE_$(1))/READY,)
$(call handoff_level,$(1),homam_ixc,$(HANDOFF_TOP_$(1))/final,$(HANDOFF_TOP_FILES),$(HANDOFF_TOP_$(1))/slice,\
	$(HANDOFF_TOP_RUN_$(1)),$(HANDOFF_TOP_COMMIT_$(1)),,$(HANDOFF_SLICE_$(1))/READY)
$(foreach corner,SS TT FF,$(call handoff_top_views,$(1),$(corner))$(newline))

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/ixc_slice/manifest.txt $(HANDOFF)/$(1)/homam_ixc/manifest.txt
	@cat $$^
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# Read each level's hand-off views back into a timer of their own, with no
# other file of the project: setup and hold in both modes at SS and FF
# The timer is OpenSTA, as in sign-off. The router's timer derates the clock
# path of an output budget's reference register the other way under OCV, so
# it reads the slice's output ports up to 19 ps tighter (READBACK_TIMER).
READBACK_TIMER ?= sta -threads 4 -no_splash -exit
READBACK_RUNS := $(foreach level,ixc_slice homam_ixc,$(foreach mode,func shift,$(foreach corner,SS FF,$(level)-$(mode)-$(corner))))

define handoff_readback
.PHONY: handoff-readback-$(1)
handoff-readback-$(1): $(addprefix $(HANDOFF)/$(1)/readback/,$(addsuffix .log,$(READBACK_RUNS)))
	@grep -h "readback:" $$^

$(HANDOFF)/$(1)/readback/%.log: FORCE
	@mkdir -p $$(@D)
	@READBACK_FOLDER=$(HANDOFF)/$(1) READBACK_LEVEL=$$(word 1,$$(subst -, ,$$*)) \
		READBACK_MODE=$$(word 2,$$(subst -, ,$$*)) READBACK_CORNER=$$(word 3,$$(subst -, ,$$*)) \
		$$(READBACK_TIMER) scripts/handoff_readback.tcl > $$@.tmp 2>&1; status=$$$$?; mv $$@.tmp $$@; \
		grep -E "^(PASS|FAIL) readback" $$@ || echo "FAIL readback: no verdict in $$@"; exit $$$$status
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_readback,$(revision))))

.PHONY: handoff-readback
handoff-readback: $(addprefix handoff-readback-,$(HANDOFF_REVISIONS))
