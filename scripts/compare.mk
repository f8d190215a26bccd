# ============================================================================
# compare.mk    ROI traces of this base and of the previous release compared
# ============================================================================

# Included by the Makefile after scripts/checks.mk. The previous release's
# top is rebuilt as sources from its build commit: the commit's RTL, model,
# testbench and cases, with the patches of its eco folder applied where it
# has one, as its make eco-source applied them. The testbench then runs once
# on this base and once on that copy, each time with a monitor that writes
# every ROI transferred at the port, and the two traces must agree ROI by
# ROI, edge and word, but for the moves that COMPARE_MOVES lists. Every
# stimulus and expected output that the previous release's generator writes
# must equal this base's byte for byte.

COMPARE_RELEASE    ?= 1.5
COMPARE_COMMIT     ?= 333347b
COMPARE_DIR        := build/release_compare
COMPARE_SRC        := $(COMPARE_DIR)/src
COMPARE_RUNS       ?= workload
# ROIs that this base sends at other edges than the previous release, on
# purpose, with the reason of each (scripts/roi_compare.py); empty for none
COMPARE_MOVES      ?= tests/compare/release_$(COMPARE_RELEASE)_moves.txt

$(COMPARE_SRC)/patched: stamps
	@echo "compare: sources of release $(COMPARE_RELEASE) from $(COMPARE_COMMIT)"
	@rm -rf $(COMPARE_SRC) && mkdir -p $(COMPARE_SRC)
	@git rev-parse --verify -q $(COMPARE_COMMIT)^{commit} > /dev/null \
		|| { echo "FAIL  commit $(COMPARE_COMMIT) is not in this clone"; exit 1; }
	@git archive $(COMPARE_COMMIT) design.json rtl model tb tests | tar -x -C $(COMPARE_SRC)
	@if git cat-file -e $(COMPARE_COMMIT):eco 2> /dev/null; then \
		git archive $(COMPARE_COMMIT) eco | tar -x -C $(COMPARE_SRC); \
		for patch in $(COMPARE_SRC)/eco/*.patch; do \
			test -r $$patch || { echo "FAIL  no patch in $(COMPARE_COMMIT)"; exit 1; }; \
			patch -p1 -s --no-backup-if-mismatch -d $(COMPARE_SRC) < $$patch \
				|| { echo "FAIL  $$patch does not apply"; exit 1; }; \
		done; \
	fi
	@rm -rf $(COMPARE_SRC)/tests/cases && mkdir -p $(COMPARE_SRC)/tests/cases
	@python3 $(COMPARE_SRC)/model/make_cases.py --out $(COMPARE_SRC)/tests/cases > $(COMPARE_SRC)/cases.log 2>&1 \
		|| { tail -n 20 $(COMPARE_SRC)/cases.log; exit 1; }
	@count=0; \
		for case in $(COMPARE_SRC)/tests/cases/*.hex; do \
			name=tests/cases/$$(basename $$case); \
			cmp -s $$case $$name || { echo "FAIL  $$name differs from release $(COMPARE_RELEASE)'s"; exit 1; }; \
			count=$$((count + 1)); \
		done; \
		test $$count -gt 0 || { echo "FAIL  release $(COMPARE_RELEASE)'s generator wrote no case"; exit 1; }; \
		echo "compare: $$count case files equal to release $(COMPARE_RELEASE)'s"
	@touch $@

# the previous release's file list, from its own description, since a
# release can add or drop files
COMPARE_SOURCES = $(addprefix $(COMPARE_SRC)/,$(call json_files,$(COMPARE_SRC)/design.json))

.PHONY: release-compare
release-compare: $(COMPARE_SRC)/patched
	@printf '%s\n' $(CHECKS_SEQ_MODEL) $(CHECKS_MACRO_MODELS) $(TOP_SOURCES) \
		tb/malabo_roi_tb.sv scripts/roi_trace.sv > $(COMPARE_DIR)/base.f
	@printf '%s\n' $(CHECKS_SEQ_MODEL) $(addprefix $(COMPARE_SRC)/,$(CHECKS_MACRO_MODELS)) \
		$(COMPARE_SOURCES) $(COMPARE_SRC)/tb/malabo_roi_tb.sv scripts/roi_trace.sv > $(COMPARE_DIR)/release.f
	@for file in $$(cat $(COMPARE_DIR)/release.f); do \
		test -r $$file || { echo "FAIL  $$file missing from release $(COMPARE_RELEASE)"; exit 1; }; \
	done
	@failed=0; \
		for run in $(COMPARE_RUNS); do \
			for build in base release; do \
				cases=tests/cases; \
				test $$build = base || cases=$(COMPARE_SRC)/tests/cases; \
				log=$(COMPARE_DIR)/$$build.$$run.log; \
				trace=$(COMPARE_DIR)/$$build.$$run.trace; \
				status=0; \
				rm -f $$trace; \
				$(call SIM_RUN,$(COMPARE_DIR)/$$build.f,roi_trace) +test=$$run +cases=$$cases \
					+trace=$$trace > $$log 2>&1 || status=$$?; \
				printf '%-9s %-8s %s\n' $$run $$build "$$(grep -h -E '^(BENCH|TRACE)' $$log | tr '\n' ' ')"; \
				grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL' $$log && \
					test $$status -eq 0 -a -r $$trace || failed=$$((failed + 1)); \
			done; \
			status=0; \
			python3 scripts/roi_compare.py $(COMPARE_DIR)/release.$$run.trace \
				$(COMPARE_DIR)/base.$$run.trace $(if $(COMPARE_MOVES),--moves $(COMPARE_MOVES)) \
				> $(COMPARE_DIR)/$$run.txt 2>&1 || status=$$?; \
			cat $(COMPARE_DIR)/$$run.txt; \
			test $$status -eq 0 || failed=$$((failed + 1)); \
		done; \
		echo "$$failed failed"; \
		test $$failed -eq 0
