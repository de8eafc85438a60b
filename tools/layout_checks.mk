# ----------------------------------------------------------------------------
# layout_checks.mk : command line of the stage timing views
# ----------------------------------------------------------------------------

LAYPNR ?= laypnr

# The stage views of the margin check run in the router, which timed those
# stages in the flow. Its global route of the routed top took 6 s, where
# OpenROAD's global router had not finished after 15 minutes.
#
# $(call STAGE_VIEW_CMD,SCRIPT,LOG)
STAGE_VIEW_CMD = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# The spread-load drop check runs the router's grid solver, which reads the
# flow's DEF and a cut copy of the slice abstract.
#
# $(call IR_VIEW_CMD,SCRIPT,LOG)
IR_VIEW_CMD = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1
