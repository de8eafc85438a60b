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
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with its inputs one level below.
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck
EQUIV_INPUTS = $(wildcard tools/eqcheck/*)
EQUIV_CMD = (cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml) > $(BUILD)/equiv.log 2>&1

# Scan outputs come off a copy of the netlist, and the job holds scan_en low.
empty :=
space := $(empty) $(empty)
comma := ,
EQCHECK_LIBS = [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))]

EQUIV_PREP = rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in && \
               cp $(BUILD)/1_synth.ref.v $(EQCHECK_DIR)/in/ref.v && \
               cp $(BUILD)/1_synth.ref.v.boxes $(EQCHECK_DIR)/in/ref.v.boxes && \
               cp -r $(BUILD)/1_synth.stages $(EQCHECK_DIR)/in/stages && \
               tclsh tools/eqcheck/drop_output.tcl $(BUILD)/5_place.v $(EQCHECK_DIR)/in/net.v scan_out && \
               sed -e "s|@LIBS@|$(EQCHECK_LIBS)|" -e "s|@THREADS@|$(THREADS)|" \
                 tools/eqcheck/$(LEVEL).yaml > $(EQCHECK_DIR)/job.yaml
