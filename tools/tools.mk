# ============================================================================
# tools.mk
# Commands of synthesis, layout, simulation and equivalence
# ============================================================================

# Every tool runs on a pinned number of threads, so that runs repeat.
THREADS   := 8

SYNTH     := gatesyn tools/synth.tcl -threads $(THREADS)
ROUTER    := laypnr -exit -no_init -no_splash -threads $(THREADS)
SIMULATOR := poppy sim --threads $(THREADS)
EQUIV     := tclsh tools/equiv.tcl -threads $(THREADS)

# Pictures come from OpenROAD itself, since the router draws none.
VIEWER    := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)

# Fails where synthesis could not run a line of the constraints, which it
# reports as a warning only
SYNTH_SDC_CHECK := ! grep -H 'SDC-002'

# Names that no committed file outside this folder may carry
TOOL_NAMES := gatesyn laypnr poppy eqcheck

# Versions, which the stamps of every step include
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; poppy --version; eqcheck --version; openroad -version)
