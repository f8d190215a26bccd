# ============================================================================
# eco.mk    Patched sources of the changed top and their synthesis
# ============================================================================

# Included by the Makefile after flow/layout.mk and scripts/checks.mk. The
# base's sources stay as they are: the patches in eco/ apply to a copy, which
# eco/metal.mk builds the metal-only change of release 1.3 from.

ECO_DIR      := build/malabo_roi_metal
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_FROZEN   := $(sort $(shell find rtl model tb tests -type f)) design.json

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# The case files are written again by the patched generator. Their stimulus
# must stay as it is, so only the expected ROIs may change.
$(ECO_SRC)/inputs.stamp: stamps
	$(call content_stamp,$(ECO_FROZEN) $(ECO_PATCHES),true)

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.stamp
	@echo "eco: patched sources in $(ECO_SRC)"
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests
	@cp -r rtl model tb tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch \
			|| { echo "FAIL  $$patch does not apply"; exit 1; }; \
	done
	@python3 $(ECO_SRC)/model/make_cases.py --out $(ECO_SRC)/tests/cases > $(ECO_SRC)/cases.log 2>&1 \
		|| { tail -n 20 $(ECO_SRC)/cases.log; exit 1; }
	@for stim in tests/cases/*.stim.hex; do \
		cmp -s $$stim $(ECO_SRC)/$$stim || { echo "FAIL  stimulus changed: $$stim"; exit 1; }; \
	done
	@touch $@

.PHONY: eco-source
eco-source: $(ECO_SRC)/patched

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The same script and constraints as the base top. Its netlist is what the
# change takes the changed registers' cones from.
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_SOURCES  = $(call json_files,eco/design.json)

$(ECO_SYNTH)/inputs.stamp: stamps $(ECO_SRC)/patched
	$(call content_stamp,$(ECO_SOURCES) constraints/malabo_roi.sdc \
		constraints/malabo_roi_func.sdc $(SYNTH_SCRIPTS),$(SYNTH_VERSION))

$(ECO_SYNTH)/malabo_roi.v: $(ECO_SYNTH)/inputs.stamp
	@echo "synthesis: malabo_roi, patched"
	@rm -rf $(ECO_SYNTH)/stages $(ECO_SYNTH)/hints
	@$(SYNTHESIZE) malabo_roi $(ECO_SYNTH) constraints/malabo_roi_func.sdc $(ECO_SOURCES) \
		> $(ECO_SYNTH)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH)/synth.log; exit 1; }
	@cat $(ECO_SYNTH)/figures.txt

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/malabo_roi.v

# ----------------------------------------------------------------------------
# Cell functions for the cone finder
# ----------------------------------------------------------------------------

# The typical views of every cell family, the register files and the tile,
# which give the cone finder each cell's function
ECO_LIBRARY    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY     = $(wildcard $(foreach kind,AO INVBUF OA SIMPLE,$(ECO_LIBRARY)/asap7sc7p5t_$(kind)_*VT_TT_nldm_2*.lib.gz)) \
                  $(filter-out %SRAM_TT_nldm_220123.lib,$(wildcard $(ECO_LIBRARY)/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib)) \
                  $(ECO_LIBRARY)/fakeregfile_128x64.lib $(ECO_LIBRARY)/fakeregfile_32x46.lib \
                  $(LAYOUT_TILE_DIR)/roi_tile_tt.lib
