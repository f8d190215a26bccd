# ============================================================================
# tools.mk    Tool commands of the flow
# ============================================================================

# synthesis
SYNTH           := gatesyn
SYNTHESIZE      := $(SYNTH) tools/synth.tcl
SYNTH_VERSION   := $(SYNTH) --version

# place and route
PNR             := laypnr
PNR_VERSION     := $(PNR) --version
PNR_HOOKS       := tools/clock_tree_options.tcl tools/repair_options.tcl

# simulation
SIM             := poppy
SIM_VERSION     := $(SIM) --version

# one four-state run of the project's own checks: file list, top; plusargs
# follow. Netlists with the kit's cell models run without specify blocks.
SIM_RUN          = $(SIM) sim -f $(1) --top $(2) --seed 1
SIM_NETLIST     := -nospecify

# equivalence: the generator writes the reference and the job, the checker
# runs in the job's own folder
EQUIV_JOB       := tclsh tools/equivalence.tcl
EQUIV_RUN       := eqcheck --config
EQUIV_VERSION   := eqcheck --version

# every tool that the flow calls must be on the PATH
TOOL_COMMANDS   := $(SYNTH) $(PNR) $(SIM) eqcheck

.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
