# ============================================================================
# tools.mk : commands of the synthesis, layout and simulation tools
# ============================================================================

# ----------------------------------------------------------------------------
# Executables
# ----------------------------------------------------------------------------

SYNTH_EXE  ?= gatesyn
PNR_EXE    ?= laypnr
SIM_EXE    ?= poppy
EQUIV_EXE  ?= eqcheck

# ----------------------------------------------------------------------------
# Commands used by the flow rules
# ----------------------------------------------------------------------------

# The SDC sources the sign-off command's procedures for its port budgets, so
# synthesis may read from their folder too.
SIGNOFF_SDC_DIR ?= /opt/signoff

SYNTHESIZE  = $(SYNTH_EXE) tools/synth.tcl
PLACE_ROUTE = $(PNR_EXE) -exit -no_init -no_splash -threads $(THREADS)
EQUIV_CHECK = tclsh tools/equiv.tcl

# Procedures of the layout steps that laypnr takes with its own commands,
# which the layout scripts call where they are defined
PNR_HOOKS  ?= tools/pnr_hooks.tcl
export PNR_HOOKS

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

.PHONY: tool-versions
tool-versions:
	$(SYNTH_EXE) --version
	$(PNR_EXE) -version
	$(SIM_EXE) --version
	$(EQUIV_EXE) --version
