# Tool commands

# Every run is pinned to this thread count, so that results repeat exactly
THREADS := 8

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Versions, counted in the content hash of each stage
TOOL_VERSIONS = $(shell $(SYNTH) --version | head -1; $(PNR) -version | head -1)

# $(call synthesize,TOP,FILE_LIST,FOLDER,RESET_PORTS,HARDENED_BLOCKS)
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(THREADS) "$(4)" "$(5)" > $(3)/synth.log 2>&1

# $(call layout,SCRIPT,LOG)
layout = $(PNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# $(call reference,TOP,LIBRARIES,FILE_LIST,FOLDER,REMOVED_PORTS): the RTL as the equivalence check's reference
reference = $(SYNTH) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) $(foreach port,$(5),--remove-port $(port)) \
	--threads $(THREADS) --findings $(4)/in/findings.txt -o $(4)/in/ref.v $$(cat $(3)) > $(4)/reference.log 2>&1

# $(call cone_proof,THREADS): the command that proves two netlists of cones equal, given their folder
cone_proof = tclsh tools/cone_proof.tcl $(1)

# $(call equivalence,TOP,CLOCKS,FOLDER): the checker refuses links and inputs in its own folder,
# so it runs in the real folder with its inputs in in/
equivalence = tclsh tools/equiv_job.tcl $(1) "$(2)" $(THREADS) $(3) && \
	cd $$(realpath $(3)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	tail -1 eqcheck.log; exit $$status
