# =============================================================================
# tools.mk : tool commands for synthesis, layout and checks
# =============================================================================

THREADS ?= 8

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# $(call synthesize,TOP,RTL,SDC,NETLIST,WORKDIR,BLACKBOXES)
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
synthesize    = $(SYNTH) $(SYNTH_SCRIPT) -top $(1) -rtl "$(2)" -sdc "$(3)" \
                -out $(4) -work $(5) -blackbox "$(6)" -threads $(THREADS) \
                -libs "$(LIBS_SS_SYNTH)" -dont_use "$(SYNTH_DONT_USE)"

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------
# $(call pnr,SCRIPT,LOG)
PNR          := laypnr
pnr           = $(PNR) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1)

# Flow scripts source tools/hooks/NAME.tcl at their hook points.
export FLOW_HOOK_DIR := $(CURDIR)/tools/hooks
export FLOW_THREADS  := $(THREADS)

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
SIM          := poppy
SIM_SEED     ?= 1
# $(call simulate,FILES,TOP,OPTIONS) compiles and runs in four states, and
# fails on $error, $fatal or a failed assertion.
simulate      = $(SIM) sim --threads $(THREADS) --seed $(SIM_SEED) $(1) --top $(2) $(3)
# Gate-level runs: cell libraries searched by module name, no specify blocks
sim_libraries = $(addprefix -v ,$(1))
SIM_NETLIST_OPTIONS := -nospecify
sim_define    = $(addprefix +define+,$(1))
sim_option_file = -f $(1)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
EQUIV        := eqcheck
# DIMACS solver of the equivalence checker: exit 10 satisfiable, 20 not
SAT_SOLVER   := eqcheck sat
EQUIV_BUDGET_S ?= 1800

