# ----------------------------------------------------------------------------
# timing_checks.mk : command line of the hierarchy timing checks
# ----------------------------------------------------------------------------

# The router's own timer takes about 16 s and 2.4 GB for a session on the
# final engine. sta took 7.4 minutes and 7.3 GB for the same session, and
# its slack and clock arrivals were within 3 ps of these.
#
# $(call TIMING_CMD,SCRIPT,LOG)
TIMING_CMD = $(TIMING_ENV) timeout $(TIMING_TIMEOUT) $(LAYPNR) -exit -no_init -no_splash \
             -threads $(THREADS) -log $(2) $(1) > /dev/null
