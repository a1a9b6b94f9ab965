# Revision B testbench runs

REVB_TB := build/revb_tb
REVB_TB_RTL_PATCH := eco/revision_b.patch
REVB_TB_PATCH := eco/revision_b_tb.patch
REVB_TB_NEW_RUNS := +test=revb_pick +test=revb_fills +test=revb_events +test=revb_misses +test=revb_reuse \
	+test=revb_events,+seed=2 +test=revb_misses,+seed=2
REVB_TB_OLD_RUNS := $(shell $(PYTHON) -c 'import json; \
	print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
REVB_TB_PERIOD := +period_ns=1.111

.PHONY: revb-tb-sources revb-tb-runs revb-tb-refuse-a revb-tb-trace test-revb-tb-trace

# $(call revb_tb_sources,FOLDER,RTL_PATCH): copies of rtl/ and tb/ with the patches applied, and their file list
define revb_tb_sources
	@rm -rf $(1)/src
	@mkdir -p $(1)/src
	@cp -r rtl tb $(1)/src/
	$(if $(2),@test -f $(2) || { echo "FAIL revb-tb: the RTL patch $(2) is missing"; exit 1; })
	$(if $(2),@patch -s -d $(1)/src -p1 --forward --no-backup-if-mismatch < $(2) \
		|| { echo "FAIL revb-tb: $(2) does not apply"; exit 1; })
	@patch -s -d $(1)/src -p1 --forward --no-backup-if-mismatch < $(REVB_TB_PATCH) \
		|| { echo "FAIL revb-tb: $(REVB_TB_PATCH) does not apply"; exit 1; }
	@$(call bench_file_list,$(1)/plain.f)
	@sed -e 's#^+incdir+tb$$#+incdir+$(1)/src/tb#' -e 's#^tb/#$(1)/src/tb/#' -e 's#^rtl/#$(1)/src/rtl/#' \
		$(1)/plain.f > $(1)/files.f
	@echo "revb-tb: sources in $(1)/src, RTL patch '$(2)', testbench patch $(REVB_TB_PATCH)"
endef

# $(call revb_tb_run_all,FOLDER,RUNS,EXTRA): every run, two at a time, one PASS or FAIL line each
define revb_tb_run_all
	@mkdir -p $(1)/runs
	@echo "revb-tb: compiling $(BENCH_TOP) in $(1)"
	@$(call bench_sim,$(1)/files.f,$(BENCH_TOP),$(1)/runs/compile.log,$(BENCH_THREADS),+test=none,$(1)/cache) || true
	@printf '%s\n' $(2) | xargs -P 2 -I RUN sh -c 'name=$$(echo RUN | tr -c "a-z0-9_\n" _); \
		$(call bench_sim,$(1)/files.f,$(BENCH_TOP),$(1)/runs/$$name.log,$(BENCH_THREADS),$$(echo RUN | tr , " ") $(3) $(REVB_TB_PERIOD),$(1)/cache); \
		status=$$?; if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(1)/runs/$$name.log; then echo "PASS RUN"; \
		else echo "FAIL RUN (status $$status, $(1)/runs/$$name.log)"; fi' | tee $(1)/runs/results.txt
endef

revb-tb-sources:
	$(call revb_tb_sources,$(REVB_TB)/b,$(REVB_TB_RTL_PATCH))

# Every run of revision A and the runs of revision B, on the patched RTL with +revision_b
revb-tb-runs: revb-tb-sources
	$(call revb_tb_run_all,$(REVB_TB)/b,$(REVB_TB_OLD_RUNS) $(REVB_TB_NEW_RUNS),+revision_b)
	@passed=$$(grep -c "^PASS" $(REVB_TB)/b/runs/results.txt); failed=$$(grep -c "^FAIL" $(REVB_TB)/b/runs/results.txt); \
		echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The revision B runs must fail on the frozen RTL, which wakes a fill's first waiter by age
revb-tb-refuse-a:
	$(call revb_tb_sources,$(REVB_TB)/a,)
	$(call revb_tb_run_all,$(REVB_TB)/a,+test=revb_pick +test=revb_fills +test=revb_misses,+revision_b)
	@if grep -q "^PASS" $(REVB_TB)/a/runs/results.txt; then \
		echo "FAIL revb-tb-refuse-a: a revision B run passed on revision A"; exit 1; fi
	@grep -h "^BENCH ERROR" $(REVB_TB)/a/runs/*test_revb_*.log | cut -c1-160 | sort -u -t: -k3 | head -6
	@echo "PASS revb-tb-refuse-a: every revision B run failed on revision A"

# The sustained workload's port trace on revision B, set against the frozen trace
revb-tb-trace: revb-tb-sources
	@mkdir -p $(REVB_TB)/b/trace
	@echo "revb-tb-trace: running $(BENCH_TOP) $(GOLDEN_RUN) +revision_b +trace_print"
	@$(call bench_sim,$(REVB_TB)/b/files.f,$(BENCH_TOP),$(REVB_TB)/b/trace/sim.log,$(BENCH_THREADS),$(GOLDEN_RUN) +revision_b +trace_print,$(REVB_TB)/b/cache); \
		status=$$?; grep -v '^TRACE ' $(REVB_TB)/b/trace/sim.log | tail -4; \
		if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(REVB_TB)/b/trace/sim.log; then \
			echo "FAIL revb-tb-trace: the run did not pass (status $$status)"; exit 1; fi
	@sed -n 's/^TRACE //p' $(REVB_TB)/b/trace/sim.log > $(REVB_TB)/b/trace/workload_trace.txt
	@tclsh eco/trace_compare.tcl $(GOLDEN_TRACE) $(REVB_TB)/b/trace/workload_trace.txt > $(REVB_TB)/b/trace/compare.txt; \
		status=$$?; cat $(REVB_TB)/b/trace/compare.txt; exit $$status

# The comparison must refuse a trace whose measured window differs in one cycle. The changed line is
# a payload, which lands in the window, because the middle handshake change falls in the warm-up,
# which the comparison reports without judging.
test-revb-tb-trace:
	@mkdir -p $(REVB_TB)/bad
	@tclsh tb/corrupt_trace.tcl $(GOLDEN_TRACE) $(REVB_TB)/bad/changed.txt payload
	@if tclsh eco/trace_compare.tcl $(GOLDEN_TRACE) $(REVB_TB)/bad/changed.txt > $(REVB_TB)/bad/compare.txt; then \
		echo "FAIL test-revb-tb-trace: a changed window was accepted"; exit 1; fi
	@grep "^FAIL" $(REVB_TB)/bad/compare.txt
	@echo "PASS test-revb-tb-trace: the comparison refused a changed window"
