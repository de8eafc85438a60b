# ----------------------------------------------------------------------------
# equiv.mk : command lines of the equivalence checker
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with its inputs one level below.
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck
EQUIV_INPUTS = tools/equiv.mk $(wildcard tools/eqcheck/*)

# The top is proved in two steps through its synthesized netlist, because one
# job from the RTL straight to the placed netlist gave no answer in 2,400 s.
EQUIV_JOBS_dbe_slice = dbe_slice
EQUIV_JOBS_dbe_top   = dbe_top_synth dbe_top_place
EQUIV_JOBS           = $(EQUIV_JOBS_$(LEVEL))

# Scan outputs come off copies of the netlists, and the jobs hold scan_en low.
empty :=
space := $(empty) $(empty)
comma := ,
EQCHECK_LIBS = [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))]

EQUIV_PREP = rm -f $(BUILD)/equiv.log && \
             { test -n "$(EQUIV_JOBS)" || { echo "no equivalence job for $(LEVEL)" > $(BUILD)/equiv.log; false; }; } && \
             rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in && \
             cp $(BUILD)/1_synth.ref.v $(EQCHECK_DIR)/in/ref.v && \
             cp $(BUILD)/1_synth.ref.v.boxes $(EQCHECK_DIR)/in/ref.v.boxes && \
             cp -r $(BUILD)/1_synth.stages $(EQCHECK_DIR)/in/stages && \
             tclsh tools/eqcheck/drop_output.tcl $(BUILD)/1_synth.v $(EQCHECK_DIR)/in/synth.v scan_out && \
             tclsh tools/eqcheck/drop_output.tcl $(BUILD)/5_place.v $(EQCHECK_DIR)/in/net.v scan_out && \
             for job in $(EQUIV_JOBS); do \
               sed -e "s|@LIBS@|$(EQCHECK_LIBS)|" -e "s|@THREADS@|$(THREADS)|" \
                 tools/eqcheck/$$job.yaml > $(EQCHECK_DIR)/$$job.yaml || exit 1; \
             done

# Every job runs, even after one has failed, and the step passes only if all
# exit 0. The last lines of equiv.log give the exit code and time of each.
EQUIV_CMD = (cd $(EQCHECK_DIR) && failed= && \
             for job in $(EQUIV_JOBS); do \
               start=$$(date +%s); \
               $(EQCHECK) --config $$job.yaml > $$job.log 2>&1; \
               status=$$?; \
               cat $$job.log; \
               echo "$$job: exit $$status in $$(( $$(date +%s) - start )) s" >> results.txt; \
               [ $$status = 0 ] || failed="$$failed $$job"; \
             done; \
             cat results.txt; \
             [ -z "$$failed" ]) > $(BUILD)/equiv.log 2>&1
