# Revision B's RTL and its checks

REVB := build/revb
REVB_PATCH := eco/revision_b.patch
REVB_RUNS ?= $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

# $(call revb_list,DESIGN,FILE,BENCH): a design's file list with its RTL taken from the patched copy
revb_list = $(PYTHON) -c 'import json, os, sys; design = json.load(open(sys.argv[1])); bench = design["bench"]; \
	files = [os.path.join("$(REVB)", name) if name.startswith("rtl/") else name for name in design["files"]]; \
	files = ["+incdir+" + folder for folder in bench["inc"]] + [os.path.expandvars(name) for name in bench["files"]] + files if sys.argv[2] == "bench" else files; \
	print("\n".join(files))' $(1) $(3) > $(2)

.PHONY: revb-rtl revb-bench revb-verilate revb-synth-slice revb-equiv-slice

# Copy the frozen RTL to the build folder, apply the patch and write the file lists
revb-rtl: $(REVB)/ixc_slice.f

$(REVB)/ixc_slice.f: $(REVB_PATCH) $(SLICE_RTL) $(TOP_RTL) designs/ixc_slice.json design.json
	rm -rf $(REVB)/rtl
	mkdir -p $(REVB)
	cp -r rtl $(REVB)/rtl
	patch -d $(REVB) -p1 --forward --no-backup-if-mismatch < $(REVB_PATCH)
	$(call revb_list,design.json,$(REVB)/homam_ixc.f,rtl)
	$(call revb_list,design.json,$(REVB)/bench.f,bench)
	$(call revb_list,designs/ixc_slice.json,$@,rtl)

# Run every testbench run of revision A on the patched copy, two at a time
revb-bench: $(REVB)/ixc_slice.f
	@mkdir -p $(REVB)/bench
	@echo "revb-bench: compiling $(BENCH_TOP) on the patched RTL"
	@$(call bench_sim,$(REVB)/bench.f,$(BENCH_TOP),$(REVB)/bench/compile.log,$(BENCH_THREADS),+test=none,$(REVB)/bench/cache) || true
	@printf '%s\n' $(REVB_RUNS) | xargs -P 2 -I RUN sh -c 'name=$$(echo RUN | tr -c "a-z0-9\n" _); \
		$(call bench_sim,$(REVB)/bench.f,$(BENCH_TOP),$(REVB)/bench/$$name.log,$(BENCH_THREADS),$$(echo RUN | tr , " ") +revision_b,$(REVB)/bench/cache); \
		status=$$?; if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(REVB)/bench/$$name.log; then echo "PASS RUN"; \
		else echo "FAIL RUN (status $$status, $(REVB)/bench/$$name.log)"; fi' | tee $(REVB)/bench/results.txt
	@passed=$$(grep -c "^PASS" $(REVB)/bench/results.txt); failed=$$(grep -c "^FAIL" $(REVB)/bench/results.txt); \
		echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The testbench on the patched copy in Verilator, every run with +revision_b
revb-verilate: $(REVB)/ixc_slice.f
	@mkdir -p $(REVB)/verilator
	@echo "revb-verilate: building $(BENCH_TOP) in Verilator"
	@verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--x-initial unique --x-assign unique --top-module $(BENCH_TOP) --Mdir $(REVB)/verilator/obj \
		-o $(BENCH_TOP) -f $(REVB)/bench.f > $(REVB)/verilator/build.log 2>&1 \
		|| { tail -5 $(REVB)/verilator/build.log; echo "FAIL revb-verilate: see $(REVB)/verilator/build.log"; exit 1; }
	@printf '%s\n' $(REVB_RUNS) | xargs -P 2 -I RUN sh -c 'name=$$(echo RUN | tr -c "a-z0-9\n" _); \
		$(REVB)/verilator/obj/$(BENCH_TOP) $$(echo RUN | tr , " ") +revision_b > $(REVB)/verilator/$$name.log 2>&1; \
		status=$$?; if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(REVB)/verilator/$$name.log; then echo "PASS RUN"; \
		else echo "FAIL RUN (status $$status, $(REVB)/verilator/$$name.log)"; fi' | tee $(REVB)/verilator/results.txt
	@passed=$$(grep -c "^PASS" $(REVB)/verilator/results.txt); failed=$$(grep -c "^FAIL" $(REVB)/verilator/results.txt); \
		echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Prove a netlist of revision B's slice, by default its synthesis, equal to the patched RTL
REVB_NETLIST ?= $(REVB)/ixc_slice/synth/ixc_slice.v
revb-equiv-slice: $(REVB)/ixc_slice.f $(REVB_NETLIST)
	mkdir -p $(REVB)/equiv/in
	$(call reference,ixc_slice,$(SS_LIBRARIES),$(REVB)/ixc_slice.f,$(REVB)/equiv,scan_out)
	tclsh scripts/drop_ports.tcl $(REVB_NETLIST) $(REVB)/equiv/in/net.v scan_out
	$(call equivalence,ixc_slice,clk,$(REVB)/equiv)

# Synthesis of the patched slice, on revision A's thread count so that the two compare
$(REVB)/ixc_slice/%: THREADS = $(SLICE_THREADS)
revb-synth-slice: $(REVB)/ixc_slice/synth/ixc_slice.v

$(REVB)/ixc_slice/synth/ixc_slice.v: $(REVB)/ixc_slice.f constraints/ixc_slice/func.sdc $(SYNTH_SCRIPTS)
	mkdir -p $(@D)
	cp $(REVB)/ixc_slice.f $(@D)/files.f
	$(call synthesize,ixc_slice,$(@D)/files.f,$(@D),rst_n)
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(@D)/synth.log
	@cat $(@D)/flavours.rpt
