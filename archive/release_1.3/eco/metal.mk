# ============================================================================
# metal.mk    Metal-only ECO of the routed top on its spare cells
# ============================================================================

# Included by the Makefile after eco/eco.mk, whose patched sources and their
# synthesis (eco-source, eco-synth) this change starts from. The routed top
# with spare cells is the base: no cell is added, removed, moved or resized,
# its fill stays, and only the nets whose pins change are routed again.

METAL_DIR        := build/malabo_roi_metal
METAL_LAYOUT     := $(METAL_DIR)/layout
METAL_BASE       := $(LAYOUT_TOP_DIR)
METAL_SYNTHESIZE := $(SPARE_SYNTHESIZE)
METAL_LEFS        = $(LAYOUT_CELL_LEFS) $(LAYOUT_TOP_MACRO_LEFS)
METAL_FROZEN     := M8 M9 V8
METAL_EXCLUDE    := $(METAL_DIR)/excluded_spares.txt
METAL_ENV         = LAYOUT_SETTINGS=$(LAYOUT_TOP_SETTINGS) LAYOUT_OUT=$(METAL_LAYOUT) \
                    LAYOUT_NETLIST=$(ECO_SYNTH)/malabo_roi.v \
                    LAYOUT_SDC="constraints/malabo_roi_flow.sdc" $(LAYOUT_VIEW_ENV)

# ----------------------------------------------------------------------------
# Cones and their mapping onto the spare types
# ----------------------------------------------------------------------------

# The base's routed netlist and the patched synthesis are compared register
# by register, by next state and with each register's clock gate. The cones
# of the registers that changed, new registers included, are then mapped by
# synthesis onto the spare cells' types alone. A new register takes a spare
# flip-flop.
$(METAL_LAYOUT)/edits.txt: $(ECO_SYNTH)/malabo_roi.v $(METAL_BASE)/6_final.v $(METAL_BASE)/6_final.def \
		$(LAYOUT_TILE_DIR)/roi_tile_tt.lib flow/eco_cones.py
	@mkdir -p $(@D)
	@echo "metal: changed cones"
	@python3 flow/eco_cones.py --top malabo_roi --routed $(METAL_BASE)/6_final.v \
		--def $(METAL_BASE)/6_final.def --changed $(ECO_SYNTH)/malabo_roi.v \
		--liberty $(ECO_LIBERTY) --hold scan_en test_mode \
		--inserted 'port:scan_out*' 'u_tile_*/scan_in*' --new-registers --out $@.new > $(@D)/cones.log 2>&1 \
		|| { tail -n 20 $(@D)/cones.log; exit 1; }
	@mv $@.new $@
	@grep -E '^(  changed|  new register|  same next state|cells to add)' $(@D)/cones.log

$(METAL_LAYOUT)/edits_spare.txt: $(METAL_LAYOUT)/edits.txt $(METAL_BASE)/6_final.def \
		flow/spare_map.py flow/eco_cones.py tools/spare_synth.tcl tools/libraries.tcl
	@echo "metal: cones mapped onto the spare types"
	@rm -rf $(@D)/spare_map
	@python3 flow/spare_map.py --edits $< --def $(METAL_BASE)/6_final.def \
		--liberty $(ECO_LIBERTY) --synthesize "$(METAL_SYNTHESIZE)" \
		--work $(@D)/spare_map --out $@.new > $(@D)/spare_map.log 2>&1 \
		|| { tail -n 20 $(@D)/spare_map.log; exit 1; }
	@mv $@.new $@
	@grep -E '^(mapping|mapped)' $(@D)/spare_map.log

.PHONY: metal-edits
metal-edits: $(METAL_LAYOUT)/edits_spare.txt

# ----------------------------------------------------------------------------
# Binding, route with held wires, splice
# ----------------------------------------------------------------------------

# Binding passes over the spares listed in $(METAL_EXCLUDE), one name a
# line. The route adds each spare whose pin it cannot reach under the held
# wires and stops, and the next make run binds again.
$(METAL_LAYOUT)/metal.stamp: layout-stamps
	$(call layout_stamp,$@,$(LAYOUT_COMMON) $(LAYOUT_STAGE_START) $(LAYOUT_TOP_VIEWS) \
		flow/metal_eco.tcl flow/metal_route.tcl flow/metal_finish.tcl flow/hold_wires.py \
		$(wildcard $(METAL_EXCLUDE)),$(LAYOUT_TOP_SETTINGS) design spare route taps metal)

$(METAL_LAYOUT)/5_3_patched.def $(METAL_LAYOUT)/metal_nets.txt $(METAL_LAYOUT)/metal_registers.txt \
		$(METAL_LAYOUT)/metal_ends.txt $(METAL_LAYOUT)/reports/spare_cells.txt &: $(METAL_BASE)/6_final.odb \
		$(METAL_LAYOUT)/edits_spare.txt $(METAL_LAYOUT)/metal.stamp
	$(call layout_run,flow/metal_eco.tcl,$(METAL_LAYOUT),5_3_patched,$(METAL_ENV) \
		ECO_START=$(METAL_BASE)/6_final.odb ECO_EDITS=$(METAL_LAYOUT)/edits_spare.txt \
		ECO_EXCLUDE=$(METAL_EXCLUDE))
	@grep '^ECO: ' $(METAL_LAYOUT)/5_3_patched.log

# Every net but the changed ones becomes special wiring in a scratch DEF.
$(METAL_LAYOUT)/5_3_held.def: $(METAL_LAYOUT)/5_3_patched.def $(METAL_LAYOUT)/metal_nets.txt
	@echo "metal: other nets held as special wiring"
	@python3 flow/hold_wires.py hold --def $< --lef $(METAL_LEFS) \
		--nets $(METAL_LAYOUT)/metal_nets.txt --out $@.new > $(@D)/5_3_held.log 2>&1 \
		|| { cat $(@D)/5_3_held.log; exit 1; }
	@mv $@.new $@
	@cat $(@D)/5_3_held.log

$(METAL_LAYOUT)/5_3_routed.def: $(METAL_LAYOUT)/5_3_held.def
	$(call layout_run,flow/metal_route.tcl,$(METAL_LAYOUT),5_3_route,$(METAL_ENV) \
		METAL_SCRATCH=$< METAL_ROUTED=$@ ECO_EXCLUDE=$(METAL_EXCLUDE))
	@grep '^Routing: ' $(METAL_LAYOUT)/5_3_route.log

# The changed nets' new wiring goes into the patched DEF, and each of them
# must join its pins.
$(METAL_LAYOUT)/5_3_spliced.def: $(METAL_LAYOUT)/5_3_patched.def $(METAL_LAYOUT)/5_3_routed.def
	@echo "metal: changed nets spliced"
	@python3 flow/hold_wires.py splice --def $< --routed $(METAL_LAYOUT)/5_3_routed.def \
		--lef $(METAL_LEFS) --nets $(METAL_LAYOUT)/metal_nets.txt --out $@.new \
		> $(@D)/5_3_spliced.log 2>&1 || { cat $(@D)/5_3_spliced.log; exit 1; }
	@mv $@.new $@
	@cat $(@D)/5_3_spliced.log

# ----------------------------------------------------------------------------
# Final files, report and GDS
# ----------------------------------------------------------------------------

$(METAL_LAYOUT)/6_final.odb: $(METAL_LAYOUT)/5_3_spliced.def $(METAL_LAYOUT)/metal.stamp
	$(call layout_run,flow/metal_finish.tcl,$(METAL_LAYOUT),6_final,$(METAL_ENV) \
		METAL_SPLICED=$< METAL_ENDS=$(METAL_LAYOUT)/metal_ends.txt)
	@grep '^Routing: \|^ECO: ' $(METAL_LAYOUT)/6_final.log

$(METAL_LAYOUT)/6_final.def $(METAL_LAYOUT)/6_final.v $(METAL_LAYOUT)/6_final.spef \
		$(METAL_LAYOUT)/reports/metal_timing.txt: $(METAL_LAYOUT)/6_final.odb
	@:

# Cells, special wiring and every other net's wires against the base, and
# the layers that changed. The sign-off goal nets_rerouted must stay at or
# under the count of nets whose pins changed.
$(METAL_LAYOUT)/reports/metal_changes.txt: $(METAL_BASE)/6_final.def $(METAL_LAYOUT)/6_final.def \
		flow/hold_wires.py
	@python3 flow/hold_wires.py compare --base $< --changed $(METAL_LAYOUT)/6_final.def \
		--lef $(METAL_LEFS) --frozen-layers $(METAL_FROZEN) > $@.new \
		|| { cat $@.new; exit 1; }
	@mv $@.new $@

# The report of the change: the spare cells used, by type and one by one
# with their place and distance, the cells and wiring against the base, the
# nets rerouted and the layers changed with their wire counts, and the
# slack into each register input that the change drives.
$(METAL_DIR)/metal_report.txt: $(METAL_LAYOUT)/reports/metal_changes.txt \
		$(METAL_LAYOUT)/reports/spare_cells.txt $(METAL_LAYOUT)/reports/metal_timing.txt
	@{ \
		echo "Spare cells used by type"; \
		awk '$$2 ~ /_ASAP7_/ { count[$$2]++ } END { for (type in count) printf "  %-24s %4d\n", type, count[type] }' \
			$(METAL_LAYOUT)/reports/spare_cells.txt | sort; \
		echo; \
		echo "Spare cells used, centre in um, distance in um from the place that the cell's"; \
		echo "connections gave it, or for a repeater from the straight path of its net"; \
		cat $(METAL_LAYOUT)/reports/spare_cells.txt; \
		echo; \
		echo "Cells, nets and layers against the base"; \
		grep -v '^  \(pins\|wires\):' $<; \
		echo; \
		echo "Nets rerouted"; \
		sed -n 's/^  wires: /  /p' $<; \
		echo; \
		echo "Register inputs driven by the change, worst slack over SS and FF in ps"; \
		cat $(METAL_LAYOUT)/reports/metal_timing.txt; \
	} > $@.new
	@mv $@.new $@

.PHONY: metal-route metal-report metal-gds
metal-route: $(METAL_LAYOUT)/6_final.def
metal-report: $(METAL_DIR)/metal_report.txt
	@cat $<

$(METAL_LAYOUT)/6_final.gds: $(METAL_LAYOUT)/6_final.def $(LAYOUT_TILE_DIR)/6_final.gds flow/stream_gds.py
	$(top_stream)

metal-gds: $(METAL_LAYOUT)/6_final.gds

# ----------------------------------------------------------------------------
# Paths of the changed registers
# ----------------------------------------------------------------------------

# For the run record, with no verdict: at each corner, in a session of its
# own on that corner's parasitics, the slack into each register input that
# the change drives and the worst setup and hold path into each.
METAL_PATH_CORNERS := ss tt ff

$(METAL_DIR)/paths/%.txt: $(METAL_LAYOUT)/6_final.odb $(METAL_LAYOUT)/malabo_roi_%.spef \
		$(METAL_LAYOUT)/metal_ends.txt flow/metal_paths.tcl constraints/malabo_roi_func.sdc
	@mkdir -p $(@D)
	@env $(METAL_ENV) LAYOUT_CORNER=$(call layout_upper,$*) PATHS_DB=$< \
		PATHS_SPEF=$(METAL_LAYOUT)/malabo_roi_$*.spef PATHS_SDC=constraints/malabo_roi_func.sdc \
		PATHS_ENDS=$(METAL_LAYOUT)/metal_ends.txt PATHS_REPORT=$@.new \
		$(PNR) -exit flow/metal_paths.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -n 20 $(@D)/$*.log; exit 1; }
	@mv $@.new.paths $(@D)/$*_paths.txt
	@mv $@.new $@

$(METAL_DIR)/metal_paths.txt: $(foreach corner,$(METAL_PATH_CORNERS),$(METAL_DIR)/paths/$(corner).txt)
	@{ \
		echo "Register inputs driven by the change, slack in ps at each corner"; \
		printf '%-6s %-48s %10s %10s\n' corner endpoint setup_ps hold_ps; \
		cat $^; \
		for corner in $(METAL_PATH_CORNERS); do \
			echo; \
			echo "Worst setup and hold paths at $$(echo $$corner | tr a-z A-Z)"; \
			cat $(METAL_DIR)/paths/$${corner}_paths.txt; \
		done; \
	} > $@.new
	@mv $@.new $@

.PHONY: metal-paths
metal-paths: $(METAL_DIR)/metal_paths.txt
	@sed -n '1,/^$$/p' $<

# ----------------------------------------------------------------------------
# Views of the changed top
# ----------------------------------------------------------------------------

$(eval $(call top_view_rules,$(METAL_LAYOUT),$(METAL_ENV)))

.PHONY: metal-views
metal-views: $(METAL_LAYOUT)/malabo_roi.lef $(METAL_LAYOUT)/malabo_roi_ss.lib \
	$(METAL_LAYOUT)/malabo_roi_tt.lib $(METAL_LAYOUT)/malabo_roi_ff.lib

# ----------------------------------------------------------------------------
# Own checks of the changed top
# ----------------------------------------------------------------------------

METAL_CHECKS_DIR := $(METAL_DIR)/checks
METAL_CHECKS_VARIABLES = CHECKS_DIR=$(METAL_CHECKS_DIR) \
	CHECKS_TOP_NETLIST=$(METAL_LAYOUT)/6_final.v CHECKS_TOP_DEF=$(METAL_LAYOUT)/6_final.def \
	CHECKS_FLAT_TOP_NETLIST=$(METAL_LAYOUT)/6_final.v CHECKS_FLAT_TOP_SPEF=$(METAL_LAYOUT)/6_final.spef \
	CHECKS_FREEZE_SYNTH=$(ECO_SYNTH)/malabo_roi.v \
	CHECKS_FOUR_STATE_RTL="$(ECO_SOURCES)" CHECKS_BENCH_SOURCES="$(ECO_SOURCES)" \
	CHECKS_BENCH_TB=$(ECO_SRC)/tb/malabo_roi_tb.sv CHECKS_BENCH_CASES=+cases=$(ECO_SRC)/tests/cases \
	CHECKS_HOLD_DATABASE=$(METAL_LAYOUT)/6_final.odb CHECKS_HOLD_REPORT=$(METAL_CHECKS_DIR)/hold_buffers.txt \
	CHECKS_LIMITS_RUNS="$(CHECKS_LIMITS_RUNS) orbit_flags"

.PHONY: metal-checks
metal-checks: $(ECO_SRC)/patched $(METAL_LAYOUT)/reports/metal_changes.txt
	@$(MAKE) --no-print-directory --keep-going own-checks $(METAL_CHECKS_VARIABLES)

# ----------------------------------------------------------------------------
# Equivalence of the changed top
# ----------------------------------------------------------------------------

# The changed routed top against the patched RTL, from a copy of the netlist
# in RVT names whose tiles take the top's scan inputs, as in the RTL. The
# copy also names each spare flip-flop that holds a new register after that
# register, as synthesis names it, so that the proof pairs the two; the
# layout keeps the spare's own name.
METAL_EQ_NETLIST  := $(METAL_DIR)/eq/malabo_roi.v
METAL_EQ_BASE     := $(METAL_DIR)/eq/base/malabo_roi.v
METAL_EQ_DIR      := build/eq
METAL_EQ_REGISTERS = $(METAL_LAYOUT)/metal_registers.txt

# netlist copy for the proof: routed netlist, spare flip-flops to rename
define metal_eq_copy
	@mkdir -p $(@D)
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) \
		| perl -0pe 's/(roi_tile u_tile_(\d+) \(.*?\.scan_in\(\{)[^}]*\}/$$1 . "scan_in[" . (2*$$2+1) . "], scan_in[" . (2*$$2) . "]}"/gse' \
		| perl -pe 'BEGIN { open(my $$map, "<", "$(2)") or die "$(2): $$!"; \
			while (<$$map>) { my ($$spare, $$register) = split; $$name{$$spare} = $$register if $$register } } \
			s/^(\s*\w+\s+)(\w+)(\s+\()/exists $$name{$$2} ? "$$1\\$$name{$$2} $$3" : "$$1$$2$$3"/e' \
		> $@.new
	@wanted=0; found=0; \
		for register in $$(awk '{ print $$2 }' $(2)); do \
			wanted=$$((wanted + 1)); \
			grep -q -F "\\$$register " $@.new && found=$$((found + 1)); \
		done; \
		test $$wanted -eq $$found || { echo "FAIL  $$found of $$wanted spare flip-flops renamed in $@"; exit 1; }
	@mv $@.new $@
endef

$(METAL_EQ_NETLIST): $(METAL_LAYOUT)/6_final.v $(METAL_LAYOUT)/5_3_patched.def
	$(call metal_eq_copy,$<,$(METAL_EQ_REGISTERS))

$(METAL_EQ_DIR)/malabo_roi_metal.inputs: stamps $(METAL_EQ_NETLIST) $(ECO_SYNTH)/malabo_roi.v
	$(call content_stamp,$(METAL_EQ_NETLIST) $(ECO_SOURCES) $(EQ_SCRIPTS),$(EQUIV_VERSION))

$(METAL_EQ_DIR)/malabo_roi_metal.pass: $(METAL_EQ_DIR)/malabo_roi_metal.inputs
	$(call equivalence,malabo_roi_metal,malabo_roi,$(METAL_EQ_NETLIST),$(ECO_SYNTH),-box roi_tile -scan scan_out,$(ECO_SOURCES))
	@cp $< $@

# The base top, copied the same way, must be refused by the same proof, or
# the proof would not see the change. Only the verdict not equivalent
# passes; no answer fails.
$(METAL_EQ_BASE): $(METAL_BASE)/6_final.v
	$(call metal_eq_copy,$<,/dev/null)

$(METAL_EQ_DIR)/malabo_roi_metal_base.inputs: stamps $(METAL_EQ_BASE) $(ECO_SYNTH)/malabo_roi.v
	$(call content_stamp,$(METAL_EQ_BASE) $(ECO_SOURCES) $(EQ_SCRIPTS),$(EQUIV_VERSION))

$(METAL_EQ_DIR)/malabo_roi_metal_base.refused: $(METAL_EQ_DIR)/malabo_roi_metal_base.inputs
	@echo "equivalence: malabo_roi_metal_base, to be refused"
	@job=$$(realpath -m $(METAL_EQ_DIR)/malabo_roi_metal_base) && \
	$(EQUIV_JOB) -dir $$job -top malabo_roi -netlist $(METAL_EQ_BASE) -hints $(ECO_SYNTH)/stages \
		-box roi_tile -scan scan_out $(ECO_SOURCES) > $(METAL_EQ_DIR)/malabo_roi_metal_base.prepare.log 2>&1 \
		|| { cat $(METAL_EQ_DIR)/malabo_roi_metal_base.prepare.log; exit 1; }
	@cd $$(realpath $(METAL_EQ_DIR)/malabo_roi_metal_base) && status=0 && \
		{ $(EQUIV_RUN) job.yaml > run.log 2>&1 || status=$$?; } && \
		grep -h 'Verdict' run.log | sed 's/.*Verdict/Verdict/' | cut -c1-160 && \
		test $$status -eq 1 || { echo "FAIL  the base top is not refused (exit $$status)"; exit 1; }
	@cp $< $@

# both verdicts, with the spare flip-flops that the copy renamed
$(METAL_DIR)/metal_eq.txt: $(METAL_EQ_DIR)/malabo_roi_metal.pass $(METAL_EQ_DIR)/malabo_roi_metal_base.refused
	@{ \
		echo "Changed top against the patched RTL"; \
		grep -h 'Verdict' $(METAL_EQ_DIR)/malabo_roi_metal/run.log | sed 's/.*Verdict/  Verdict/'; \
		echo; \
		echo "Spare flip-flops named after the register that they hold, in the proof's copy"; \
		sed 's/^/  /' $(METAL_EQ_REGISTERS); \
		echo; \
		echo "Base top against the patched RTL, to be refused"; \
		grep -h 'Verdict' $(METAL_EQ_DIR)/malabo_roi_metal_base/run.log | sed 's/.*Verdict/  Verdict/'; \
	} > $@.new
	@mv $@.new $@

.PHONY: metal-eq
metal-eq: $(METAL_DIR)/metal_eq.txt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The changed top with every spare group marked, and the spares that the
# change connected, with their nets, marked apart
$(METAL_LAYOUT)/spares_used.txt: $(METAL_LAYOUT)/reports/spare_cells.txt
	@awk 'NR > 1 && $$3 ~ /^spare_cell_g/ {print $$3}' $< > $@
	@test -s $@ || { echo "FAIL  no spare cell listed in $<"; exit 1; }

$(METAL_LAYOUT)/spare_cells.png: $(METAL_LAYOUT)/6_final.def $(METAL_LAYOUT)/spares_used.txt \
		flow/spare_image.tcl $(LAYOUT_TILE_DIR)/roi_tile.lef
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LAYOUT_PICTURE_LEFS)" IMAGE_DEF=$(abspath $<) \
		IMAGE_PNG=$(abspath $@) IMAGE_WIDTH=1000 IMAGE_SPARES='spare_cell_*' \
		IMAGE_USED=$(abspath $(METAL_LAYOUT)/spares_used.txt) \
		$(LAYOUT_VIEWER) -exit flow/spare_image.tcl > $(@D)/image_spares.log 2>&1 \
		|| { tail -n 20 $(@D)/image_spares.log; exit 1; }

$(METAL_LAYOUT)/route.png: LAYOUT_PICTURE_WIDTH = 720

.PHONY: metal-pictures
metal-pictures: $(METAL_LAYOUT)/route.png $(METAL_LAYOUT)/spare_cells.png
