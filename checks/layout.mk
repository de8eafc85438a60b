# ----------------------------------------------------------------------------
# layout.mk : layout figures, layer RC fit and stage margins
# ----------------------------------------------------------------------------

-include tools/layout_checks.mk

LAYOUT_CHECKS ?= $(BUILD)/checks
LAYOUT_PYTHON ?= python3
LAYOUT_RUN     = TMPDIR=/tmp LEVEL=$(LEVEL) BUILD=$(BUILD) TECH=$(TECH) THREADS=$(THREADS) \
                 SDC_FUNC=$(SDC_FUNC) $(OPENROAD) -exit -no_init -no_splash

# The newest of the given stage databases of the level, chosen once so that
# every step of a check reads the same one
layout_latest_def = $(firstword $(foreach stage,$(1),$(wildcard $(BUILD)/$(stage).def)) $(BUILD)/$(lastword $(1)).def)

# Stage files must be newer than those of the stages before them, or they
# come from different runs of the flow.
# $(call LAYOUT_ORDER_CMD,FILES)
LAYOUT_ORDER_CMD = previous=""; for file in $(1); do \
                     test -f $$file || { echo "missing $$file"; exit 1; }; \
                     if [ -n "$$previous" ] && [ $$previous -nt $$file ]; then \
                       echo "$$file is older than $$previous, so the two come from different runs"; exit 1; \
                     fi; previous=$$file; \
                   done

.PHONY: check-layout-figures check-layout-figures-fails rc-extract rc-fit check-rc-fit \
        check-rc-fit-fails stage-slacks check-stage-margins check-stage-margins-fails stage-losses

# ============================================================================
# Floorplan figures
# ============================================================================
FIGURES_DEF := $(or $(FIGURES_DEF),$(call layout_latest_def,9_final 8_route 7_groute 6_cts 5_place))

# $(call FIGURES_CMD,DEF,RESULTS)
FIGURES_CMD = mkdir -p $(2) && CHECKS=$(2) FINAL_DEF=$(1) $(LAYOUT_RUN) checks/layout_figures.tcl \
              > $(2)/layout_figures.log 2>&1; status=$$?; \
              sed -n '/^figure /,$$p' $(2)/layout_figures.log; grep '^ERROR' $(2)/layout_figures.log; exit $$status

check-layout-figures:
	@$(call LAYOUT_ORDER_CMD,$(BUILD)/2_floorplan.def $(FIGURES_DEF))
	@$(call FIGURES_CMD,$(FIGURES_DEF),$(LAYOUT_CHECKS))

# Every RVT cell of the final database turns SLVT, which puts the share far
# over its limit.
check-layout-figures-fails:
	@mkdir -p $(LAYOUT_CHECKS)/bad
	@test -f $(FIGURES_DEF) || { echo "missing $(FIGURES_DEF)"; exit 1; }
	sed -E 's/^( *- [^ ]+ [A-Za-z0-9_]+_ASAP7_75t)_R /\1_SL /' $(FIGURES_DEF) > $(LAYOUT_CHECKS)/bad/all_slvt.def
	! ( $(call FIGURES_CMD,$(LAYOUT_CHECKS)/bad/all_slvt.def,$(LAYOUT_CHECKS)/bad) )
	@grep -q '^SLVT share .* MISS$$' $(LAYOUT_CHECKS)/bad/layout_figures.log
	@echo "check-layout-figures: a final database with every RVT cell made SLVT was refused"

# ============================================================================
# Layer RC fit and correlation
# ============================================================================
RC_ROUTED_DEF := $(or $(RC_ROUTED_DEF),$(call layout_latest_def,9_final 8_route))
RC_FIT        ?= flow/rc/layer_rc_fit.tcl
RC_FIT_LEVELS ?= dbe_slice dbe_top

# $(call RC_CORRELATE_CMD,FIT,RESULTS)
RC_CORRELATE_CMD = mkdir -p $(2) && CHECKS=$(2) RC_ROUTED_DEF=$(RC_ROUTED_DEF) \
                   EXTRACTED_SPEF=$(LAYOUT_CHECKS)/rc_extracted.spef RC_FIT=$(1) \
                   $(LAYOUT_RUN) checks/rc_correlate.tcl > $(2)/rc_correlate.log 2>&1; status=$$?; \
                   grep -A20 '^database ' $(2)/rc_correlate.log; grep '^ERROR' $(2)/rc_correlate.log; exit $$status

# $(call RC_EXTRACT_CMD,LEVEL,ROUTED_DEF,RESULTS)
RC_EXTRACT_CMD = mkdir -p $(3) && TMPDIR=/tmp LEVEL=$(1) BUILD=build/$(1) TECH=$(TECH) THREADS=$(THREADS) \
                 CHECKS=$(3) RC_ROUTED_DEF=$(2) $(OPENROAD) -exit -no_init -no_splash checks/rc_extract.tcl \
                 > $(3)/rc_extract.log 2>&1 || \
                 { grep '^ERROR' $(3)/rc_extract.log; tail -n 3 $(3)/rc_extract.log; exit 1; }; \
                 tail -n 1 $(3)/rc_extract.log

rc-extract:
	@$(call RC_EXTRACT_CMD,$(LEVEL),$(RC_ROUTED_DEF),$(LAYOUT_CHECKS))

# The fit is written only by this target, because a new fit changes the
# layout inputs and so every layout stage runs again.
rc_routed_of = $(firstword $(wildcard build/$(1)/9_final.def) build/$(1)/8_route.def)

rc-fit:
	@$(foreach level,$(RC_FIT_LEVELS),$(call RC_EXTRACT_CMD,$(level),$(call rc_routed_of,$(level)),build/$(level)/checks) || exit 1;)
	$(LAYOUT_PYTHON) checks/rc_fit.py --estimate $(TECH)/layer_rc.tcl --output $(RC_FIT) --report $(LAYOUT_CHECKS)/rc_fit.txt \
	  $(foreach level,$(RC_FIT_LEVELS),$(level)=build/$(level)/checks/rc_nets.csv)

check-rc-fit: rc-extract
	@test -f $(RC_FIT) || { echo "missing $(RC_FIT), made by make rc-fit"; exit 1; }
	@$(call RC_CORRELATE_CMD,$(RC_FIT),$(LAYOUT_CHECKS))

# Wire resistance and capacitance raised by half over the fit must put the
# estimate out of its bounds.
check-rc-fit-fails: rc-extract
	@mkdir -p $(LAYOUT_CHECKS)/bad
	@test -f $(RC_FIT) || { echo "missing $(RC_FIT), made by make rc-fit"; exit 1; }
	awk '{ for (i = 1; i < NF; i++) if ($$i == "-resistance" || $$i == "-capacitance") $$(i + 1) *= 1.5; print }' \
	  $(RC_FIT) > $(LAYOUT_CHECKS)/bad/layer_rc_fit.tcl
	! ( $(call RC_CORRELATE_CMD,$(LAYOUT_CHECKS)/bad/layer_rc_fit.tcl,$(LAYOUT_CHECKS)/bad) )
	@grep -q 'FAIL, the estimate misses the extraction' $(LAYOUT_CHECKS)/bad/rc_correlate.log
	@echo "check-rc-fit: a layer RC raised by half over the fit was refused"

# ============================================================================
# Stage margins
# ============================================================================
# Each stage is timed with the layer RC that the flow sourced there, by the
# tool that timed it in the flow. The final database is timed in OpenROAD.
STAGE_RC         ?= $(TECH)/layer_rc.tcl
STAGE_FINAL_SPEF ?= $(BUILD)/9_final.spef
STAGE_VIEW_CMD   ?= $(OPENROAD) -exit -no_init -no_splash $(1) > $(2) 2>&1

# $(call STAGE_SLACKS_CMD,STAGE,SPEF,RESULTS)
STAGE_SLACKS_CMD = mkdir -p $(3) && export CHECKS=$(3) STAGE=$(1) STAGE_RC=$(STAGE_RC) STAGE_FINAL_SPEF=$(2) \
                   TMPDIR=/tmp LEVEL=$(LEVEL) BUILD=$(BUILD) TECH=$(TECH) THREADS=$(THREADS) SDC_FUNC=$(SDC_FUNC) && \
                   if [ $(1) = 9_final ]; then \
                     $(OPENROAD) -exit -no_init -no_splash checks/stage_slacks.tcl > $(3)/stage_$(1).log 2>&1; \
                   else \
                     $(call STAGE_VIEW_CMD,checks/stage_slacks.tcl,$(3)/stage_$(1).log); \
                   fi || { grep '^ERROR' $(3)/stage_$(1).log; tail -n 3 $(3)/stage_$(1).log; exit 1; }; \
                   grep '^stage_slacks:' $(3)/stage_$(1).log

stage-slacks:
	@$(call LAYOUT_ORDER_CMD,$(foreach stage,5_place 6_cts 7_groute 8_route 8_eco 9_final,\
	  $(wildcard $(BUILD)/$(stage).def)) $(STAGE_FINAL_SPEF))
	@for stage in 5_place 6_cts 8_route 9_final; do \
	  $(call STAGE_SLACKS_CMD,$$stage,$(STAGE_FINAL_SPEF),$(LAYOUT_CHECKS)) || exit 1; \
	done

check-stage-margins: stage-slacks
	CHECKS=$(LAYOUT_CHECKS) tclsh checks/stage_check.tcl

# A report, not a check: the loss of each stage's worst endpoints by step
stage-losses: stage-slacks
	$(LAYOUT_PYTHON) checks/stage_losses.py $(LAYOUT_CHECKS) > $(LAYOUT_CHECKS)/stage_losses.txt
	@cat $(LAYOUT_CHECKS)/stage_losses.txt

# The final SPEF with every resistance and capacitance raised by half must
# make an endpoint that kept its margin miss after extraction.
check-stage-margins-fails: stage-slacks
	@mkdir -p $(LAYOUT_CHECKS)/bad
	awk '/^\*D_NET/ { $$3 *= 1.5; print; next } \
	     /^\*(CAP|RES)/ { scale = 1; print; next } \
	     /^\*(END|CONN)/ { scale = 0 } \
	     scale && NF >= 3 { $$NF *= 1.5 } { print }' $(STAGE_FINAL_SPEF) > $(LAYOUT_CHECKS)/bad/9_final.spef
	cp $(LAYOUT_CHECKS)/stage_5_place.csv $(LAYOUT_CHECKS)/stage_6_cts.csv $(LAYOUT_CHECKS)/stage_8_route.csv $(LAYOUT_CHECKS)/bad/
	$(call STAGE_SLACKS_CMD,9_final,$(LAYOUT_CHECKS)/bad/9_final.spef,$(LAYOUT_CHECKS)/bad)
	! CHECKS=$(LAYOUT_CHECKS)/bad tclsh checks/stage_check.tcl > $(LAYOUT_CHECKS)/bad/stage_check.log 2>&1
	@cat $(LAYOUT_CHECKS)/bad/stage_check.log
	@grep -q '^stage_check: FAIL' $(LAYOUT_CHECKS)/bad/stage_check.log
	@echo "check-stage-margins: a final SPEF with its wire RC raised by half was refused"

# ============================================================================
# Supply drop with the slice load spread
# ============================================================================
# The sign-off command's drop check gives each slice's current to the middle
# of each of its straps. This check cuts the straps into pieces of one top
# M7 pitch, so that the current enters along them, and judges the drop from
# the bumps to the slice pins. The slice's own drop is signed off with it.
IR_FINAL_DEF    ?= $(BUILD)/9_final.def
IR_SLICE_LEF    ?= build/dbe_slice/dbe_slice.lef
IR_SLICE_REPORT ?= build/signoff/dbe_slice/report.json
IR_SAIF         ?= $(POWER_DIR)/load_top.saif
IR_LIMITS       ?= signoff/dbe_top.limits.toml
IR_SLICE_LIMITS ?= signoff/dbe_slice.limits.toml
IR_VOLTS        ?= 0.70
IR_PIECE        ?= 10.8
IR_VIEW_CMD     ?= $(OPENROAD) -exit -no_init -no_splash $(1) > $(2) 2>&1

# $(call IR_CMD,SLICE_SCALE,RESULTS,RES_SCALE)
IR_CMD = mkdir -p $(2) && \
         powers=$$($(LAYOUT_PYTHON) checks/ir_distributed.py inputs --slice-report $(IR_SLICE_REPORT)) || \
           { echo "$$powers"; exit 1; }; \
         for net in VDD VSS; do \
           env $$powers CHECKS=$(2) IR_NET=$$net IR_PIECE=$(IR_PIECE) IR_VOLTS=$(IR_VOLTS) SLICE_SCALE=$(1) RES_SCALE=$(3) \
             SLICE_LEF=$(IR_SLICE_LEF) FINAL_DEF=$(IR_FINAL_DEF) POWER_SAIF=$(IR_SAIF) \
             TMPDIR=/tmp LEVEL=$(LEVEL) BUILD=$(BUILD) TECH=$(TECH) THREADS=$(THREADS) \
             $(call IR_VIEW_CMD,checks/ir_distributed.tcl,$(2)/ir_$$net.log) || \
             { grep '^ERROR' $(2)/ir_$$net.log; tail -n 3 $(2)/ir_$$net.log; exit 1; }; \
           grep -E '^(power|feed points|supply pin pieces)' $(2)/ir_$$net.log; \
         done; \
         $(LAYOUT_PYTHON) checks/ir_distributed.py judge --slice-report $(IR_SLICE_REPORT) \
           --limits $(IR_LIMITS) --slice-limits $(IR_SLICE_LIMITS) --volts $(IR_VOLTS) $(2)/ir_VDD.log $(2)/ir_VSS.log

.PHONY: check-ir-spread check-ir-spread-fails

check-ir-spread:
	@test "$(LEVEL)" = dbe_top || { echo "check-ir-spread: the top only"; exit 1; }
	@$(call IR_CMD,1,$(LAYOUT_CHECKS),1)

# A grid whose wires and vias have three times their resistance, under
# slices that draw three times their power, must break the limit. Slices at
# three times their power alone raised the worst drop of top-final-18 from
# 1.07% to 1.20% only, because it lies among the top's own cells.
check-ir-spread-fails:
	@test "$(LEVEL)" = dbe_top || { echo "check-ir-spread-fails: the top only"; exit 1; }
	@mkdir -p $(LAYOUT_CHECKS)/bad_ir
	! ( $(call IR_CMD,3,$(LAYOUT_CHECKS)/bad_ir,3) ) > $(LAYOUT_CHECKS)/bad_ir/check.log 2>&1
	@cat $(LAYOUT_CHECKS)/bad_ir/check.log
	@grep -q '^VDD: .* MISS,' $(LAYOUT_CHECKS)/bad_ir/check.log
	@echo "check-ir-spread: a grid of three times its resistance under slices at three times their power was refused"
