# Hand-off views

# The hand-off takes each revision's published layouts as they are and never
# builds them, so that it cannot start a layout stage. A missing view stops it.

HANDOFF := build/handoff
HANDOFF_REVISIONS := rev_a rev_b
$(HANDOFF)/%: THREADS = 4

# Revision A, the frozen design
HANDOFF_SLICE_rev_a ?= build/ixc_slice/final
HANDOFF_TOP_rev_a ?= build/homam_ixc
HANDOFF_SLICE_RUN_rev_a ?= slice-signoff-3
HANDOFF_SLICE_COMMIT_rev_a ?= e1d276d
HANDOFF_TOP_RUN_rev_a ?= homam_ixc_signoff_1
HANDOFF_TOP_COMMIT_rev_a ?= 51cca23

# Revision B, the slice's ECO and the top built on it
HANDOFF_SLICE_rev_b ?= build/ixc_slice_b/final
HANDOFF_TOP_rev_b ?= build/homam_ixc_b
HANDOFF_SLICE_RUN_rev_b ?=
HANDOFF_SLICE_COMMIT_rev_b ?=
HANDOFF_TOP_RUN_rev_b ?=
HANDOFF_TOP_COMMIT_rev_b ?=

# Views of each level
HANDOFF_SLICE_FILES := ixc_slice.gds ixc_slice.lef $(foreach corner,SS TT FF,ixc_slice_$(corner).lib) ixc_slice.v ixc_slice.def
HANDOFF_TOP_FILES := homam_ixc.gds homam_ixc.v homam_ixc.def
handoff_written = $(foreach corner,SS TT FF,$(1)_$(corner).spef) $(foreach mode,func shift,$(1)_$(mode).sdc)
handoff_scripts = flow/common/spef.tcl flow/common/sdc.tcl flow/common/stage.tcl flow/common/platform.tcl \
	$(foreach mode,func shift,constraints/$(1)/$(mode).sdc)

# Stop when a source is missing, naming every missing one
define check_sources
	@missing=""; for file in $(1); do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "FAIL handoff: missing$$missing"; exit 1; fi
endef

# $(call handoff_level,REVISION,LEVEL,SOURCE,FILES,BLOCK_LEFS,BLOCK_LIBS_SS,BLOCK_LIBS_FF,RUN,COMMIT,READY,BUILT_ON)
# BUILT_ON names the slice's READY that the top copied and the one of the slice handed over.
define handoff_level
$(HANDOFF)/$(1)/$(2)/sources.sha256: FORCE
	@echo "handoff: $(1) $(2) from $(3)"
	$$(call check_sources,$(addprefix $(3)/,$(4)) $(5) $(6) $(7) $(10) $(11))
	@mkdir -p $$(@D)
	@sha256sum $(addprefix $(3)/,$(4)) $(5) $(6) $(7) $(10) $(11) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "changed sources: $$@"; fi

$(addprefix $(HANDOFF)/$(1)/$(2)/,$(4)): $(HANDOFF)/$(1)/$(2)/%: $(HANDOFF)/$(1)/$(2)/sources.sha256
	cp $(3)/$$* $$@

$(filter %.spef,$(addprefix $(HANDOFF)/$(1)/$(2)/,$(call handoff_written,$(2)))) &: $(HANDOFF)/$(1)/$(2)/sources.sha256 \
		flow/common/spef.tcl flow/common/platform.tcl
	HANDOFF_LEVEL=$(2) HANDOFF_FOLDER=$(HANDOFF)/$(1)/$(2) HANDOFF_DEF=$(3)/$(2).def HANDOFF_BLOCK_LEFS="$(5)" \
		$$(call layout,flow/common/spef.tcl,$(HANDOFF)/$(1)/$(2)/spef.log) \
		|| { tail -5 $(HANDOFF)/$(1)/$(2)/spef.log; exit 1; }
	@grep "^spef:" $(HANDOFF)/$(1)/$(2)/spef.log

$(filter %.sdc,$(addprefix $(HANDOFF)/$(1)/$(2)/,$(call handoff_written,$(2)))): $(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: \
		constraints/$(2)/%.sdc $(HANDOFF)/$(1)/$(2)/$(2)_SS.spef flow/common/sdc.tcl flow/common/stage.tcl flow/common/platform.tcl
	HANDOFF_LEVEL=$(2) HANDOFF_MODE=$$* HANDOFF_FOLDER=$(HANDOFF)/$(1)/$(2) HANDOFF_DEF=$(3)/$(2).def \
		HANDOFF_BLOCK_LEFS="$(5)" HANDOFF_BLOCK_LIBS_SS="$(6)" HANDOFF_BLOCK_LIBS_FF="$(7)" \
		$$(call layout,flow/common/sdc.tcl,$(HANDOFF)/$(1)/$(2)/sdc_$$*.log) \
		|| { tail -5 $(HANDOFF)/$(1)/$(2)/sdc_$$*.log; exit 1; }
	@grep "^sdc:" $(HANDOFF)/$(1)/$(2)/sdc_$$*.log

$(HANDOFF)/$(1)/$(2)/manifest.txt: $(addprefix $(HANDOFF)/$(1)/$(2)/,$(4) $(call handoff_written,$(2))) \
		scripts/handoff_manifest.tcl FORCE
	@rm -f $$@
	tclsh scripts/handoff_manifest.tcl --revision $(1) --level $(2) --folder $(HANDOFF)/$(1)/$(2) \
		--run "$(strip $(8))" --commit "$(strip $(9))" --files "$(4)" --generated "$(call handoff_written,$(2))" \
		--ready "$(10)" --built-on "$(11)" --generators "$(call handoff_scripts,$(2))" --out $$@
endef

# Slice and top of each revision
# The top reads its own copy of the slice's views, which must be the slice handed over.
define handoff_revision
$(call handoff_level,$(1),ixc_slice,$(HANDOFF_SLICE_$(1)),$(HANDOFF_SLICE_FILES),,,,\
	$(HANDOFF_SLICE_RUN_$(1)),$(HANDOFF_SLICE_COMMIT_$(1)),$(HANDOFF_SLICE_$(1))/READY,)
$(call handoff_level,$(1),homam_ixc,$(HANDOFF_TOP_$(1))/final,$(HANDOFF_TOP_FILES),\
	$(HANDOFF_TOP_$(1))/slice/ixc_slice.lef,$(HANDOFF_TOP_$(1))/slice/ixc_slice_SS.lib,$(HANDOFF_TOP_$(1))/slice/ixc_slice_FF.lib,\
	$(HANDOFF_TOP_RUN_$(1)),$(HANDOFF_TOP_COMMIT_$(1)),,$(HANDOFF_TOP_$(1))/slice/READY $(HANDOFF_SLICE_$(1))/READY)

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/ixc_slice/manifest.txt $(HANDOFF)/$(1)/homam_ixc/manifest.txt
	@cat $$^
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
