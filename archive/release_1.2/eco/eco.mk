# ============================================================================
# eco.mk    Functional ECO of the routed top
# ============================================================================

# Included by the Makefile after flow/layout.mk and scripts/checks.mk. The
# frozen sources stay as they are: the patches in eco/ apply to a copy.

ECO_DIR      := build/malabo_roi_eco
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

# The same script and constraints as the frozen top. Its netlist is what
# the ECO takes the changed registers' cones from.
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
# Cones, layout stage and fill
# ----------------------------------------------------------------------------

# The routed top of the frozen release is the start. Its netlist and the
# patched one are compared register by register, and the cones of the
# registers that changed are listed as edits for the layout stage.
ECO_LAYOUT     := $(ECO_DIR)/layout
ECO_START      := $(LAYOUT_TOP_DIR)/6_final.odb
ECO_SETTINGS   := flow/malabo_roi_eco.tcl
ECO_LIBRARY    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY     = $(wildcard $(foreach kind,AO INVBUF OA SIMPLE,$(ECO_LIBRARY)/asap7sc7p5t_$(kind)_*VT_TT_nldm_2*.lib.gz)) \
                  $(filter-out %SRAM_TT_nldm_220123.lib,$(wildcard $(ECO_LIBRARY)/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib)) \
                  $(ECO_LIBRARY)/fakeregfile_128x64.lib $(ECO_LIBRARY)/fakeregfile_32x46.lib \
                  $(LAYOUT_TILE_DIR)/roi_tile_tt.lib
ECO_ENV         = LAYOUT_SETTINGS=$(LAYOUT_TOP_SETTINGS) ECO_SETTINGS=$(ECO_SETTINGS) \
                  LAYOUT_OUT=$(ECO_LAYOUT) LAYOUT_NETLIST=$(ECO_SYNTH)/malabo_roi.v \
                  LAYOUT_SDC="constraints/malabo_roi_flow.sdc" $(LAYOUT_VIEW_ENV)

$(ECO_LAYOUT)/edits.txt: $(ECO_SYNTH)/malabo_roi.v $(LAYOUT_TOP_DIR)/6_final.v $(LAYOUT_TOP_DIR)/6_final.def \
		$(LAYOUT_TILE_DIR)/roi_tile_tt.lib flow/eco_cones.py
	@mkdir -p $(@D)
	@echo "eco: changed cones"
	@python3 flow/eco_cones.py --top malabo_roi --routed $(LAYOUT_TOP_DIR)/6_final.v \
		--def $(LAYOUT_TOP_DIR)/6_final.def --changed $(ECO_SYNTH)/malabo_roi.v \
		--liberty $(ECO_LIBERTY) --hold scan_en test_mode \
		--inserted 'port:scan_out*' 'u_tile_*/scan_in*' --out $@.new > $(@D)/cones.log 2>&1 \
		|| { tail -n 20 $(@D)/cones.log; exit 1; }
	@mv $@.new $@
	@grep -E '^(  changed|cells to add)' $(@D)/cones.log

$(ECO_LAYOUT)/eco.stamp: layout-stamps
	$(call layout_stamp,$@,$(LAYOUT_TOP_ROUTE_COMMON) $(ECO_SETTINGS) flow/functional_eco.tcl, \
		$(LAYOUT_TOP_SETTINGS) design route)

$(ECO_LAYOUT)/finish.stamp: layout-stamps
	$(call layout_stamp,$@,$(LAYOUT_TOP_ROUTE_COMMON) flow/finish.tcl, \
		$(LAYOUT_TOP_SETTINGS) design cts taps route eco)

$(ECO_LAYOUT)/5_3_eco.odb: $(ECO_START) $(ECO_LAYOUT)/edits.txt $(ECO_LAYOUT)/eco.stamp
	$(call layout_run,flow/functional_eco.tcl,$(ECO_LAYOUT),5_3_eco,$(ECO_ENV) \
		ECO_START=$(ECO_START) ECO_EDITS=$(ECO_LAYOUT)/edits.txt)
	@grep '^ECO: round\|^ECO: [0-9]* cells added, [0-9]* nets' $(ECO_LAYOUT)/5_3_eco.log

$(ECO_LAYOUT)/6_final.odb: $(ECO_LAYOUT)/5_3_eco.odb $(ECO_LAYOUT)/finish.stamp
	$(call layout_run,flow/finish.tcl,$(ECO_LAYOUT),6_final,$(ECO_ENV))

$(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.v $(ECO_LAYOUT)/6_final.spef: $(ECO_LAYOUT)/6_final.odb
	@:

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.def $(LAYOUT_TILE_DIR)/6_final.gds flow/stream_gds.py
	$(top_stream)

.PHONY: eco-route eco-gds
eco-route: $(ECO_LAYOUT)/6_final.def
eco-gds: $(ECO_LAYOUT)/6_final.gds

# ----------------------------------------------------------------------------
# Views of the changed top
# ----------------------------------------------------------------------------

# Release 1.2 delivers the changed top as malabo_roi, with the same LEF.
$(eval $(call top_view_rules,$(ECO_LAYOUT),$(ECO_ENV)))

ECO_OWN_VIEWS := $(ECO_LAYOUT)/malabo_roi.lef $(ECO_LAYOUT)/malabo_roi_ss.lib \
                 $(ECO_LAYOUT)/malabo_roi_tt.lib $(ECO_LAYOUT)/malabo_roi_ff.lib

.PHONY: eco-views
eco-views: $(ECO_OWN_VIEWS)

# ----------------------------------------------------------------------------
# Own checks of the changed top
# ----------------------------------------------------------------------------

# The project's own checks, run on the changed top, its synthesis and the
# patched sources and cases, in a folder of their own
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_CHECKS_VARIABLES = CHECKS_DIR=$(ECO_CHECKS_DIR) \
	CHECKS_TOP_NETLIST=$(ECO_LAYOUT)/6_final.v CHECKS_TOP_DEF=$(ECO_LAYOUT)/6_final.def \
	CHECKS_FLAT_TOP_NETLIST=$(ECO_LAYOUT)/6_final.v CHECKS_FLAT_TOP_SPEF=$(ECO_LAYOUT)/6_final.spef \
	CHECKS_FREEZE_SYNTH=$(ECO_SYNTH)/malabo_roi.v \
	CHECKS_FOUR_STATE_RTL="$(ECO_SOURCES)" CHECKS_BENCH_SOURCES="$(ECO_SOURCES)" \
	CHECKS_BENCH_TB=$(ECO_SRC)/tb/malabo_roi_tb.sv CHECKS_BENCH_CASES=+cases=$(ECO_SRC)/tests/cases \
	CHECKS_HOLD_DATABASE=$(ECO_LAYOUT)/6_final.odb CHECKS_HOLD_REPORT=$(ECO_CHECKS_DIR)/hold_buffers.txt

# The workload's ROIs are also compared with those of release 1.1, and the
# changed top's LEF with the frozen top's.
.PHONY: eco-checks eco-lef
eco-checks: $(ECO_SRC)/patched
	@status=0; \
		$(MAKE) --no-print-directory --keep-going own-checks $(ECO_CHECKS_VARIABLES) || status=1; \
		$(MAKE) --no-print-directory eco-compare || status=1; \
		$(MAKE) --no-print-directory eco-lef || status=1; \
		test $$status -eq 0

eco-lef: $(ECO_LAYOUT)/malabo_roi.lef $(LAYOUT_TOP_DIR)/malabo_roi.lef
	@cmp $^ && echo "pass  LEF of the changed top equals that of release 1.1" \
		|| { echo "FAIL  LEF of the changed top differs from that of release 1.1"; exit 1; }

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

$(ECO_LAYOUT)/route.png: LAYOUT_PICTURE_WIDTH = 720

$(ECO_LAYOUT)/eco_cells.png: $(ECO_LAYOUT)/6_final.def flow/eco_image.tcl $(LAYOUT_TILE_DIR)/roi_tile.lef
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LAYOUT_PICTURE_LEFS)" IMAGE_DEF=$(abspath $<) \
		IMAGE_PNG=$(abspath $@) IMAGE_WIDTH=700 IMAGE_MARGIN=4 IMAGE_CELLS='eco_*' IMAGE_NETS='eco_*' \
		$(LAYOUT_VIEWER) -exit flow/eco_image.tcl > $(@D)/image_cells.log 2>&1 \
		|| { tail -n 20 $(@D)/image_cells.log; exit 1; }

.PHONY: eco-pictures
eco-pictures: $(ECO_LAYOUT)/route.png $(ECO_LAYOUT)/eco_cells.png

# ----------------------------------------------------------------------------
# Equivalence of the changed top
# ----------------------------------------------------------------------------

# The changed routed top against the patched RTL, the tile a black box and
# the scan outputs left out, in the folder of the other proofs
# folder of the other proofs. The proof reads the slow corner's RVT views,
# so a copy of the netlist names the RVT cell for every flavour, which
# share their function. The copy also takes each tile's scan inputs from the
# top's scan inputs, as the RTL does, since the tiles' inputs are compared
# and the layout feeds them from the top's chains.
ECO_EQ_DIR     := build/eq
ECO_EQ_NETLIST := $(ECO_DIR)/eq/malabo_roi.v

$(ECO_EQ_NETLIST): $(ECO_LAYOUT)/6_final.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< \
		| perl -0pe 's/(roi_tile u_tile_(\d+) \(.*?\.scan_in\(\{)[^}]*\}/$$1 . "scan_in[" . (2*$$2+1) . "], scan_in[" . (2*$$2) . "]}"/gse' \
		> $@

$(ECO_EQ_DIR)/malabo_roi_eco.inputs: stamps $(ECO_EQ_NETLIST) $(ECO_SYNTH)/malabo_roi.v
	$(call content_stamp,$(ECO_EQ_NETLIST) $(ECO_SOURCES) $(EQ_SCRIPTS),$(EQUIV_VERSION))

$(ECO_EQ_DIR)/malabo_roi_eco.pass: $(ECO_EQ_DIR)/malabo_roi_eco.inputs
	$(call equivalence,malabo_roi_eco,malabo_roi,$(ECO_EQ_NETLIST),$(ECO_SYNTH),-box roi_tile -scan scan_out,$(ECO_SOURCES))
	@cp $< $@

.PHONY: eco-eq
eco-eq: $(ECO_EQ_DIR)/malabo_roi_eco.pass

# ----------------------------------------------------------------------------
# Paths of the changed registers
# ----------------------------------------------------------------------------

# A report for the run record, with no verdict: each corner's worst setup
# and hold slack into the changed registers, and the worst path of the first
.PHONY: eco-paths
eco-paths: $(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/edits.txt
	@mkdir -p $(ECO_DIR)/paths
	@for corner in ss tt ff; do \
		upper=$$(echo $$corner | tr a-z A-Z); \
		env $(ECO_ENV) LAYOUT_CORNER=$$upper PATHS_DB=$(ECO_LAYOUT)/6_final.odb \
			PATHS_SPEF=$(ECO_LAYOUT)/malabo_roi_$$corner.spef PATHS_EDITS=$(ECO_LAYOUT)/edits.txt \
			PATHS_REPORT=$(ECO_DIR)/paths/$$corner.txt \
			$(PNR) -exit scripts/eco_paths.tcl > $(ECO_DIR)/paths/$$corner.log 2>&1 \
			|| { tail -n 5 $(ECO_DIR)/paths/$$corner.log; exit 1; }; \
		cat $(ECO_DIR)/paths/$$corner.txt; \
	done
