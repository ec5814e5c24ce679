# ==============================================================================
# tools.mk : tool commands for the block flow
# ==============================================================================

THREADS       ?= 4

# Synthesis and layout results follow the thread count they run with, so the flow fixes it here: every netlist,
# database and GDS then follows from committed files alone, whatever THREADS is. THREADS sets only simulation and
# sign-off.
FLOW_THREADS  := 8

# ---- Synthesis ---------------------------------------------------------------
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = THREADS=$(FLOW_THREADS) $(SYNTH) $(SYNTH_SCRIPT)

# ---- Place and route ---------------------------------------------------------
PNR           := laypnr
PNR_RUN        = $(PNR) -exit -no_splash -threads $(FLOW_THREADS)
PNR_HOOKS     := tools/pnr_hooks.tcl
export FLOW_HOOKS := $(PNR_HOOKS)

# ---- Simulation and equivalence ----------------------------------------------
SIM           := poppy
SIM_RUN        = $(SIM) sim --threads $(THREADS)
EQUIV         := eqcheck

# ---- Hooks --------------------------------------------------------------------
LOG_CHECK     := tools/check_log.sh
FOUR_STATE_RUN   = tools/four_state.sh

# ---- Power estimate -------------------------------------------------------------
POWER_SIM      := tools/power_sim.sh
POWER_PNR_RUN   = $(PNR) -exit -no_splash -threads 1
