# ----------------------------------------------------------------------------
# timing.mk : flat timing and clock tree checks of the engine
# ----------------------------------------------------------------------------

include tools/timing_checks.mk

.PHONY: check-flat-timing check-flat-timing-fails check-clock-tree check-clock-tree-fails

TIMING_TOP     ?= build/dbe_top
TIMING_SLICE   ?= build/dbe_slice
TIMING_RESULTS ?= $(BUILD)/checks
TIMING_SDC_DIR ?= constraints
TIMING_MODES   ?= func shift
FLAT_CORNERS   ?= SS FF
TREE_CORNERS   ?= SS TT FF
TIMING_TIMEOUT ?= 1800

# The specification's limits on clk_core, and its budgets of the trunk and
# the latest sink as revised for the floorplan of two bands (Specification,
# section 14.2), in ps
CLOCK_INSERTION_PS = 595
CLOCK_SKEW_PS      = 100
CLOCK_TRUNK_PS     = 350
CLOCK_LATEST_PS    = 595

# ============================================================================
# Inputs
# ============================================================================
# The checks judge the final layouts. TIMING_STAGE names an earlier stage
# only while the scripts are developed, and then times netlists written from
# that stage's databases with placement estimates for parasitics.
TIMING_STAGE       ?= 9_final
TIMING_SLICE_STAGE ?= $(TIMING_STAGE)
TIMING_DEVELOP     ?= $(BUILD)/checks/develop

ifeq ($(TIMING_STAGE),9_final)
TIMING_TOP_NETLIST   ?= $(TIMING_TOP)/9_final.v
TIMING_SLICE_NETLIST ?= $(TIMING_SLICE)/9_final.v
TIMING_TOP_SPEF      ?= $(TIMING_TOP)/9_final.spef
TIMING_SLICE_SPEF    ?= $(TIMING_SLICE)/9_final.spef
TIMING_PREPARE        = true
else
TIMING_TOP_NETLIST   ?= $(TIMING_DEVELOP)/dbe_top.v
TIMING_SLICE_NETLIST ?= $(TIMING_DEVELOP)/dbe_slice.v
TIMING_TOP_SPEF      ?= $(TIMING_DEVELOP)/dbe_top.spef
TIMING_SLICE_SPEF    ?= $(TIMING_DEVELOP)/dbe_slice.spef
TIMING_PREPARE        = mkdir -p $(TIMING_DEVELOP) && \
  LEVEL=dbe_slice TIMING_LEVEL_BUILD=$(TIMING_SLICE) TIMING_STAGE=$(TIMING_SLICE_STAGE) \
    $(call TIMING_CMD,checks/timing_estimate.tcl,$(TIMING_DEVELOP)/dbe_slice.log) && \
  LEVEL=dbe_top TIMING_LEVEL_BUILD=$(TIMING_TOP) TIMING_STAGE=$(TIMING_STAGE) \
    $(call TIMING_CMD,checks/timing_estimate.tcl,$(TIMING_DEVELOP)/dbe_top.log)
endif

TIMING_ENV = TMPDIR=/tmp THREADS=$(THREADS) TECH=$(TECH) TIMING_SLICE_BUILD=$(TIMING_SLICE) \
             TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) TIMING_SLICE_NETLIST=$(TIMING_SLICE_NETLIST) \
             TIMING_TOP_SPEF=$(TIMING_TOP_SPEF) TIMING_SLICE_SPEF=$(TIMING_SLICE_SPEF) \
             CLOCK_INSERTION_PS=$(CLOCK_INSERTION_PS) CLOCK_SKEW_PS=$(CLOCK_SKEW_PS) \
             CLOCK_TRUNK_PS=$(CLOCK_TRUNK_PS) CLOCK_LATEST_PS=$(CLOCK_LATEST_PS)

TIMING_AT_TOP = test "$(LEVEL)" = dbe_top || { echo "$@ times the whole engine: run it with LEVEL=dbe_top"; exit 1; }

# One session for each mode and corner, because corners loaded together mix
# the latencies of generated clocks. A session that ends without its line in
# the summary crashed, ran out of time or lacked an input.
#
# $(call TIMING_SESSIONS,NAME,SCRIPT,CORNERS,TITLE,HEADER)
define TIMING_SESSIONS
	@$(TIMING_AT_TOP)
	@mkdir -p $(TIMING_RESULTS)
	@$(TIMING_PREPARE)
	@printf "%s\n%s\n" "$(4)" "$(5)" > $(TIMING_RESULTS)/$(1).txt
	@status=0; start=$$(date +%s); \
	for mode in $(TIMING_MODES); do \
	  for corner in $(3); do \
	    session=$(TIMING_RESULTS)/$(1)_$${mode}_$${corner}; \
	    TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_STAGE=$(TIMING_STAGE) TIMING_OUT=$$session \
	    TIMING_SDC=$(TIMING_SDC_DIR)/dbe_top.$$mode.sdc TIMING_SLICE_SDC=constraints/dbe_slice.$$mode.sdc \
	    TIMING_SUMMARY=$(TIMING_RESULTS)/$(1).txt \
	      $(call TIMING_CMD,$(2),$$session.log) || status=1; \
	    if ! grep -q "^$$mode *$$corner " $(TIMING_RESULTS)/$(1).txt; then \
	      printf "%-6s %-6s no figures, see %s\n" $$mode $$corner $$session.log >> $(TIMING_RESULTS)/$(1).txt; \
	      grep -h -m 3 -E '^ERROR|^Error' $$session.log | sed 's/^/       /' >> $(TIMING_RESULTS)/$(1).txt; \
	    fi; \
	  done; \
	done; \
	cat $(TIMING_RESULTS)/$(1).txt; \
	echo "$(1): $$(( $$(date +%s) - start )) s, stage $(TIMING_STAGE)"; \
	exit $$status
endef

# ============================================================================
# Flat timing
# ============================================================================
FLAT_TITLE  = Flat timing of the engine, slack in ps
FLAT_HEADER = mode   corner   setup ps    ends    hold ps    ends  slew pins  unconstrained  unannotated  result

check-flat-timing:
	$(call TIMING_SESSIONS,flat_timing,checks/timing_flat.tcl,$(FLAT_CORNERS),$(FLAT_TITLE),$(FLAT_HEADER))

# The check must fail on the top's functional constraints with the clk_core
# period cut from 1111 to 700 ps and a slew limit of 100 ps on the design.
# The cut takes 411 ps from every clk_core path, so the worst setup slack
# must fall below -300 ps, far under any miss of the engine itself, and the
# limit is under the slew of many long wires.
FLAT_BAD = $(TIMING_RESULTS)/bad_period

check-flat-timing-fails:
	@$(TIMING_AT_TOP)
	@mkdir -p $(FLAT_BAD)
	sed -e 's/-period 1111 /-period 700 /' constraints/dbe_top.func.sdc > $(FLAT_BAD)/dbe_top.func.sdc
	grep -q -- '-period 700 ' $(FLAT_BAD)/dbe_top.func.sdc
	echo 'set_max_transition 100 [current_design]' >> $(FLAT_BAD)/dbe_top.func.sdc
	! $(MAKE) --no-print-directory check-flat-timing TIMING_RESULTS=$(FLAT_BAD) TIMING_SDC_DIR=$(FLAT_BAD) \
	    TIMING_MODES=func FLAT_CORNERS=SS
	awk '$$1 == "func" && $$2 == "SS" && $$3 < -300 && $$7 > 0 { cut = 1 } END { exit !cut }' $(FLAT_BAD)/flat_timing.txt
	@echo "check-flat-timing: a 700 ps clk_core and a 100 ps slew limit were refused"

# ============================================================================
# Clock tree across the hierarchy
# ============================================================================
TREE_TITLE  = clk_core from its port to every sink, in ps
TREE_HEADER = mode   corner  insertion    skew    trunk  earliest  pin slew  tree slew  result

check-clock-tree:
	$(call TIMING_SESSIONS,clock_tree,checks/timing_clock_tree.tcl,$(TREE_CORNERS),$(TREE_TITLE),$(TREE_HEADER))

# The check must fail on a copy of the top in which u_slice3 takes its clock
# through twelve more buffers, and on constraints that hold clock paths to a
# slew of 10 ps. The failures looked for are the trunk to u_slice3 and the
# slew, which the engine itself meets.
TREE_BAD = $(TIMING_RESULTS)/bad_tree

check-clock-tree-fails:
	@$(TIMING_AT_TOP)
	@mkdir -p $(TREE_BAD)
	@$(TIMING_PREPARE)
	tclsh checks/timing_late_clock.tcl $(TIMING_TOP_NETLIST) $(TREE_BAD)/dbe_top.v u_slice3 12 BUFx2_ASAP7_75t_L
	{ cat constraints/dbe_top.func.sdc; echo 'set_max_transition -clock_path 10 [all_clocks]'; } \
	  > $(TREE_BAD)/dbe_top.func.sdc
	! $(MAKE) --no-print-directory check-clock-tree TIMING_RESULTS=$(TREE_BAD) TIMING_SDC_DIR=$(TREE_BAD) \
	    TIMING_TOP_NETLIST=$(TREE_BAD)/dbe_top.v TIMING_PREPARE=true TIMING_MODES=func TREE_CORNERS=SS
	grep -q 'func SS: trunk to u_slice3 ' $(TREE_BAD)/clock_tree.txt
	grep -q 'func SS: clock slew ' $(TREE_BAD)/clock_tree.txt
	@echo "check-clock-tree: a late slice clock and a 10 ps clock slew limit were refused"
