# ----------------------------------------------------------------------------
# tools.mk : command lines of synthesis, layout and equivalence
# ----------------------------------------------------------------------------

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck

STAGE_ENV = TMPDIR=/tmp LEVEL=$(LEVEL) BUILD=$(BUILD) TECH=$(TECH) THREADS=$(THREADS) \
            SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) PACKAGE=$(PACKAGE)

# Liberty files of the slow corner, in the order that synthesis reads them
SLOW_LIBS = $(shell echo 'source flow/common/kit.tcl; puts [liberty_files SS]' | tclsh)

# ============================================================================
# Synthesis
# ============================================================================
# A constraint that synthesis cannot apply is only a warning there (SDC-002),
# so the log is searched and the stage stops on one.
SYNTH_CMD = $(STAGE_ENV) RTL_FILES="$(RTL_FILES)" $(GATESYN) tools/synth.tcl \
            > $(BUILD)/1_synth.log 2>&1 && \
            { ! grep 'SDC-002' $(BUILD)/1_synth.log || { echo "constraints that match nothing" >> $(BUILD)/1_synth.log; false; }; }

# The reference for equivalence lacks the scan outputs, which only the
# stitched netlist drives.
REFERENCE_CMD = $(GATESYN) ref --top $(LEVEL) $(addprefix --lib ,$(SLOW_LIBS)) \
                $(if $(filter dbe_top,$(LEVEL)),--blackbox dbe_slice) \
                --remove-port scan_out --findings $(BUILD)/1_synth.ref.findings \
                -o $(BUILD)/1_synth.ref.v $(RTL_FILES) > $(BUILD)/1_synth.ref.log 2>&1

# ============================================================================
# Layout
# ============================================================================
# $(call LAYOUT_CMD,SCRIPT,LOG)
LAYOUT_CMD = $(STAGE_ENV) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) \
             -log $(2) $(1) > /dev/null

# A trial global route that reports crowding without changing the database
CONGESTION_CMD = $(STAGE_ENV) STAGE=$(1) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) \
                 -log $(BUILD)/$(1).congestion.log tools/congestion.tcl > /dev/null

# ============================================================================
# Equivalence
# ============================================================================
# The checker's command lines stand apart, so that a change to them leaves
# the layout stages, which count this file among their inputs, as they are.
include tools/equiv.mk
