# ----------------------------------------------------------------------------
# directed.mk : command line of the directed testbench runs
# ----------------------------------------------------------------------------

include tools/sim_checks.mk

# ============================================================================
# Directed runs
# ============================================================================
# The simulator exits 1 after a $error but runs the bench to its end, so the
# log holds the verdict and every error line.
#
# $(call DIRECTED_CMD,FOLDER,TEST,LOG)
DIRECTED_CMD = $(call SIM_CMD,$(1),dbe_tb,+test=$(2),$(3))

# The bench's own error lines come first, and a compile or elaboration
# failure leaves only the simulator's lower-case form.
DIRECTED_ERROR = ( ERROR |: error: )
