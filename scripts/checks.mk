# ============================================================================
# checks.mk    The project's own checks beside sign-off
# ============================================================================

# Included by the Makefile after tools/tools.mk and flow/layout.mk. Each
# check reads what the build holds and fails when an input is missing; none
# builds its inputs.

CHECKS_DIR          := build/checks
CHECKS_CELL_MODELS   = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
CHECKS_SEQ_MODEL     = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECKS_MACRO_MODELS := rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeregfile_32x46.sv

# Routed layouts where they exist, else placed ones
CHECKS_TILE_STAGE   ?= $(if $(wildcard $(LAYOUT_TILE_DIR)/6_final.v),6_final,3_place)
CHECKS_TOP_STAGE    ?= $(if $(wildcard $(LAYOUT_TOP_DIR)/6_final.v),6_final,3_place)
CHECKS_TILE_NETLIST ?= $(LAYOUT_TILE_DIR)/$(CHECKS_TILE_STAGE).v
CHECKS_TOP_NETLIST  ?= $(LAYOUT_TOP_DIR)/$(CHECKS_TOP_STAGE).v
CHECKS_TILE_DEF     ?= $(LAYOUT_TILE_DIR)/$(CHECKS_TILE_STAGE).def
CHECKS_TOP_DEF      ?= $(LAYOUT_TOP_DIR)/$(CHECKS_TOP_STAGE).def

# Flat timing needs the routed layouts and their parasitics
CHECKS_FLAT_TILE_NETLIST ?= $(LAYOUT_TILE_DIR)/6_final.v
CHECKS_FLAT_TOP_NETLIST  ?= $(LAYOUT_TOP_DIR)/6_final.v
CHECKS_FLAT_TILE_SPEF    ?= $(LAYOUT_TILE_DIR)/6_final.spef
CHECKS_FLAT_TOP_SPEF     ?= $(LAYOUT_TOP_DIR)/6_final.spef
CHECKS_FLAT_SDC          ?= constraints/malabo_roi_func.sdc
# The place-and-route tool times the flat hierarchy in seconds, where the
# stock timer took minutes a session and gave the same slacks within 0.2 ps.
CHECKS_STA               ?= $(PNR) -threads 4 -exit

# Specification: SLVT at most 25% of the cells of each level
CHECKS_SLVT_LIMIT   := 25

.PHONY: own-checks scan-shift four-state bench-limits freeze slvt clock-flat flat-timing \
	checks-stamps views-check
own-checks: scan-shift four-state bench-limits freeze slvt clock-flat flat-timing

checks-stamps:

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The kit has cell models of its RVT cells only. The flavours share their
# function, so a copy of each netlist names the RVT cell for every flavour.
CHECKS_SCAN_DIR := $(CHECKS_DIR)/scan

scan-shift:
	@mkdir -p $(CHECKS_SCAN_DIR)
	@echo "scan shift: $(CHECKS_TILE_NETLIST) and $(CHECKS_TOP_NETLIST)"
	@test -r $(CHECKS_TILE_NETLIST) || { echo "FAIL  no netlist $(CHECKS_TILE_NETLIST)"; exit 1; }
	@test -r $(CHECKS_TOP_NETLIST) || { echo "FAIL  no netlist $(CHECKS_TOP_NETLIST)"; exit 1; }
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(CHECKS_TILE_NETLIST) > $(CHECKS_SCAN_DIR)/roi_tile.v
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(CHECKS_TOP_NETLIST) > $(CHECKS_SCAN_DIR)/malabo_roi.v
	@tclsh scripts/scan_chains.tcl $(CHECKS_SCAN_DIR)/roi_tile.v 2 $(CHECKS_SCAN_DIR)/roi_tile_chains.txt \
		> $(CHECKS_SCAN_DIR)/roi_tile_chains.log || { cat $(CHECKS_SCAN_DIR)/roi_tile_chains.log; exit 1; }
	@tclsh scripts/scan_chains.tcl $(CHECKS_SCAN_DIR)/malabo_roi.v 32 $(CHECKS_SCAN_DIR)/malabo_roi_chains.txt \
		roi_tile=$(CHECKS_SCAN_DIR)/roi_tile_chains.txt \
		> $(CHECKS_SCAN_DIR)/malabo_roi_chains.log || { cat $(CHECKS_SCAN_DIR)/malabo_roi_chains.log; exit 1; }
	@printf '%s\n' $(CHECKS_CELL_MODELS) $(CHECKS_SCAN_DIR)/roi_tile.v \
		scripts/scan_shift_driver.sv scripts/scan_shift_tile_tb.sv > $(CHECKS_SCAN_DIR)/roi_tile.f
	@printf '%s\n' $(CHECKS_CELL_MODELS) $(CHECKS_MACRO_MODELS) $(CHECKS_SCAN_DIR)/roi_tile.v \
		$(CHECKS_SCAN_DIR)/malabo_roi.v scripts/scan_shift_driver.sv scripts/scan_shift_top_tb.sv \
		> $(CHECKS_SCAN_DIR)/malabo_roi.f
	@tile=0; top=0; \
		$(call SIM_RUN,$(CHECKS_SCAN_DIR)/roi_tile.f,scan_shift_tile_tb) $(SIM_NETLIST) \
			+chains=$(CHECKS_SCAN_DIR)/roi_tile_chains.txt > $(CHECKS_SCAN_DIR)/roi_tile.log 2>&1 || tile=$$?; \
		$(call SIM_RUN,$(CHECKS_SCAN_DIR)/malabo_roi.f,scan_shift_top_tb) $(SIM_NETLIST) \
			+chains=$(CHECKS_SCAN_DIR)/malabo_roi_chains.txt > $(CHECKS_SCAN_DIR)/malabo_roi.log 2>&1 || top=$$?; \
		for level in roi_tile malabo_roi; do \
			echo "$$level:"; \
			grep -E '^(pass|FAIL)|passed, [0-9]+ failed|error' $(CHECKS_SCAN_DIR)/$$level.log || true; \
		done; \
		grep -q '^2 passed, 0 failed$$' $(CHECKS_SCAN_DIR)/roi_tile.log && \
		grep -q '^32 passed, 0 failed$$' $(CHECKS_SCAN_DIR)/malabo_roi.log && \
		test $$tile -eq 0 -a $$top -eq 0

# ----------------------------------------------------------------------------
# Four-state simulation of the RTL
# ----------------------------------------------------------------------------

CHECKS_FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
CHECKS_FOUR_STATE_RTL ?= $(TOP_SOURCES)

four-state:
	@mkdir -p $(CHECKS_FOUR_STATE_DIR)
	@printf '%s\n' $(CHECKS_SEQ_MODEL) $(CHECKS_MACRO_MODELS) $(CHECKS_FOUR_STATE_RTL) \
		scripts/four_state_tb.sv > $(CHECKS_FOUR_STATE_DIR)/files.f
	@status=0; \
		$(call SIM_RUN,$(CHECKS_FOUR_STATE_DIR)/files.f,four_state_tb) \
			> $(CHECKS_FOUR_STATE_DIR)/run.log 2>&1 || status=$$?; \
		grep -E '^(FAIL|checked|stat_err)|passed, [0-9]+ failed|error' $(CHECKS_FOUR_STATE_DIR)/run.log || true; \
		grep -qE '^[0-9]+ passed, 0 failed$$' $(CHECKS_FOUR_STATE_DIR)/run.log && test $$status -eq 0

# ----------------------------------------------------------------------------
# Testbench runs beyond the sign-off list
# ----------------------------------------------------------------------------

# Sign-off takes twelve runs of the testbench at most, so further runs go
# here. In burst_tile one tile alternates its two bursts with the
# seven-match hits from place 18, the pattern that set the match queue's
# depth (Malabo-ROI specification, section 4.2). The queue runs hold one
# tile's backlog across crossings against resets, configuration beats and
# port stalls, and queue_rate two more such alternations. zedge meets each
# end of the z range in every layer, saturated, exactly and one step inside,
# and holds flagged ROIs at the port under stalls and across resets
# (Malabo-ROI interface specification, section 4.2). spaced30 is the
# sustained workload with strobes 30 edges apart, as at a clock of 30 x
# 40.08 MHz, under random roi_ready stalls that hold the engine.
# config_late and config_full apply a configuration beat every eighth
# crossing at the full rate without waiting for the tiles to drain
# (Malabo-ROI specification, section 3.1): in config_late a beat of one
# write that selects no register while one tile gives each crossing's 28
# ROIs from its last four inner hits, in config_full a beat of ten tolerance
# writes under a random load of 28 ROIs a crossing, with the latency mark
# after the last beat. config_guard writes one half-width right after a
# crossing whose last inner hit gives one tile one to eight matches, and
# again in each of two crossings in a row while that tile still works six
# eight-match hits of the first, so that matches move into the multiply at
# the edge where a generation's first write reaches the tile (Malabo-ROI
# specification, section 3.1). config_held holds roi_ready low until a
# tile's back part stops with matches in stages 3 and 4, and a beat that
# changes their half-widths reaches the tile during the stall (Malabo-ROI
# specification, section 3.1).
CHECKS_LIMITS_DIR  ?= $(CHECKS_DIR)/bench_limits
CHECKS_BENCH_SOURCES ?= $(TOP_SOURCES)
CHECKS_BENCH_TB      ?= tb/malabo_roi_tb.sv
CHECKS_BENCH_CASES   ?=
CHECKS_LIMITS_RUNS ?= burst_tile queue_banks queue_resets queue_config queue_stalls queue_rate zedge orbit_flags \
	spaced30 config_late config_full config_guard config_held

# Runs whose strobes set their crossing rate carry the latency mark and no
# rate mark. Each must give the latency figure, which the testbench judges,
# and no figure of cycles a crossing.
CHECKS_LATENCY_ONLY_RUNS ?= spaced30
CHECKS_LATENCY_ONLY_WHY  := its strobes, 30 edges apart, set its rate; the limit of 28 edges a crossing is judged on the workload run

bench-limits:
	@mkdir -p $(CHECKS_LIMITS_DIR)
	@printf '%s\n' $(CHECKS_SEQ_MODEL) $(CHECKS_MACRO_MODELS) $(CHECKS_BENCH_SOURCES) \
		$(CHECKS_BENCH_TB) > $(CHECKS_LIMITS_DIR)/files.f
	@failed=0; \
		for run in $(CHECKS_LIMITS_RUNS); do \
			status=0; \
			log=$(CHECKS_LIMITS_DIR)/$$run.log; \
			$(call SIM_RUN,$(CHECKS_LIMITS_DIR)/files.f,malabo_roi_tb) +test=$$run $(CHECKS_BENCH_CASES) \
				> $$log 2>&1 || status=$$?; \
			echo "$$run:"; \
			grep -E '^(FIGURE|ERROR|BENCH)|error' $$log || true; \
			case " $(CHECKS_LATENCY_ONLY_RUNS) " in \
			*" $$run "*) \
				if ! grep -q '^FIGURE roi_latency ' $$log; then \
					echo "FAIL  $$run: no latency figure"; status=1; \
				elif grep -q '^FIGURE [a-z_]*cycles_per_crossing ' $$log; then \
					echo "FAIL  $$run: a rate figure, though the run is judged on latency only"; status=1; \
				else \
					echo "judged on latency only, no rate: $(CHECKS_LATENCY_ONLY_WHY)"; \
				fi;; \
			esac; \
			grep -q '^BENCH PASS$$' $$log && \
				! grep -q '^BENCH FAIL' $$log && \
				test $$status -eq 0 || failed=$$((failed + 1)); \
		done; \
		test $$failed -eq 0

# ----------------------------------------------------------------------------
# Engine freeze at the tiles' pins
# ----------------------------------------------------------------------------

# The freeze assertions sit inside the RTL modules, so a netlist of the top
# loses the engine's, and the testbench may not reach inside the design. A
# probe around the testbench watches the stall, broadcast and load pins of
# all sixteen tiles, which every netlist of the top keeps, in the RTL, the
# synthesized netlist and the layout netlist, with the tiles as RTL. Since
# the queue of 32 entries the burst run no longer stalls the engine, so the
# run that fills three tiles' queues to their depth takes its place. In
# spaced30 the stalls hold the engine with strobes 30 edges apart.
CHECKS_FREEZE_DIR    := $(CHECKS_DIR)/freeze
CHECKS_FREEZE_RUNS   ?= stalls ring resets queue_stalls spaced30
CHECKS_FREEZE_SYNTH  ?= $(TOP_SYNTH)/malabo_roi.v
CHECKS_FREEZE_LAYOUT ?= $(CHECKS_TOP_NETLIST)

freeze:
	@mkdir -p $(CHECKS_FREEZE_DIR)
	@test -r $(CHECKS_FREEZE_SYNTH) || { echo "FAIL  no netlist $(CHECKS_FREEZE_SYNTH)"; exit 1; }
	@test -r $(CHECKS_FREEZE_LAYOUT) || { echo "FAIL  no netlist $(CHECKS_FREEZE_LAYOUT)"; exit 1; }
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(CHECKS_FREEZE_SYNTH) > $(CHECKS_FREEZE_DIR)/synth.v
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(CHECKS_FREEZE_LAYOUT) > $(CHECKS_FREEZE_DIR)/layout.v
	@printf '%s\n' $(CHECKS_SEQ_MODEL) $(CHECKS_MACRO_MODELS) $(CHECKS_BENCH_SOURCES) \
		$(CHECKS_BENCH_TB) scripts/freeze_probe.sv > $(CHECKS_FREEZE_DIR)/rtl.f
	@for view in synth layout; do \
		printf '%s\n' $(CHECKS_CELL_MODELS) $(CHECKS_MACRO_MODELS) $(TILE_SOURCES) \
			$(CHECKS_FREEZE_DIR)/$$view.v $(CHECKS_BENCH_TB) scripts/freeze_probe.sv \
			> $(CHECKS_FREEZE_DIR)/$$view.f; \
	done
	@failed=0; \
		for view in rtl synth layout; do \
			options=; \
			test $$view = rtl || options="$(SIM_NETLIST)"; \
			for run in $(CHECKS_FREEZE_RUNS); do \
				log=$(CHECKS_FREEZE_DIR)/$$view.$$run.log; \
				status=0; \
				$(call SIM_RUN,$(CHECKS_FREEZE_DIR)/$$view.f,freeze_probe) $$options +test=$$run $(CHECKS_BENCH_CASES) \
					> $$log 2>&1 || status=$$?; \
				printf '%-7s %-7s %s\n' $$view $$run "$$(grep -h 'edges judged' $$log)"; \
				grep -E '^(FAIL|ERROR|BENCH FAIL)|[Ee]rror:' $$log | head -n 5 || true; \
				grep -q '^3 passed, 0 failed$$' $$log && grep -q '^BENCH PASS$$' $$log && \
					test $$status -eq 0 || failed=$$((failed + 1)); \
			done; \
		done; \
		echo "$$failed failed"; \
		test $$failed -eq 0

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

slvt:
	@tclsh scripts/slvt_share.tcl $(CHECKS_SLVT_LIMIT) \
		roi_tile=$(CHECKS_TILE_DEF) malabo_roi=$(CHECKS_TOP_DEF)

# ----------------------------------------------------------------------------
# Flat timing of both levels
# ----------------------------------------------------------------------------

# One session for each functional mode and corner (MODE_CORNER.txt), redone
# when an input changes. A missing input fails the stamp and with it the
# check. The flat paths also give each tile port's share of its path, and
# every tile budget must cover the top's part of it in each mode.
CHECKS_FLAT_DIR    := $(CHECKS_DIR)/flat
CHECKS_FLAT_MODES  := func func30
CHECKS_FLAT_INPUTS  = $(CHECKS_FLAT_TOP_NETLIST) $(CHECKS_FLAT_TILE_NETLIST) \
                      $(CHECKS_FLAT_TOP_SPEF) $(CHECKS_FLAT_TILE_SPEF) \
                      $(CHECKS_FLAT_SDC) constraints/malabo_roi.sdc scripts/flat_timing.tcl

$(CHECKS_FLAT_DIR)/inputs.stamp: checks-stamps
	@mkdir -p $(@D)
	@{ sha256sum $(CHECKS_FLAT_INPUTS) && \
		$(foreach mode,$(CHECKS_FLAT_MODES),echo "$(mode) $(call mode_vars,malabo_roi,$(mode))" &&) true; } \
		> $@.new || { echo "FAIL  flat timing inputs missing"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

checks_flat_mode   = $(word 1,$(subst _, ,$(1)))
checks_flat_corner = $(shell echo $(word 2,$(subst _, ,$(1))) | tr a-z A-Z)

$(CHECKS_FLAT_DIR)/%.txt: $(CHECKS_FLAT_DIR)/inputs.stamp
	@echo "flat timing: $(call checks_flat_mode,$*) at $(call checks_flat_corner,$*)"
	@env $(call mode_vars,malabo_roi,$(call checks_flat_mode,$*)) FLAT_CORNER=$(call checks_flat_corner,$*) \
		FLAT_TOP_NETLIST=$(CHECKS_FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(CHECKS_FLAT_TILE_NETLIST) \
		FLAT_TOP_SPEF=$(CHECKS_FLAT_TOP_SPEF) FLAT_TILE_SPEF=$(CHECKS_FLAT_TILE_SPEF) \
		FLAT_SDC=$(CHECKS_FLAT_SDC) FLAT_FIGURES=$@.new FLAT_PATHS=$(@D)/$*_paths.txt \
		$(CHECKS_STA) scripts/flat_timing.tcl > $(@D)/$*.log 2>&1 \
		|| { grep -v '^Warning' $(@D)/$*.log | tail -n 20; exit 1; }
	@mv $@.new $@

clock-flat: $(CHECKS_FLAT_DIR)/func_ss.txt
	@tclsh scripts/flat_judge.tcl clock $<

flat-timing: $(foreach mode,$(CHECKS_FLAT_MODES),$(CHECKS_FLAT_DIR)/$(mode)_ss.txt $(CHECKS_FLAT_DIR)/$(mode)_ff.txt)
	@status=0; \
		$(foreach mode,$(CHECKS_FLAT_MODES), \
		echo "flat paths in $(mode):"; \
		tclsh scripts/flat_judge.tcl paths $(CHECKS_FLAT_DIR)/$(mode)_ss.txt $(CHECKS_FLAT_DIR)/$(mode)_ff.txt || status=1; \
		echo "tile budgets in $(mode):"; \
		python3 scripts/tile_budgets.py $(CHECKS_FLAT_DIR)/$(mode)_ss.txt --mode $(mode) || status=1;) \
		test $$status -eq 0

# ----------------------------------------------------------------------------
# Hand-off views against the routed database
# ----------------------------------------------------------------------------

# Fresh processes for each corner and mode: the routed database with the
# delivered parasitics and constraints (the LEF too in the first), read as
# any timer reads them, with clock reconvergence pessimism removal on and
# off; the delivered netlist, parasitics and constraints in a stock timer
# (CHECKS_VIEWS_STOCK, sta or openroad) with the kit's Liberty and the
# tile's views; and the mode's Liberty view alone in a design of one
# instance. The judge compares their figures with each other and with the
# routed database's slack under the project's own constraints, written
# with the delivered ones. CHECKS_VIEWS_FROM names another set of views to
# check, such as a copy with a fault.
CHECKS_VIEWS_DIR     := $(CHECKS_DIR)/views
CHECKS_VIEWS_FROM    ?= $(VIEWS_DIR)
CHECKS_VIEWS_CORNERS ?= $(LAYOUT_VIEW_CORNERS)
CHECKS_VIEWS_MODES   := $(LAYOUT_VIEW_MODES)
CHECKS_VIEWS_STOCK   ?= sta

# runs and judge of one level: level, settings, environment
define views_check_level
	@echo "views check: $(1)"
	@mkdir -p $(CHECKS_VIEWS_DIR)/$(1)
	@rm -f $(CHECKS_VIEWS_DIR)/$(1)/*.txt
	@status=0; \
	lef=$(CHECKS_VIEWS_FROM)/$(1)/$(1).lef; \
	for corner in $(CHECKS_VIEWS_CORNERS); do \
		upper=$$(echo $$corner | tr a-z A-Z); \
		for mode in $(CHECKS_VIEWS_MODES); do \
			env $(3) LAYOUT_SETTINGS=$(2) LAYOUT_CORNER=$$upper LAYOUT_THREADS=$(LAYOUT_VIEW_THREADS) \
				CHECK_DB=$(views_layout_$(1))/6_final.odb \
				CHECK_SPEF=$(CHECKS_VIEWS_FROM)/$(1)/$(1)_$$corner.spef \
				CHECK_SDC=$(CHECKS_VIEWS_FROM)/$(1)/$(1)_$${mode}_$$corner.sdc \
				$${lef:+CHECK_LEF=$$lef} \
				CHECK_FIGURES=$(CHECKS_VIEWS_DIR)/$(1)/database_$${mode}_$$corner.txt \
				$(PNR) -exit scripts/views_database.tcl \
				> $(CHECKS_VIEWS_DIR)/$(1)/database_$${mode}_$$corner.log 2>&1 \
				|| { grep -v '^read ' $(CHECKS_VIEWS_DIR)/$(1)/database_$${mode}_$$corner.log | tail -n 5; status=1; }; \
			lef=; \
		done; \
		for mode in $(CHECKS_VIEWS_MODES); do \
			env $(3) LAYOUT_SETTINGS=$(2) LAYOUT_CORNER=$$upper \
				CHECK_NETLIST=$(CHECKS_VIEWS_FROM)/$(1)/$(1).v \
				CHECK_SPEF=$(CHECKS_VIEWS_FROM)/$(1)/$(1)_$$corner.spef \
				CHECK_SDC=$(CHECKS_VIEWS_FROM)/$(1)/$(1)_$${mode}_$$corner.sdc \
				CHECK_FIGURES=$(CHECKS_VIEWS_DIR)/$(1)/stock_$${mode}_$$corner.txt \
				$(CHECKS_VIEWS_STOCK) -no_splash -threads $(LAYOUT_VIEW_THREADS) -exit scripts/views_stock.tcl \
				> $(CHECKS_VIEWS_DIR)/$(1)/stock_$${mode}_$$corner.log 2>&1 \
				|| { grep -v '^Warning' $(CHECKS_VIEWS_DIR)/$(1)/stock_$${mode}_$$corner.log | tail -n 5; status=1; }; \
		done; \
		for mode in $(CHECKS_VIEWS_MODES); do \
			lib=$(1)_$${mode}_$$corner.lib; \
			[ $$mode != $(firstword $(CHECKS_VIEWS_MODES)) ] || lib=$(1)_$$corner.lib; \
			env $(3) LAYOUT_SETTINGS=$(2) LAYOUT_CORNER=$$upper \
				CHECK_LEF=$(CHECKS_VIEWS_FROM)/$(1)/$(1).lef \
				CHECK_LIB=$(CHECKS_VIEWS_FROM)/$(1)/$$lib \
				CHECK_SDC=$(CHECKS_VIEWS_FROM)/$(1)/$(1)_$${mode}_$$corner.sdc \
				CHECK_WRAPPER=$(CHECKS_VIEWS_DIR)/$(1)/wrapper_$${mode}_$$corner.v \
				CHECK_FIGURES=$(CHECKS_VIEWS_DIR)/$(1)/liberty_$${mode}_$$corner.txt \
				$(PNR) -exit scripts/views_liberty.tcl > $(CHECKS_VIEWS_DIR)/$(1)/liberty_$${mode}_$$corner.log 2>&1 \
				|| { grep -v '^read ' $(CHECKS_VIEWS_DIR)/$(1)/liberty_$${mode}_$$corner.log | tail -n 5; status=1; }; \
		done; \
	done; \
	tclsh scripts/views_judge.tcl $(1) $(CHECKS_VIEWS_DIR)/$(1) $(views_layout_$(1)) "$(CHECKS_VIEWS_MODES)" \
		$(CHECKS_VIEWS_CORNERS) || status=1; \
	test $$status -eq 0
endef

views-check: views
	@status=0; \
		$(MAKE) --no-print-directory views-check-tile || status=1; \
		$(MAKE) --no-print-directory views-check-top || status=1; \
		test $$status -eq 0

.PHONY: views-check-tile views-check-top
views-check-tile:
	$(call views_check_level,roi_tile,$(LAYOUT_TILE_SETTINGS),)
views-check-top:
	$(call views_check_level,malabo_roi,$(LAYOUT_TOP_SETTINGS), \
		LAYOUT_BLOCK_LEF=$(CHECKS_VIEWS_FROM)/roi_tile/roi_tile.lef \
		LAYOUT_BLOCK_LIB=$(CHECKS_VIEWS_FROM)/roi_tile/roi_tile_ss.lib)
# ----------------------------------------------------------------------------
# Hold buffers of the routed top
# ----------------------------------------------------------------------------

# A report, not a check: every hold buffer of the routed top by the class,
# launch and capture of its path. It fails without a database or a buffer.
CHECKS_HOLD_DATABASE ?= $(LAYOUT_TOP_DIR)/6_final.odb
CHECKS_HOLD_REPORT   ?= $(CHECKS_DIR)/hold_buffers.txt

.PHONY: hold-buffers
hold-buffers:
	@mkdir -p $(CHECKS_DIR)
	@test -r $(CHECKS_HOLD_DATABASE) || { echo "FAIL  no database $(CHECKS_HOLD_DATABASE)"; exit 1; }
	@HOLD_DATABASE=$(CHECKS_HOLD_DATABASE) HOLD_REPORT=$(CHECKS_HOLD_REPORT) \
		$(PNR) -exit scripts/hold_buffers.tcl > $(CHECKS_DIR)/hold_buffers.log 2>&1 \
		|| { tail -n 5 $(CHECKS_DIR)/hold_buffers.log; exit 1; }
	@sed -n '3,/in all$$/p' $(CHECKS_HOLD_REPORT)

# ----------------------------------------------------------------------------
# Power by class and unit
# ----------------------------------------------------------------------------

# A report, not a check: the sign-off power of one level by class and by
# unit, with POWER_BREAKDOWN_BEFORE an earlier run folder to compare with. It
# fails when an input is missing or the parts do not add up to sign-off's
# figures.
POWER_BREAKDOWN_LEVEL  ?= malabo_roi
POWER_BREAKDOWN_DIR    ?= build/signoff/$(POWER_BREAKDOWN_LEVEL)
POWER_BREAKDOWN_OUT    ?= build/checks/power_$(POWER_BREAKDOWN_LEVEL).txt
POWER_BREAKDOWN_BEFORE ?=

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(dir $(POWER_BREAKDOWN_OUT))
	@python3 scripts/power_breakdown.py $(POWER_BREAKDOWN_DIR) --out $(POWER_BREAKDOWN_OUT) \
		$(if $(POWER_BREAKDOWN_BEFORE),--before $(POWER_BREAKDOWN_BEFORE))

# ----------------------------------------------------------------------------
# Cost of configuration beats
# ----------------------------------------------------------------------------

# The probe counts the sequencer's cycles from the edge at which a due beat
# finds the next crossing loaded to the swap, by the number of writes, on
# the RTL (Malabo-ROI specification, section 3.1).
CHECKS_BEAT_DIR  := $(CHECKS_DIR)/beat_cost
CHECKS_BEAT_RUNS ?= config_late config_full config_guard config_held config

.PHONY: beat-cost
beat-cost:
	@mkdir -p $(CHECKS_BEAT_DIR)
	@printf '%s\n' $(CHECKS_SEQ_MODEL) $(CHECKS_MACRO_MODELS) $(CHECKS_BENCH_SOURCES) \
		$(CHECKS_BENCH_TB) scripts/beat_cost_probe.sv > $(CHECKS_BEAT_DIR)/files.f
	@failed=0; \
		for run in $(CHECKS_BEAT_RUNS); do \
			log=$(CHECKS_BEAT_DIR)/$$run.log; \
			status=0; \
			$(call SIM_RUN,$(CHECKS_BEAT_DIR)/files.f,beat_cost_probe) +test=$$run $(CHECKS_BENCH_CASES) \
				> $$log 2>&1 || status=$$?; \
			echo "$$run:"; \
			grep -E '^(FIGURE beat_cost|BENCH)' $$log || true; \
			grep -q '^BENCH PASS$$' $$log && grep -q '^FIGURE beat_cost' $$log && \
				test $$status -eq 0 || failed=$$((failed + 1)); \
		done; \
		test $$failed -eq 0
