# ----------------------------------------------------------------------------
# sim_checks.mk : command lines of the simulation checks
# ----------------------------------------------------------------------------

POPPY       ?= poppy
LAYPNR      ?= laypnr
SIM_TIMEOUT ?= 1800

# ============================================================================
# Simulation
# ============================================================================
# Every file of a run is listed in FOLDER/files.f. The kit's cell models carry
# specify blocks with zero delays, which -nospecify leaves out. A run that
# ends by time-out or error exits non-zero.
#
# $(call SIM_CMD,FOLDER,TOP,OPTIONS,LOG)
SIM_CMD = TMPDIR=/tmp timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(1)/files.f --top $(2) \
          --timescale 1ns/1ps -nospecify --threads $(THREADS) $(3) > $(4) 2>&1

# Activity of one window as SAIF. The run is stopped at the end of the window,
# given in ticks of 1 ps. The simulator then exits 1 and writes the status line
# "timeout", and any other ending fails.
#
# $(call SIM_WINDOW_CMD,FOLDER,TOP,OPTIONS,SAIF,SCOPE,START_NS,END_NS,LOG)
SIM_WINDOW_CMD = { TMPDIR=/tmp timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(1)/files.f --top $(2) \
                   --timescale 1ns/1ps -nospecify --threads $(THREADS) $(3) \
                   --activity $(4) --activity-scope $(5) --activity-from $$(( $(6) * 1000 )) \
                   -timeout $$(( $(7) * 1000 )) --status $(4).status --status-ended > $(8) 2>&1; \
                   grep -q '^timeout ' $(4).status; }

# ============================================================================
# Power
# ============================================================================
# The router reads its own database, which OpenROAD cannot, and runs the
# OpenROAD power commands of checks/idle_power.tcl on it.
#
# $(call POWER_CMD,LEVEL,DATABASE,RUNS,LOG)
POWER_CMD = TMPDIR=/tmp LEVEL=$(1) TECH=$(TECH) THREADS=$(THREADS) POWER_DB=$(2) POWER_RUNS="$(3)" \
            timeout $(SIM_TIMEOUT) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) \
            -log $(4) checks/idle_power.tcl > /dev/null
