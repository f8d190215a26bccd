# ============================================================================
# Makefile    Synthesis, layout, checks and sign-off of Malabo-ROI
# ============================================================================

SHELL         := bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/layout.mk
include scripts/checks.mk
include scripts/compare.mk

SIGNOFF ?= signoff

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# design.json and the tile's description hold the file lists
json_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

TOP_SOURCES  := $(call json_files,design.json)
TILE_SOURCES := $(call json_files,designs/roi_tile.json)

TILE_SYNTH  := build/roi_tile/synth
TOP_SYNTH   := build/malabo_roi/synth
EQ_DIR      := build/eq
SIGNOFF_DIR := build/signoff

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# A stamp holds the sha256 of a stage's inputs and the versions of its tools,
# and is rewritten only when these change, so a stage is redone when its
# inputs change and not when they are merely touched: files, version command
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: stamps
stamps:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPTS := tools/synth.tcl tools/libraries.tcl tools/tools.mk

# Both levels are synthesized in the mode that the layout closes against
$(TILE_SYNTH)/inputs.stamp: stamps
	$(call content_stamp,$(TILE_SOURCES) constraints/roi_tile.sdc \
		constraints/roi_tile_func.sdc $(SYNTH_SCRIPTS),$(SYNTH_VERSION); echo "$(LAYOUT_TILE_MODE_VARS)")

$(TILE_SYNTH)/roi_tile.v: $(TILE_SYNTH)/inputs.stamp
	@echo "synthesis: roi_tile"
	@rm -rf $(TILE_SYNTH)/stages $(TILE_SYNTH)/hints
	@env $(LAYOUT_TILE_MODE_VARS) $(SYNTHESIZE) roi_tile $(TILE_SYNTH) \
		$(call mode_sdc,roi_tile,$(LAYOUT_FLOW_MODE)) $(TILE_SOURCES) \
		> $(TILE_SYNTH)/synth.log 2>&1 || { tail -n 30 $(TILE_SYNTH)/synth.log; exit 1; }
	@cat $(TILE_SYNTH)/figures.txt

$(TOP_SYNTH)/inputs.stamp: stamps
	$(call content_stamp,$(TOP_SOURCES) constraints/malabo_roi.sdc \
		constraints/malabo_roi_func.sdc $(SYNTH_SCRIPTS),$(SYNTH_VERSION); echo "$(LAYOUT_TOP_MODE_VARS)")

$(TOP_SYNTH)/malabo_roi.v: $(TOP_SYNTH)/inputs.stamp
	@echo "synthesis: malabo_roi"
	@rm -rf $(TOP_SYNTH)/stages $(TOP_SYNTH)/hints
	@env $(LAYOUT_TOP_MODE_VARS) $(SYNTHESIZE) malabo_roi $(TOP_SYNTH) \
		$(call mode_sdc,malabo_roi,$(LAYOUT_FLOW_MODE)) $(TOP_SOURCES) \
		> $(TOP_SYNTH)/synth.log 2>&1 || { tail -n 30 $(TOP_SYNTH)/synth.log; exit 1; }
	@cat $(TOP_SYNTH)/figures.txt

.PHONY: synth-tile synth-top
synth-tile: $(TILE_SYNTH)/roi_tile.v
synth-top: $(TOP_SYNTH)/malabo_roi.v

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

.PHONY: place-tile place-top check-floorplan
place-tile: layout-tile
place-top: layout-top
check-floorplan: layout-check-tile

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# proof of one netlist against the RTL: name, top, netlist, synthesis folder,
# extra options, sources. The checker refuses a path through a link, so the
# job runs in the real folder.
define equivalence
	@echo "equivalence: $(1)"
	@job=$$(realpath -m $(EQ_DIR)/$(1)) && \
	$(EQUIV_JOB) -dir $$job -top $(2) -netlist $(3) -hints $(4)/stages $(5) \
		$(6) > $(EQ_DIR)/$(1).prepare.log 2>&1 \
		|| { cat $(EQ_DIR)/$(1).prepare.log; exit 1; }
	@cd $$(realpath $(EQ_DIR)/$(1)) && $(EQUIV_RUN) job.yaml > run.log 2>&1 \
		|| { tail -n 5 run.log; exit 1; }
	@grep -h 'Verdict' $(EQ_DIR)/$(1)/run.log | sed 's/.*Verdict/Verdict/' | cut -c1-160
endef

EQ_SCRIPTS := tools/equivalence.tcl tools/libraries.tcl tools/tools.mk

$(EQ_DIR)/roi_tile_synth.inputs: stamps $(TILE_SYNTH)/roi_tile.v
	$(call content_stamp,$(TILE_SYNTH)/roi_tile.v $(TILE_SOURCES) $(EQ_SCRIPTS),$(EQUIV_VERSION))

$(EQ_DIR)/roi_tile_synth.pass: $(EQ_DIR)/roi_tile_synth.inputs
	$(call equivalence,roi_tile_synth,roi_tile,$(TILE_SYNTH)/roi_tile.v,$(TILE_SYNTH),,$(TILE_SOURCES))
	@cp $< $@

$(EQ_DIR)/roi_tile_place.inputs: stamps $(LAYOUT_TILE_DIR)/3_place.v
	$(call content_stamp,$(LAYOUT_TILE_DIR)/3_place.v $(TILE_SOURCES) $(EQ_SCRIPTS),$(EQUIV_VERSION))

$(EQ_DIR)/roi_tile_place.pass: $(EQ_DIR)/roi_tile_place.inputs
	$(call equivalence,roi_tile_place,roi_tile,$(LAYOUT_TILE_DIR)/3_place.v,$(TILE_SYNTH),-scan scan_out,$(TILE_SOURCES))
	@cp $< $@

# the top with the tile as a black box
$(EQ_DIR)/malabo_roi_synth.inputs: stamps $(TOP_SYNTH)/malabo_roi.v
	$(call content_stamp,$(TOP_SYNTH)/malabo_roi.v $(TOP_SOURCES) $(EQ_SCRIPTS),$(EQUIV_VERSION))

$(EQ_DIR)/malabo_roi_synth.pass: $(EQ_DIR)/malabo_roi_synth.inputs
	$(call equivalence,malabo_roi_synth,malabo_roi,$(TOP_SYNTH)/malabo_roi.v,$(TOP_SYNTH),-box roi_tile,$(TOP_SOURCES))
	@cp $< $@

.PHONY: eq eq-synth
eq: $(EQ_DIR)/roi_tile_place.pass $(EQ_DIR)/malabo_roi_synth.pass
eq-synth: $(EQ_DIR)/roi_tile_synth.pass $(EQ_DIR)/malabo_roi_synth.pass

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

BENCH_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: bench bench-tile bench-top
bench: bench-tile bench-top
bench-tile:
	$(SIGNOFF) run signoff/roi_tile.toml --only $(BENCH_CHECKS) --out $(SIGNOFF_DIR)/roi_tile.bench
bench-top:
	$(SIGNOFF) run signoff/malabo_roi.toml --only $(BENCH_CHECKS) --out $(SIGNOFF_DIR)/malabo_roi.bench

# constraints and taps before routing: the tile on its placed DEF, the top on
# its placed DEF where it has one, else on its synthesized netlist
TOP_EARLY_INPUT = $(if $(wildcard $(LAYOUT_TOP_DIR)/3_place.def),$(LAYOUT_TOP_DIR)/3_place.def,$(TOP_SYNTH)/malabo_roi.v)

.PHONY: early early-tile early-top
early: early-tile early-top
early-tile: $(LAYOUT_TILE_DIR)/3_place.def
	$(SIGNOFF) run signoff/roi_tile.toml --early $<
early-top: $(TOP_SYNTH)/malabo_roi.v $(LAYOUT_TILE_DIR)/roi_tile.lef \
		$(LAYOUT_TILE_DIR)/roi_tile_ss.lib $(LAYOUT_TILE_DIR)/roi_tile_tt.lib \
		$(LAYOUT_TILE_DIR)/roi_tile_ff.lib
	$(SIGNOFF) run signoff/malabo_roi.toml --early $(TOP_EARLY_INPUT)

# The top's feed points follow its M9 straps, so they are written anew from
# the placed DEF whenever the grid changes, and the result is committed.
.PHONY: bump-sources
bump-sources: $(LAYOUT_TOP_DIR)/3_place.def
	tclsh signoff/bump_sources.tcl $< signoff/malabo_roi.toml

# every check on each level, the tile first, since the top's levels check
# reads the tile's run. Then the project's own checks: the floorplan, scan
# and spare cell targets of both levels, placed and routed, every own check
# on the top, and the ROIs of this base against those of the previous
# release.
.PHONY: signoff
signoff: synth-tile synth-top route-tile gds-tile views-tile route-top gds-top views-top
	$(SIGNOFF) run signoff/roi_tile.toml
	$(SIGNOFF) run signoff/malabo_roi.toml
	@status=0; \
		$(MAKE) --no-print-directory layout-check-tile layout-check-top || status=1; \
		$(MAKE) --no-print-directory layout-check-tile layout-check-top LAYOUT_CHECK_STAGE=6_final || status=1; \
		$(MAKE) --no-print-directory --keep-going own-checks || status=1; \
		$(MAKE) --no-print-directory release-compare || status=1; \
		test $$status -eq 0

# Power and drop of both levels at 30 cycles a crossing, on the spaced30
# case at 831 ps, after make signoff has built both levels
.PHONY: power30
power30:
	$(SIGNOFF) run signoff/roi_tile_power30.toml --only power,ir --out $(SIGNOFF_DIR)/roi_tile_power30
	$(SIGNOFF) run signoff/malabo_roi_power30.toml --only power,ir --out $(SIGNOFF_DIR)/malabo_roi_power30

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR := build/views

# GDS, LEF, netlist, the func Liberty view and parasitics of each corner,
# and the Liberty view and constraints of each other mode and corner, of
# one level
views_of = $(addprefix $(VIEWS_DIR)/$(1)/,$(1).gds $(1).lef $(1).v \
	$(foreach corner,$(LAYOUT_VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(LAYOUT_VIEW_OTHER_MODES),$(foreach corner,$(LAYOUT_VIEW_CORNERS),$(1)_$(mode)_$(corner).lib)) \
	$(foreach mode,$(LAYOUT_VIEW_MODES),$(foreach corner,$(LAYOUT_VIEW_CORNERS),$(1)_$(mode)_$(corner).sdc)))

TILE_VIEWS := $(call views_of,roi_tile)
TOP_VIEWS  := $(call views_of,malabo_roi)

# one copy into the views, made whenever the content differs, since the
# delivered top can change folder: view, source
define view_copy
$(1): $(2) stamps
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || { echo "cp $$< $$@"; cp $$< $$@; }
endef

VIEWS_TOP_LAYOUT         ?= $(LAYOUT_TOP_DIR)
views_layout_roi_tile    := $(LAYOUT_TILE_DIR)
views_layout_malabo_roi  := $(VIEWS_TOP_LAYOUT)

$(foreach level,roi_tile malabo_roi,$(foreach kind,gds v, \
	$(eval $(call view_copy,$(VIEWS_DIR)/$(level)/$(level).$(kind),$(views_layout_$(level))/6_final.$(kind)))))
# Liberty views from where each level's are final: the tile's as written,
# the top's with its inputs loaded as the routed nets (flow/layout.mk)
views_lib_from_roi_tile   := $(LAYOUT_TILE_DIR)
views_lib_from_malabo_roi := $(VIEWS_TOP_LAYOUT)/loaded
$(foreach level,roi_tile malabo_roi, \
	$(foreach view,$(filter-out $(level).gds $(level).v,$(notdir $(call views_of,$(level)))), \
	$(eval $(call view_copy,$(VIEWS_DIR)/$(level)/$(view),$(if $(filter %.lib,$(view)),$(views_lib_from_$(level)),$(views_layout_$(level)))/$(view)))))

.PHONY: views
views: $(TILE_VIEWS) $(TOP_VIEWS)

# The pin table of the integration notes is written from the top's LEF and
# committed; PIN_TABLE_RUN names the run that built the LEF.
PIN_TABLE_RUN ?= unnamed

.PHONY: pin-table
pin-table: $(VIEWS_DIR)/malabo_roi/malabo_roi.lef scripts/pin_table.py
	python3 scripts/pin_table.py --lef $< --out doc/integration_pins.inc --run $(PIN_TABLE_RUN)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each step runs even when an earlier one failed, and its time is printed.
CI_STEPS := bench bench-limits synth-tile synth-top place-tile check-floorplan eq early

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); verdict=pass; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; \
		fi; \
		echo "ci: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
