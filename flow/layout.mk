# ============================================================================
# layout.mk    Layout stages of the tile and the top
# ============================================================================

# Included by the Makefile after tools/tools.mk, which gives $(PNR).

LAYOUT_TILE_DIR      := build/roi_tile/layout
LAYOUT_TOP_DIR       := build/malabo_roi/layout
LAYOUT_TILE_NETLIST  ?= build/roi_tile/synth/roi_tile.v
LAYOUT_TOP_NETLIST   ?= build/malabo_roi/synth/malabo_roi.v

LAYOUT_COMMON        := flow/libraries.tcl flow/checks.tcl flow/port_references.tcl
LAYOUT_STAGE_START   := flow/stage_start.tcl flow/port_buffers.tcl $(PNR_HOOKS)
LAYOUT_VIEW_ENV       = LAYOUT_BLOCK_LEF=$(LAYOUT_TILE_DIR)/roi_tile.lef \
                        LAYOUT_BLOCK_LIB=$(LAYOUT_TILE_DIR)/roi_tile_ss.lib
LAYOUT_KIT_LEF        = $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_CELL_LEFS      = $(LAYOUT_KIT_LEF)/asap7_tech_1x_201209.lef \
                        $(LAYOUT_KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                        $(LAYOUT_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                        $(LAYOUT_KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The variables and constraints of a level's timing mode, as its sign-off
# configuration gives them: level, mode
mode_vars = $(shell python3 scripts/mode_vars.py vars signoff/$(1).toml $(2))
mode_sdc  = $(shell python3 scripts/mode_vars.py sdc signoff/$(1).toml $(2))

# Both levels are closed against the faster functional mode, which leaves
# func the same hold and more setup margin.
LAYOUT_FLOW_MODE      ?= func30
LAYOUT_TILE_MODE_VARS := $(call mode_vars,roi_tile,$(LAYOUT_FLOW_MODE))
LAYOUT_TOP_MODE_VARS  := $(call mode_vars,malabo_roi,$(LAYOUT_FLOW_MODE))

# The top's layout times the tiles' inputs against the tiles' budgets of
# the same mode (constraints/malabo_roi_flow.sdc), from the mean register
# arrival that the tile's clock tree is held to.
LAYOUT_TOP_MODE_VARS  += $(call mode_vars,roi_tile,$(LAYOUT_FLOW_MODE)) \
                         TILE_INSERTION_PS=$(shell awk '$$1 == "set" && $$2 == "cts(insertion)" {print $$3}' flow/roi_tile.tcl) \
                         TILE_BUDGET_MARGIN_PS=15

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# A stamp holds the digest of a stage's inputs and settings, and is rewritten
# only when that changes, so a stage is redone when its inputs change and not
# when they are merely touched.
define layout_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); $(LAYOUT_VIEW_ENV) tclsh flow/settings_digest.tcl $(3); \
		echo "$(if $(findstring $(LAYOUT_TILE_DIR)/,$(1)),$(LAYOUT_TILE_MODE_VARS),$(LAYOUT_TOP_MODE_VARS))"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Runs one stage script with its log beside the results: script, folder,
# log name, environment
define layout_run
	@echo "layout: $(2)/$(3)"
	@env $(4) LAYOUT_TOOL_HOOKS="$(abspath $(PNR_HOOKS))" $(PNR) -exit $(1) > $(2)/$(3).log 2>&1 \
		|| { tail -n 30 $(2)/$(3).log; exit 1; }
endef

.PHONY: layout-stamps
layout-stamps:

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

LAYOUT_TILE_SETTINGS := flow/roi_tile.tcl
LAYOUT_TILE_ENV       = LAYOUT_SETTINGS=$(LAYOUT_TILE_SETTINGS) LAYOUT_OUT=$(LAYOUT_TILE_DIR) \
                        LAYOUT_NETLIST=$(LAYOUT_TILE_NETLIST) \
                        LAYOUT_SDC="constraints/roi_tile_flow.sdc" $(LAYOUT_TILE_MODE_VARS)

$(LAYOUT_TILE_DIR)/floorplan.stamp: layout-stamps $(LAYOUT_TILE_NETLIST)
	$(call layout_stamp,$@,$(LAYOUT_TILE_NETLIST) constraints/roi_tile.sdc \
		constraints/roi_tile_flow.sdc $(LAYOUT_COMMON) flow/floorplan.tcl \
		flow/geometry.tcl flow/tile_floorplan.tcl flow/scan_swap.tcl flow/tile_grid.tcl, \
		$(LAYOUT_TILE_SETTINGS) design floorplan pins taps grid scan)

$(LAYOUT_TILE_DIR)/global_place.stamp: layout-stamps
	$(call layout_stamp,$@,constraints/roi_tile.sdc constraints/roi_tile_flow.sdc \
		$(LAYOUT_COMMON) flow/global_place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl, \
		$(LAYOUT_TILE_SETTINGS) design scan spare place)

$(LAYOUT_TILE_DIR)/place.stamp: layout-stamps
	$(call layout_stamp,$@,constraints/roi_tile.sdc constraints/roi_tile_flow.sdc \
		$(LAYOUT_COMMON) flow/place.tcl, $(LAYOUT_TILE_SETTINGS) design taps place)

$(LAYOUT_TILE_DIR)/1_floorplan.odb: $(LAYOUT_TILE_DIR)/floorplan.stamp
	$(call layout_run,flow/floorplan.tcl,$(LAYOUT_TILE_DIR),1_floorplan,$(LAYOUT_TILE_ENV))

$(LAYOUT_TILE_DIR)/2_stitch.odb: $(LAYOUT_TILE_DIR)/1_floorplan.odb \
		$(LAYOUT_TILE_DIR)/global_place.stamp
	$(call layout_run,flow/global_place.tcl,$(LAYOUT_TILE_DIR),2_stitch,$(LAYOUT_TILE_ENV))

$(LAYOUT_TILE_DIR)/3_place.odb: $(LAYOUT_TILE_DIR)/2_stitch.odb \
		$(LAYOUT_TILE_DIR)/place.stamp
	$(call layout_run,flow/place.tcl,$(LAYOUT_TILE_DIR),3_place,$(LAYOUT_TILE_ENV))

$(LAYOUT_TILE_DIR)/3_place.def $(LAYOUT_TILE_DIR)/3_place.v: $(LAYOUT_TILE_DIR)/3_place.odb

# Timing of the placed tile in each mode
$(LAYOUT_TILE_DIR)/reports/timing_%.txt: $(LAYOUT_TILE_DIR)/3_place.odb \
		constraints/roi_tile.sdc constraints/roi_tile_func.sdc constraints/roi_tile_shift.sdc flow/timing.tcl
	$(call layout_run,flow/timing.tcl,$(LAYOUT_TILE_DIR),timing_$*,$(LAYOUT_TILE_ENV) \
		$(call mode_vars,roi_tile,$*) LAYOUT_MODE=$* LAYOUT_MODE_SDC=$(call mode_sdc,roi_tile,$*))

# ----------------------------------------------------------------------------
# Tile: clock tree, routing and fill
# ----------------------------------------------------------------------------

# From the tree on, each stage repairs setup and hold with the slow and fast
# corners loaded, and reads the constraints again once the tree is built.
LAYOUT_ROUTE_COMMON  := $(LAYOUT_COMMON) $(LAYOUT_STAGE_START) constraints/roi_tile.sdc constraints/roi_tile_flow.sdc

$(LAYOUT_TILE_DIR)/clock_tree.stamp: layout-stamps
	$(call layout_stamp,$@,$(LAYOUT_ROUTE_COMMON) flow/clock_tree.tcl flow/tile_tree_after.tcl, \
		$(LAYOUT_TILE_SETTINGS) design cts repair)

$(LAYOUT_TILE_DIR)/global_route.stamp: layout-stamps
	$(call layout_stamp,$@,$(LAYOUT_ROUTE_COMMON) flow/global_route.tcl, \
		$(LAYOUT_TILE_SETTINGS) design cts repair route)

$(LAYOUT_TILE_DIR)/detailed_route.stamp: layout-stamps
	$(call layout_stamp,$@,$(LAYOUT_ROUTE_COMMON) flow/detailed_route.tcl flow/route_details.tcl, \
		$(LAYOUT_TILE_SETTINGS) design cts route)

$(LAYOUT_TILE_DIR)/finish.stamp: layout-stamps
	$(call layout_stamp,$@,$(LAYOUT_ROUTE_COMMON) flow/finish.tcl, \
		$(LAYOUT_TILE_SETTINGS) design cts taps route)

$(LAYOUT_TILE_DIR)/4_cts.odb: $(LAYOUT_TILE_DIR)/3_place.odb $(LAYOUT_TILE_DIR)/clock_tree.stamp
	$(call layout_run,flow/clock_tree.tcl,$(LAYOUT_TILE_DIR),4_cts,$(LAYOUT_TILE_ENV))

$(LAYOUT_TILE_DIR)/5_1_global_route.odb: $(LAYOUT_TILE_DIR)/4_cts.odb \
		$(LAYOUT_TILE_DIR)/global_route.stamp
	$(call layout_run,flow/global_route.tcl,$(LAYOUT_TILE_DIR),5_1_global_route,$(LAYOUT_TILE_ENV))

$(LAYOUT_TILE_DIR)/5_2_route.odb: $(LAYOUT_TILE_DIR)/5_1_global_route.odb \
		$(LAYOUT_TILE_DIR)/detailed_route.stamp
	$(call layout_run,flow/detailed_route.tcl,$(LAYOUT_TILE_DIR),5_2_route,$(LAYOUT_TILE_ENV))

$(LAYOUT_TILE_DIR)/6_final.odb: $(LAYOUT_TILE_DIR)/5_2_route.odb $(LAYOUT_TILE_DIR)/finish.stamp
	$(call layout_run,flow/finish.tcl,$(LAYOUT_TILE_DIR),6_final,$(LAYOUT_TILE_ENV))

# The final stage writes these beside its database. The empty recipe makes
# make read their dates again, so that what is built from them in the same
# run is rebuilt too.
$(LAYOUT_TILE_DIR)/6_final.def $(LAYOUT_TILE_DIR)/6_final.v $(LAYOUT_TILE_DIR)/6_final.spef: \
		$(LAYOUT_TILE_DIR)/6_final.odb
	@:

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The kit's cell layouts are merged by KLayout; they are read where the kit
# lies and never copied.
LAYOUT_STREAM        ?= $(or $(PYTHON_EXE),python3) flow/stream_gds.py
LAYOUT_KIT_GDS        = $(FLOW_HOME)/platforms/asap7/gds
LAYOUT_CELL_GDS       = $(LAYOUT_KIT_GDS)/asap7sc7p5t_28_R_220121a.gds \
                        $(LAYOUT_KIT_GDS)/asap7sc7p5t_28_L_220121a.gds \
                        $(LAYOUT_KIT_GDS)/asap7sc7p5t_28_SL_220121a.gds
LAYOUT_TECH           = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

$(LAYOUT_TILE_DIR)/6_final.gds: $(LAYOUT_TILE_DIR)/6_final.def flow/stream_gds.py
	@echo "layout: $@"
	@$(LAYOUT_STREAM) --def $< --out $@ --tech $(LAYOUT_TECH) \
		--lef $(LAYOUT_CELL_LEFS) --gds $(LAYOUT_CELL_GDS) > $(@D)/6_final_gds.log 2>&1 \
		|| { cat $(@D)/6_final_gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Tile views for the top
# ----------------------------------------------------------------------------

# The LEF and a timing view of each corner, each corner in a session of its
# own, from the routed tile and from constraints without the port drivers
$(LAYOUT_TILE_DIR)/view_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

LAYOUT_VIEW_INPUTS = $(LAYOUT_TILE_DIR)/6_final.odb $(LAYOUT_TILE_DIR)/6_final.spef \
                     flow/abstract.tcl $(LAYOUT_COMMON) \
                     $(LAYOUT_TILE_DIR)/view_sdc/roi_tile.sdc $(LAYOUT_TILE_DIR)/view_sdc/roi_tile_func.sdc
LAYOUT_VIEW_RUN    = $(LAYOUT_TILE_ENV) $(call mode_vars,roi_tile,func) LAYOUT_VIEW_DB=$(LAYOUT_TILE_DIR)/6_final.odb \
                     LAYOUT_VIEW_DIR=$(LAYOUT_TILE_DIR) \
                     LAYOUT_MODE_SDC=$(LAYOUT_TILE_DIR)/view_sdc/roi_tile_func.sdc

$(LAYOUT_TILE_DIR)/roi_tile.lef $(LAYOUT_TILE_DIR)/roi_tile_ss.lib &: $(LAYOUT_VIEW_INPUTS)
	$(call layout_run,flow/abstract.tcl,$(LAYOUT_TILE_DIR),7_abstract_ss,$(LAYOUT_VIEW_RUN) \
		LAYOUT_CORNER=SS)

$(LAYOUT_TILE_DIR)/roi_tile_tt.lib $(LAYOUT_TILE_DIR)/roi_tile_ff.lib: \
		$(LAYOUT_TILE_DIR)/roi_tile_%.lib: $(LAYOUT_VIEW_INPUTS)
	$(call layout_run,flow/abstract.tcl,$(LAYOUT_TILE_DIR),7_abstract_$*,$(LAYOUT_VIEW_RUN) \
		LAYOUT_CORNER=$(shell echo $* | tr a-z A-Z))

LAYOUT_TILE_VIEWS   := $(LAYOUT_TILE_DIR)/roi_tile.lef $(LAYOUT_TILE_DIR)/roi_tile_ss.lib \
                       $(LAYOUT_TILE_DIR)/roi_tile_tt.lib $(LAYOUT_TILE_DIR)/roi_tile_ff.lib

.PHONY: layout-tile layout-tile-placed route-tile gds-tile views-tile
layout-tile-placed: $(LAYOUT_TILE_DIR)/3_place.def
route-tile: $(LAYOUT_TILE_DIR)/6_final.def
gds-tile: $(LAYOUT_TILE_DIR)/6_final.gds
views-tile: $(LAYOUT_TILE_VIEWS) $(LAYOUT_TILE_DIR)/6_final.v
layout-tile: $(LAYOUT_TILE_DIR)/3_place.def \
		$(LAYOUT_TILE_DIR)/reports/timing_func.txt \
		$(LAYOUT_TILE_DIR)/reports/timing_shift.txt \
		$(LAYOUT_TILE_DIR)/reports/timing_func30.txt \
		$(LAYOUT_TILE_VIEWS)

# Floorplan, scan and spare cell targets of the tile, on its placed DEF, or
# on another stage's (LAYOUT_CHECK_STAGE=6_final for the routed tile)
LAYOUT_CHECK_STAGE ?= 3_place

.PHONY: layout-check-tile
layout-check-tile: $(LAYOUT_TILE_DIR)/$(LAYOUT_CHECK_STAGE).def scripts/check_floorplan.tcl
	@CHECK_SETTINGS=$(LAYOUT_TILE_SETTINGS) CHECK_DEF=$< CHECK_STAGE=$(LAYOUT_CHECK_STAGE) \
		CHECK_LEFS="$(LAYOUT_CELL_LEFS)" $(PNR) -exit scripts/check_floorplan.tcl \
		> $(LAYOUT_TILE_DIR)/check_floorplan_$(LAYOUT_CHECK_STAGE).log 2>&1 \
		|| { grep -v '^read ' $(LAYOUT_TILE_DIR)/check_floorplan_$(LAYOUT_CHECK_STAGE).log; exit 1; }
	@grep -E '^(pass|FAIL|info)| failed$$' $(LAYOUT_TILE_DIR)/check_floorplan_$(LAYOUT_CHECK_STAGE).log

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

LAYOUT_TOP_SETTINGS  := flow/malabo_roi.tcl
LAYOUT_TOP_VIEWS      = $(LAYOUT_TILE_VIEWS)
LAYOUT_TOP_ENV        = LAYOUT_SETTINGS=$(LAYOUT_TOP_SETTINGS) LAYOUT_OUT=$(LAYOUT_TOP_DIR) \
                        LAYOUT_NETLIST=$(LAYOUT_TOP_NETLIST) \
                        LAYOUT_SDC="constraints/malabo_roi_flow.sdc" $(LAYOUT_VIEW_ENV) \
                        $(LAYOUT_TOP_MODE_VARS)

$(LAYOUT_TOP_DIR)/floorplan.stamp: layout-stamps $(LAYOUT_TOP_NETLIST) $(LAYOUT_TOP_VIEWS)
	$(call layout_stamp,$@,$(LAYOUT_TOP_NETLIST) $(LAYOUT_TOP_VIEWS) constraints/malabo_roi.sdc \
		constraints/malabo_roi_flow.sdc $(LAYOUT_COMMON) flow/floorplan.tcl \
		flow/geometry.tcl flow/top_floorplan.tcl flow/scan_swap.tcl flow/top_regions.tcl \
		flow/top_grid.tcl, \
		$(LAYOUT_TOP_SETTINGS) design floorplan pins taps grid scan)

$(LAYOUT_TOP_DIR)/global_place.stamp: layout-stamps
	$(call layout_stamp,$@,$(LAYOUT_TOP_VIEWS) constraints/malabo_roi.sdc constraints/malabo_roi_flow.sdc \
		$(LAYOUT_COMMON) flow/global_place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl, \
		$(LAYOUT_TOP_SETTINGS) design scan spare place)

$(LAYOUT_TOP_DIR)/place.stamp: layout-stamps
	$(call layout_stamp,$@,$(LAYOUT_TOP_VIEWS) constraints/malabo_roi.sdc constraints/malabo_roi_flow.sdc \
		$(LAYOUT_COMMON) flow/place.tcl, $(LAYOUT_TOP_SETTINGS) design taps place)

$(LAYOUT_TOP_DIR)/1_floorplan.odb: $(LAYOUT_TOP_DIR)/floorplan.stamp
	$(call layout_run,flow/floorplan.tcl,$(LAYOUT_TOP_DIR),1_floorplan,$(LAYOUT_TOP_ENV))

$(LAYOUT_TOP_DIR)/2_stitch.odb: $(LAYOUT_TOP_DIR)/1_floorplan.odb \
		$(LAYOUT_TOP_DIR)/global_place.stamp
	$(call layout_run,flow/global_place.tcl,$(LAYOUT_TOP_DIR),2_stitch,$(LAYOUT_TOP_ENV))

$(LAYOUT_TOP_DIR)/3_place.odb: $(LAYOUT_TOP_DIR)/2_stitch.odb \
		$(LAYOUT_TOP_DIR)/place.stamp
	$(call layout_run,flow/place.tcl,$(LAYOUT_TOP_DIR),3_place,$(LAYOUT_TOP_ENV))

$(LAYOUT_TOP_DIR)/3_place.def $(LAYOUT_TOP_DIR)/3_place.v: $(LAYOUT_TOP_DIR)/3_place.odb

$(LAYOUT_TOP_DIR)/reports/timing_%.txt: $(LAYOUT_TOP_DIR)/3_place.odb $(LAYOUT_TOP_VIEWS) \
		constraints/malabo_roi.sdc constraints/malabo_roi_func.sdc constraints/malabo_roi_shift.sdc flow/timing.tcl
	$(call layout_run,flow/timing.tcl,$(LAYOUT_TOP_DIR),timing_$*,$(LAYOUT_TOP_ENV) \
		$(call mode_vars,malabo_roi,$*) LAYOUT_MODE=$* LAYOUT_MODE_SDC=$(call mode_sdc,malabo_roi,$*))

# ----------------------------------------------------------------------------
# Top: clock tree, routing, fill and GDS
# ----------------------------------------------------------------------------

LAYOUT_TOP_ROUTE_COMMON := $(LAYOUT_COMMON) $(LAYOUT_STAGE_START) $(LAYOUT_TOP_VIEWS) \
                           constraints/malabo_roi.sdc constraints/malabo_roi_flow.sdc

$(LAYOUT_TOP_DIR)/clock_tree.stamp: layout-stamps
	$(call layout_stamp,$@,$(LAYOUT_TOP_ROUTE_COMMON) flow/clock_tree.tcl \
		flow/top_tree_before.tcl flow/top_tree_after.tcl flow/scan_order.tcl, \
		$(LAYOUT_TOP_SETTINGS) design floorplan cts repair)

$(LAYOUT_TOP_DIR)/global_route.stamp: layout-stamps
	$(call layout_stamp,$@,$(LAYOUT_TOP_ROUTE_COMMON) flow/global_route.tcl, \
		$(LAYOUT_TOP_SETTINGS) design cts repair route)

$(LAYOUT_TOP_DIR)/detailed_route.stamp: layout-stamps
	$(call layout_stamp,$@,$(LAYOUT_TOP_ROUTE_COMMON) flow/detailed_route.tcl flow/route_details.tcl, \
		$(LAYOUT_TOP_SETTINGS) design cts route)

$(LAYOUT_TOP_DIR)/eco.stamp: layout-stamps
	$(call layout_stamp,$@,$(LAYOUT_TOP_ROUTE_COMMON) flow/eco.tcl flow/late_leaves.tcl flow/route_details.tcl, \
		$(LAYOUT_TOP_SETTINGS) design cts repair route eco)

$(LAYOUT_TOP_DIR)/finish.stamp: layout-stamps
	$(call layout_stamp,$@,$(LAYOUT_TOP_ROUTE_COMMON) flow/finish.tcl, \
		$(LAYOUT_TOP_SETTINGS) design cts taps route eco)

$(LAYOUT_TOP_DIR)/4_cts.odb: $(LAYOUT_TOP_DIR)/3_place.odb $(LAYOUT_TOP_DIR)/clock_tree.stamp
	$(call layout_run,flow/clock_tree.tcl,$(LAYOUT_TOP_DIR),4_cts,$(LAYOUT_TOP_ENV))

$(LAYOUT_TOP_DIR)/5_1_global_route.odb: $(LAYOUT_TOP_DIR)/4_cts.odb \
		$(LAYOUT_TOP_DIR)/global_route.stamp
	$(call layout_run,flow/global_route.tcl,$(LAYOUT_TOP_DIR),5_1_global_route,$(LAYOUT_TOP_ENV))

$(LAYOUT_TOP_DIR)/5_2_route.odb: $(LAYOUT_TOP_DIR)/5_1_global_route.odb \
		$(LAYOUT_TOP_DIR)/detailed_route.stamp
	$(call layout_run,flow/detailed_route.tcl,$(LAYOUT_TOP_DIR),5_2_route,$(LAYOUT_TOP_ENV))

$(LAYOUT_TOP_DIR)/5_3_eco.odb: $(LAYOUT_TOP_DIR)/5_2_route.odb $(LAYOUT_TOP_DIR)/eco.stamp
	$(call layout_run,flow/eco.tcl,$(LAYOUT_TOP_DIR),5_3_eco,$(LAYOUT_TOP_ENV))

$(LAYOUT_TOP_DIR)/6_final.odb: $(LAYOUT_TOP_DIR)/5_3_eco.odb $(LAYOUT_TOP_DIR)/finish.stamp
	$(call layout_run,flow/finish.tcl,$(LAYOUT_TOP_DIR),6_final,$(LAYOUT_TOP_ENV))

# The final stage writes these beside its database. The empty recipe makes
# make read their dates again, so that what is built from them in the same
# run is rebuilt too.
$(LAYOUT_TOP_DIR)/6_final.def $(LAYOUT_TOP_DIR)/6_final.v $(LAYOUT_TOP_DIR)/6_final.spef: \
		$(LAYOUT_TOP_DIR)/6_final.odb
	@:

# The register files have no layout and stay black boxes with their pins
LAYOUT_TOP_MACRO_LEFS = $(LAYOUT_KIT_LEF)/fakeregfile_128x64.lef $(LAYOUT_KIT_LEF)/fakeregfile_32x46.lef \
                        $(LAYOUT_TILE_DIR)/roi_tile.lef

# the merge of a routed top, also for the ECO's
define top_stream
	@echo "layout: $@"
	@$(LAYOUT_STREAM) --def $< --out $@ --tech $(LAYOUT_TECH) \
		--lef $(LAYOUT_CELL_LEFS) $(LAYOUT_TOP_MACRO_LEFS) \
		--gds $(LAYOUT_CELL_GDS) $(LAYOUT_TILE_DIR)/6_final.gds \
		--empty fakeregfile_128x64 fakeregfile_32x46 > $(@D)/6_final_gds.log 2>&1 \
		|| { cat $(@D)/6_final_gds.log; exit 1; }
endef

$(LAYOUT_TOP_DIR)/6_final.gds: $(LAYOUT_TOP_DIR)/6_final.def $(LAYOUT_TILE_DIR)/6_final.gds \
		flow/stream_gds.py
	$(top_stream)

.PHONY: route-top gds-top
route-top: $(LAYOUT_TOP_DIR)/6_final.def
gds-top: $(LAYOUT_TOP_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Top views for integration
# ----------------------------------------------------------------------------

# As for the tile: the LEF and a timing view of each corner, each corner in a
# session of its own, from the routed top and constraints without the port
# drivers. The rules of the views follow at the end, for every routed top.
LAYOUT_TOP_OWN_VIEWS := $(LAYOUT_TOP_DIR)/malabo_roi.lef $(LAYOUT_TOP_DIR)/malabo_roi_ss.lib \
                        $(LAYOUT_TOP_DIR)/malabo_roi_tt.lib $(LAYOUT_TOP_DIR)/malabo_roi_ff.lib

.PHONY: views-top
views-top: $(LAYOUT_TOP_OWN_VIEWS)

.PHONY: layout-top layout-check-top
layout-top: $(LAYOUT_TOP_DIR)/3_place.def \
		$(LAYOUT_TOP_DIR)/reports/timing_func.txt \
		$(LAYOUT_TOP_DIR)/reports/timing_shift.txt \
		$(LAYOUT_TOP_DIR)/reports/timing_func30.txt

layout-check-top: $(LAYOUT_TOP_DIR)/$(LAYOUT_CHECK_STAGE).def scripts/check_floorplan.tcl
	@$(LAYOUT_TOP_ENV) CHECK_SETTINGS=$(LAYOUT_TOP_SETTINGS) CHECK_DEF=$< CHECK_STAGE=$(LAYOUT_CHECK_STAGE) \
		CHECK_LEFS="$(LAYOUT_CELL_LEFS) $(LAYOUT_KIT_LEF)/fakeregfile_128x64.lef \
		$(LAYOUT_KIT_LEF)/fakeregfile_32x46.lef $(LAYOUT_TILE_DIR)/roi_tile.lef" \
		$(PNR) -exit scripts/check_floorplan.tcl > $(LAYOUT_TOP_DIR)/check_floorplan_$(LAYOUT_CHECK_STAGE).log 2>&1 \
		|| { grep -v '^read ' $(LAYOUT_TOP_DIR)/check_floorplan_$(LAYOUT_CHECK_STAGE).log; exit 1; }
	@grep -E '^(pass|FAIL|info)| failed$$' $(LAYOUT_TOP_DIR)/check_floorplan_$(LAYOUT_CHECK_STAGE).log

# ----------------------------------------------------------------------------
# Parasitics and constraints for hand-off
# ----------------------------------------------------------------------------

# Each corner's parasitics, and the constraints of each mode and corner with
# the port budgets written as numbers, each in a process of its own on the
# routed database. Writing the constraints also leaves each port's slack
# (.slack) for the check of the views.
LAYOUT_VIEW_CORNERS  := ss tt ff
LAYOUT_VIEW_MODES    := func shift func30
LAYOUT_VIEW_THREADS  ?= 4

layout_upper          = $(shell echo $(1) | tr a-z A-Z)
layout_view_mode      = $(word 1,$(subst _, ,$(1)))
layout_view_corner    = $(call layout_upper,$(word 2,$(subst _, ,$(1))))

$(LAYOUT_TILE_DIR)/roi_tile_%.spef: $(LAYOUT_TILE_DIR)/6_final.odb flow/view_spef.tcl $(LAYOUT_COMMON)
	$(call layout_run,flow/view_spef.tcl,$(LAYOUT_TILE_DIR),8_spef_$*,$(LAYOUT_TILE_ENV) \
		LAYOUT_THREADS=$(LAYOUT_VIEW_THREADS) LAYOUT_CORNER=$(call layout_upper,$*) LAYOUT_VIEW_SPEF=$@)

$(LAYOUT_TILE_DIR)/roi_tile_%.sdc $(LAYOUT_TILE_DIR)/roi_tile_%.slack: $(LAYOUT_TILE_DIR)/6_final.odb \
		$(LAYOUT_TILE_DIR)/6_final.spef flow/view_sdc.tcl scripts/views_stock.tcl $(LAYOUT_COMMON) constraints/roi_tile.sdc \
		constraints/roi_tile_func.sdc constraints/roi_tile_shift.sdc
	$(call layout_run,flow/view_sdc.tcl,$(LAYOUT_TILE_DIR),8_sdc_$*,$(LAYOUT_TILE_ENV) \
		LAYOUT_THREADS=$(LAYOUT_VIEW_THREADS) LAYOUT_CORNER=$(call layout_view_corner,$*) \
		$(call mode_vars,roi_tile,$(call layout_view_mode,$*)) \
		LAYOUT_MODE_SDC=$(call mode_sdc,roi_tile,$(call layout_view_mode,$*)) \
		LAYOUT_VIEW_SDC=$(LAYOUT_TILE_DIR)/roi_tile_$*.sdc LAYOUT_VIEW_SLACK=$(LAYOUT_TILE_DIR)/roi_tile_$*.slack)

# ----------------------------------------------------------------------------
# Liberty views for hand-off
# ----------------------------------------------------------------------------

# The func views are those of the sections above. A view of each other mode
# is written in the same way, each mode and corner in a session of its own,
# from the mode's constraints without the port drivers.
LAYOUT_VIEW_OTHER_MODES := $(filter-out func,$(LAYOUT_VIEW_MODES))

# the view constraints of a level's mode: level, folder, mode
layout_view_sdc = $(2)/view_sdc/$(notdir $(call mode_sdc,$(1),$(3)))

LAYOUT_TILE_MODE_LIBS := $(foreach mode,$(LAYOUT_VIEW_OTHER_MODES),$(foreach corner,$(LAYOUT_VIEW_CORNERS), \
                         $(LAYOUT_TILE_DIR)/roi_tile_$(mode)_$(corner).lib))

$(LAYOUT_TILE_MODE_LIBS): $(LAYOUT_TILE_DIR)/roi_tile_%.lib: $(LAYOUT_TILE_DIR)/6_final.odb \
		$(LAYOUT_TILE_DIR)/6_final.spef flow/view_liberty.tcl $(LAYOUT_COMMON) $(LAYOUT_TILE_DIR)/view_sdc/roi_tile.sdc \
		$(LAYOUT_TILE_DIR)/view_sdc/roi_tile_func.sdc $(LAYOUT_TILE_DIR)/view_sdc/roi_tile_shift.sdc
	$(call layout_run,flow/view_liberty.tcl,$(LAYOUT_TILE_DIR),8_lib_$*,$(LAYOUT_TILE_ENV) \
		$(call mode_vars,roi_tile,$(call layout_view_mode,$*)) LAYOUT_THREADS=$(LAYOUT_VIEW_THREADS) \
		LAYOUT_CORNER=$(call layout_view_corner,$*) LAYOUT_MODE=$(call layout_view_mode,$*) \
		LAYOUT_MODE_SDC=$(call layout_view_sdc,roi_tile,$(LAYOUT_TILE_DIR),$(call layout_view_mode,$*)) \
		LAYOUT_VIEW_LIB=$@)

LAYOUT_TOP_LOADED := $(LAYOUT_TOP_DIR)/loaded

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The viewer draws off screen from the placed DEF of each level
LAYOUT_VIEWER        ?= openroad -no_splash
LAYOUT_PICTURE_LEFS   = $(LAYOUT_KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                        $(LAYOUT_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                        $(LAYOUT_KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                        $(LAYOUT_KIT_LEF)/fakeregfile_128x64.lef \
                        $(LAYOUT_KIT_LEF)/fakeregfile_32x46.lef \
                        $(abspath $(LAYOUT_TILE_DIR))/roi_tile.lef

# At 1,600 pixels the top's rows came out about a pixel high, and the viewer
# left its cells out of the picture.
$(LAYOUT_TILE_DIR)/placement.png: LAYOUT_PICTURE_WIDTH = 1600
$(LAYOUT_TOP_DIR)/placement.png:  LAYOUT_PICTURE_WIDTH = 2000

build/%/layout/placement.png: build/%/layout/3_place.def flow/image.tcl $(LAYOUT_TILE_DIR)/roi_tile.lef
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LAYOUT_PICTURE_LEFS)" \
		IMAGE_DEF=$(abspath $<) IMAGE_PNG=$(abspath $@) IMAGE_WIDTH=$(LAYOUT_PICTURE_WIDTH) \
		$(LAYOUT_VIEWER) -exit flow/image.tcl > $(@D)/image.log 2>&1

$(LAYOUT_TILE_DIR)/route.png: LAYOUT_PICTURE_WIDTH = 1600
$(LAYOUT_TOP_DIR)/route.png:  LAYOUT_PICTURE_WIDTH = 720

build/%/layout/route.png: build/%/layout/6_final.def flow/image.tcl $(LAYOUT_TILE_DIR)/roi_tile.lef
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LAYOUT_PICTURE_LEFS)" \
		IMAGE_DEF=$(abspath $<) IMAGE_PNG=$(abspath $@) IMAGE_WIDTH=$(LAYOUT_PICTURE_WIDTH) \
		$(LAYOUT_VIEWER) -exit flow/image.tcl > $(@D)/image_route.log 2>&1

.PHONY: layout-pictures
layout-pictures: build/roi_tile/layout/placement.png build/malabo_roi/layout/placement.png \
		build/roi_tile/layout/route.png build/malabo_roi/layout/route.png

# ----------------------------------------------------------------------------
# View rules of a routed top
# ----------------------------------------------------------------------------

# The views of a routed top in its folder: folder, environment of its stages.
# The top's views give each input pin the capacitance at which the port
# driver's delay plus the view's own table at the driver's slew equals the
# same sum on its routed net, instead of the net's whole capacitance: the
# driver's delay and slew into each routed net of a corner, then for that
# corner the views of every mode with it. The tile's views keep
# the whole capacitance: the top is built and signed off with its func
# views, and they give its routed slack within 1.5 ps.
define top_view_rules
$(1)/view_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

$(1)/malabo_roi.lef $(1)/malabo_roi_ss.lib &: $(1)/6_final.odb $(1)/6_final.spef flow/abstract.tcl \
		$$(LAYOUT_COMMON) $$(LAYOUT_TOP_VIEWS) $(1)/view_sdc/malabo_roi.sdc $(1)/view_sdc/malabo_roi_func.sdc
	$$(call layout_run,flow/abstract.tcl,$(1),7_abstract_ss,$(2) $$(call mode_vars,malabo_roi,func) \
		LAYOUT_VIEW_DB=$(1)/6_final.odb \
		LAYOUT_VIEW_DIR=$(1) LAYOUT_MODE_SDC=$(1)/view_sdc/malabo_roi_func.sdc LAYOUT_CORNER=SS)

$(1)/malabo_roi_tt.lib $(1)/malabo_roi_ff.lib: $(1)/malabo_roi_%.lib: $(1)/6_final.odb $(1)/6_final.spef \
		flow/abstract.tcl $$(LAYOUT_COMMON) $$(LAYOUT_TOP_VIEWS) $(1)/view_sdc/malabo_roi.sdc \
		$(1)/view_sdc/malabo_roi_func.sdc
	$$(call layout_run,flow/abstract.tcl,$(1),7_abstract_$$*,$(2) $$(call mode_vars,malabo_roi,func) \
		LAYOUT_VIEW_DB=$(1)/6_final.odb \
		LAYOUT_VIEW_DIR=$(1) LAYOUT_MODE_SDC=$(1)/view_sdc/malabo_roi_func.sdc \
		LAYOUT_CORNER=$$(call layout_upper,$$*))

$(1)/malabo_roi_%.spef: $(1)/6_final.odb flow/view_spef.tcl $$(LAYOUT_COMMON)
	$$(call layout_run,flow/view_spef.tcl,$(1),8_spef_$$*,$(2) \
		LAYOUT_THREADS=$$(LAYOUT_VIEW_THREADS) LAYOUT_CORNER=$$(call layout_upper,$$*) LAYOUT_VIEW_SPEF=$$@)

$(1)/malabo_roi_%.sdc $(1)/malabo_roi_%.slack: $(1)/6_final.odb $(1)/6_final.spef flow/view_sdc.tcl \
		scripts/views_stock.tcl $$(LAYOUT_COMMON) $$(LAYOUT_TOP_VIEWS) constraints/malabo_roi.sdc \
		constraints/malabo_roi_func.sdc constraints/malabo_roi_shift.sdc
	$$(call layout_run,flow/view_sdc.tcl,$(1),8_sdc_$$*,$(2) \
		LAYOUT_THREADS=$$(LAYOUT_VIEW_THREADS) LAYOUT_CORNER=$$(call layout_view_corner,$$*) \
		$$(call mode_vars,malabo_roi,$$(call layout_view_mode,$$*)) \
		LAYOUT_MODE_SDC=$$(call mode_sdc,malabo_roi,$$(call layout_view_mode,$$*)) \
		LAYOUT_VIEW_SDC=$(1)/malabo_roi_$$*.sdc LAYOUT_VIEW_SLACK=$(1)/malabo_roi_$$*.slack)

$(1)/malabo_roi_%.lumped.lib: $(1)/6_final.odb $(1)/6_final.spef flow/view_liberty.tcl \
		$$(LAYOUT_COMMON) $$(LAYOUT_TOP_VIEWS) $(1)/view_sdc/malabo_roi.sdc $(1)/view_sdc/malabo_roi_func.sdc \
		$(1)/view_sdc/malabo_roi_shift.sdc
	$$(call layout_run,flow/view_liberty.tcl,$(1),8_lib_$$*,$(2) \
		$$(call mode_vars,malabo_roi,$$(call layout_view_mode,$$*)) LAYOUT_THREADS=$$(LAYOUT_VIEW_THREADS) \
		LAYOUT_CORNER=$$(call layout_view_corner,$$*) LAYOUT_MODE=$$(call layout_view_mode,$$*) \
		LAYOUT_MODE_SDC=$$(call layout_view_sdc,malabo_roi,$(1),$$(call layout_view_mode,$$*)) LAYOUT_VIEW_LIB=$$@)

$(1)/malabo_roi_%.drive: $(1)/6_final.odb $(1)/6_final.spef flow/view_drive.tcl $$(LAYOUT_COMMON) \
		$$(LAYOUT_TOP_VIEWS) constraints/malabo_roi.sdc
	$$(call layout_run,flow/view_drive.tcl,$(1),8_drive_$$*,$(2) \
		LAYOUT_THREADS=$$(LAYOUT_VIEW_THREADS) LAYOUT_CORNER=$$(call layout_upper,$$*) \
		LAYOUT_DRIVER_SDC=constraints/malabo_roi.sdc LAYOUT_VIEW_DRIVE=$$@)

$(1)/loaded/malabo_roi_%.lib $$(foreach mode,$$(LAYOUT_VIEW_OTHER_MODES),$(1)/loaded/malabo_roi_$$(mode)_%.lib): \
		$(1)/malabo_roi_%.lib $$(foreach mode,$$(LAYOUT_VIEW_OTHER_MODES),$(1)/malabo_roi_$$(mode)_%.lumped.lib) \
		$(1)/malabo_roi_%.drive flow/view_pin_load.tcl
	@mkdir -p $(1)/loaded
	$$(call layout_run,flow/view_pin_load.tcl,$(1),8_pin_load_$$*,$(2) \
		LAYOUT_CORNER=$$(call layout_upper,$$*) LAYOUT_VIEW_DRIVE=$(1)/malabo_roi_$$*.drive \
		LAYOUT_VIEW_LUMPED="$(1)/malabo_roi_$$*.lib $$(foreach mode,$$(LAYOUT_VIEW_OTHER_MODES),$(1)/malabo_roi_$$(mode)_$$*.lumped.lib)" \
		LAYOUT_VIEW_LIBS="$(1)/loaded/malabo_roi_$$*.lib $$(foreach mode,$$(LAYOUT_VIEW_OTHER_MODES),$(1)/loaded/malabo_roi_$$(mode)_$$*.lib)" \
		LAYOUT_VIEW_PROBE=$(1)/loaded)
endef

$(eval $(call top_view_rules,$(LAYOUT_TOP_DIR),$(LAYOUT_TOP_ENV)))
