# ----------------------------------------------------------------------------
# handoff.mk : read-back of the engine's hand-off views
# ----------------------------------------------------------------------------

include tools/handoff_checks.mk

.PHONY: check-handoff check-handoff-fails

HANDOFF_DIR      ?= build/handoff
HANDOFF_RESULTS  ?= build/handoff_checks
HANDOFF_CORNERS  ?= SS TT FF
HANDOFF_LIB_STEM ?= $(HANDOFF_DIR)/dbe_top
HANDOFF_FLAT     ?= run

# Flat timing reads the netlists, parasitics and constraints of the set
check-handoff check-handoff-fails: TIMING_TOP_NETLIST   = $(HANDOFF_DIR)/dbe_top.v
check-handoff check-handoff-fails: TIMING_SLICE_NETLIST = $(HANDOFF_DIR)/dbe_slice.v
check-handoff check-handoff-fails: TIMING_TOP_SPEF      = $(HANDOFF_DIR)/dbe_top.spef
check-handoff check-handoff-fails: TIMING_SLICE_SPEF    = $(HANDOFF_DIR)/dbe_slice.spef

# The LEF is read with the kit's LEFs, compared with the routed layout and
# placed as a macro. Each corner is timed flat and on the Liberty view with
# the same budgets. A session that ends without its report fails the check.
check-handoff:
	@mkdir -p $(HANDOFF_RESULTS)
	@status=0; start=$$(date +%s); \
	HANDOFF_LEF=$(HANDOFF_DIR)/dbe_top.lef HANDOFF_SLICE_LEF=$(HANDOFF_DIR)/dbe_slice.lef \
	HANDOFF_DEF=build/dbe_top/9_final.def HANDOFF_REPORT=$(HANDOFF_RESULTS)/lef.rpt \
	  $(OPENROAD) -exit -no_init -no_splash checks/handoff_lef.tcl > $(HANDOFF_RESULTS)/lef.log 2>&1 || status=1; \
	grep -h -m 3 '^ERROR' $(HANDOFF_RESULTS)/lef.log; \
	cat $(HANDOFF_RESULTS)/lef.rpt || status=1; \
	HANDOFF_LEF=$(HANDOFF_DIR)/dbe_top.lef HANDOFF_WORK=$(HANDOFF_RESULTS) HANDOFF_REPORT=$(HANDOFF_RESULTS)/place.rpt \
	  $(OPENROAD) -exit -no_init -no_splash checks/handoff_place.tcl > $(HANDOFF_RESULTS)/place.log 2>&1 || status=1; \
	grep -h -m 3 '^ERROR\|^Error' $(HANDOFF_RESULTS)/place.log; \
	cat $(HANDOFF_RESULTS)/place.rpt || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  if [ "$(HANDOFF_FLAT)" = run ]; then \
	    TIMING_MODE=func TIMING_CORNER=$$corner TIMING_STAGE=9_final TIMING_OUT=$(HANDOFF_RESULTS)/flat_$$corner \
	    TIMING_SDC=$(HANDOFF_DIR)/dbe_top.func.sdc TIMING_SLICE_SDC=$(HANDOFF_DIR)/dbe_slice.func.sdc \
	      $(call TIMING_CMD,checks/handoff_flat.tcl,$(HANDOFF_RESULTS)/flat_$$corner.log) || status=1; \
	  else \
	    cp $(HANDOFF_FLAT)/flat_$$corner.ports $(HANDOFF_RESULTS)/ || status=1; \
	  fi; \
	  TIMING_CORNER=$$corner TIMING_OUT=$(HANDOFF_RESULTS)/liberty_$$corner \
	  HANDOFF_LIB=$(HANDOFF_LIB_STEM)_$$lower.lib HANDOFF_NETLIST=$(HANDOFF_DIR)/dbe_top.v \
	  HANDOFF_SDC=$(HANDOFF_DIR)/dbe_top.func.sdc HANDOFF_LIMITS=signoff/dbe_top.limits.toml \
	  HANDOFF_FLAT=$(HANDOFF_RESULTS)/flat_$$corner.ports \
	    $(call HANDOFF_TIMER_CMD,checks/handoff_liberty.tcl,$(HANDOFF_RESULTS)/liberty_$$corner.log) || status=1; \
	done; \
	python3 checks/handoff_compare.py $(HANDOFF_RESULTS) $(HANDOFF_CORNERS) || status=1; \
	echo "check-handoff: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The check must fail on a copy of the SS view whose early clock-to-output
# arc of egr_valid is scaled by 1.2, which adds about 150 ps to that port's
# hold slack, far past the 5 ps that the view may read better than flat
# timing. The flat figures of the last full run are reused.
HANDOFF_BAD = $(HANDOFF_RESULTS)/bad_arc

check-handoff-fails:
	@mkdir -p $(HANDOFF_BAD)
	test -f $(HANDOFF_RESULTS)/flat_SS.ports || $(MAKE) --no-print-directory check-handoff HANDOFF_CORNERS=SS || true
	python3 tests/cases/handoff_scale_arc.py $(HANDOFF_DIR)/dbe_top_ss.lib $(HANDOFF_BAD)/dbe_top_ss.lib \
	  egr_valid rising_edge 1.2
	! $(MAKE) --no-print-directory check-handoff HANDOFF_RESULTS=$(HANDOFF_BAD) HANDOFF_CORNERS=SS \
	    HANDOFF_LIB_STEM=$(HANDOFF_BAD)/dbe_top HANDOFF_FLAT=$(HANDOFF_RESULTS)
	grep -q '^       SS: egr_valid hold: ' $(HANDOFF_BAD)/handoff_timing.txt
	@echo "check-handoff: a view with a scaled egr_valid arc was refused"
