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

# simulation
SIM             := poppy
SIM_VERSION     := $(SIM) --version

# equivalence: the generator writes the reference and the job, the checker
# runs in the job's own folder
EQUIV_JOB       := tclsh tools/equivalence.tcl
EQUIV_RUN       := eqcheck --config
EQUIV_VERSION   := eqcheck --version
