# ----------------------------------------------------------------------------
# handoff_checks.mk : command line of the hand-off timing read-back
# ----------------------------------------------------------------------------

# The Liberty session loads one cell and takes under a second.
#
# $(call HANDOFF_TIMER_CMD,SCRIPT,LOG)
HANDOFF_TIMER_CMD = TMPDIR=/tmp THREADS=$(THREADS) timeout 600 $(LAYPNR) -exit -no_init -no_splash \
                    -threads $(THREADS) -log $(2) $(1) > /dev/null
