# ============================================================================
# compare.mk    ROI traces of the base and the changed sources compared
# ============================================================================

# Included by the Makefile after eco/eco.mk. The testbench runs once on the
# base's sources and cases and once on the patched copy, each time with a
# monitor that writes every ROI transferred at the port. The two traces must
# agree ROI by ROI, edge and word.

COMPARE_DIR        := $(ECO_DIR)/compare
COMPARE_RUNS       ?= workload
COMPARE_ECO_MACROS := $(ECO_SRC)/rtl/macros/fakeregfile_128x64.sv \
                      $(ECO_SRC)/rtl/macros/fakeregfile_32x46.sv

.PHONY: eco-compare
eco-compare: $(ECO_SRC)/patched
	@mkdir -p $(COMPARE_DIR)
	@printf '%s\n' $(CHECKS_SEQ_MODEL) $(CHECKS_MACRO_MODELS) $(TOP_SOURCES) \
		tb/malabo_roi_tb.sv scripts/roi_trace.sv > $(COMPARE_DIR)/base.f
	@printf '%s\n' $(CHECKS_SEQ_MODEL) $(COMPARE_ECO_MACROS) $(ECO_SOURCES) \
		$(ECO_SRC)/tb/malabo_roi_tb.sv scripts/roi_trace.sv > $(COMPARE_DIR)/patched.f
	@failed=0; \
		for run in $(COMPARE_RUNS); do \
			for build in base patched; do \
				cases=tests/cases; \
				test $$build = base || cases=$(ECO_SRC)/tests/cases; \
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
			python3 scripts/roi_compare.py $(COMPARE_DIR)/base.$$run.trace \
				$(COMPARE_DIR)/patched.$$run.trace > $(COMPARE_DIR)/$$run.txt 2>&1 || status=$$?; \
			cat $(COMPARE_DIR)/$$run.txt; \
			test $$status -eq 0 || failed=$$((failed + 1)); \
		done; \
		echo "$$failed failed"; \
		test $$failed -eq 0
