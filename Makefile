# ----------------------------------------------------------------------------
# Makefile : engine build from RTL to GDS and sign-off
# ----------------------------------------------------------------------------

LEVEL     ?= dbe_slice
THREADS   ?= 4
BUILD     ?= build/$(LEVEL)
TECH      ?= build/tech
SHARED_RTL = $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(wildcard rtl/dbe_sram_*.sv rtl/dbe_clock_gate.sv rtl/dbe_sync.sv rtl/dbe_reset_sync.sv))
LEVEL_RTL  = $(if $(filter dbe_top,$(LEVEL)),$(wildcard rtl/dbe_top*.sv)) $(sort $(wildcard rtl/dbe_slice*.sv))
RTL_FILES ?= $(SHARED_RTL) $(LEVEL_RTL)
PACKAGE    = $(filter %/dbe_pkg.sv,$(RTL_FILES))
SDC_FUNC  ?= constraints/$(LEVEL).func.sdc
SDC_SHIFT ?= constraints/$(LEVEL).shift.sdc

OPENROAD  ?= openroad

export TMPDIR := /tmp

include tools/tools.mk
-include model/model.mk

# ============================================================================
# Content stamps
# ============================================================================
# A stage runs again only when the content of its inputs changes. Each output
# keeps a sha256 of its inputs beside it, and a later stage counts the stamp
# of the stage before among its inputs. File names stay out of the sum, so
# that a build folder can be moved without running again.
#
# $(call stage,NAME,OUTPUT,INPUTS,COMMAND)
define stage
	@mkdir -p $(dir $(2))
	@sum=$$(sha256sum $(sort $(3)) | cut -d' ' -f1 | sha256sum | cut -d' ' -f1); \
	if [ -f $(2).sha256 ] && [ -f $(2) ] && [ "$$(cat $(2).sha256)" = "$$sum" ]; then \
	  echo "$(LEVEL) $(1): inputs unchanged"; \
	else \
	  rm -f $(2).sha256; \
	  echo "$(LEVEL) $(1): running"; \
	  start=$$(date +%s); \
	  ( $(4) ) || { echo "$(LEVEL) $(1): FAILED, see $(BUILD)/$(1).log"; tail -n 20 $(BUILD)/$(1).log; exit 1; }; \
	  echo "$$sum" > $(2).sha256; \
	  echo "$(LEVEL) $(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# The command lines of every stage stand in tools/tools.mk and the scripts,
# so this file is no input of a stage.
TECH_STAMP   = $(TECH)/summary.txt.sha256
LAYOUT_FILES = tools/tools.mk tools/layout_hooks.tcl flow/common/kit.tcl flow/common/stage.tcl $(wildcard flow/$(LEVEL)/settings.tcl flow/$(LEVEL)/routing.tcl) \
               $(TECH_STAMP) $(SDC_FUNC)
SLICE_VIEWS  = $(if $(filter dbe_top,$(LEVEL)),$(wildcard build/dbe_slice/dbe_slice.lef build/dbe_slice/dbe_slice_ss.lib))

# Picture of a stage from its DEF
# $(call PICTURE_CMD,STAGE)
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(STAGE_ENV) STAGE=$(1) $(OPENROAD) -exit -no_init -no_splash \
              flow/common/picture.tcl > $(BUILD)/$(1).picture.log 2>&1

# ============================================================================
# Stages
# ============================================================================
.PHONY: all tech synth floorplan pdn scan place cts groute route eco final gds abstract equiv \
        check-floorplan check-floorplan-fails ci clean

.DEFAULT_GOAL := all
all: gds

# The project's own checks, each with a target that must fail on a bad input
-include checks/*.mk

tech:
	$(call stage,tech,$(TECH)/summary.txt,$(wildcard flow/tech/*.tcl),\
	  mkdir -p $(BUILD) && tclsh flow/tech/setup.tcl $(TECH) > $(BUILD)/tech.log 2>&1)

synth: tech
	$(call stage,1_synth,$(BUILD)/1_synth.v,\
	  tools/tools.mk tools/synth.tcl flow/common/kit.tcl $(TECH_STAMP) $(RTL_FILES) $(SDC_FUNC) $(SLICE_VIEWS),\
	  rm -rf $(BUILD)/1_synth.stages && $(SYNTH_CMD) && $(REFERENCE_CMD) && cat $(BUILD)/1_synth.stat)

floorplan: synth
	$(call stage,2_floorplan,$(BUILD)/2_floorplan.odb,\
	  $(LAYOUT_FILES) flow/$(LEVEL)/2_floorplan.tcl $(BUILD)/1_synth.v.sha256,\
	  $(call LAYOUT_CMD,flow/$(LEVEL)/2_floorplan.tcl,$(BUILD)/2_floorplan.log) && cat $(BUILD)/2_floorplan.outline)

pdn: floorplan
	$(call stage,3_pdn,$(BUILD)/3_pdn.odb,\
	  $(LAYOUT_FILES) flow/$(LEVEL)/3_pdn.tcl $(BUILD)/2_floorplan.odb.sha256,\
	  $(call LAYOUT_CMD,flow/$(LEVEL)/3_pdn.tcl,$(BUILD)/3_pdn.log))

scan: pdn
	$(call stage,4_scan,$(BUILD)/4_scan.odb,\
	  $(LAYOUT_FILES) flow/$(LEVEL)/4_scan.tcl $(BUILD)/3_pdn.odb.sha256,\
	  $(call LAYOUT_CMD,flow/$(LEVEL)/4_scan.tcl,$(BUILD)/4_scan.log))

place: scan
	$(call stage,5_place,$(BUILD)/5_place.odb,\
	  $(LAYOUT_FILES) flow/$(LEVEL)/5_place.tcl flow/common/picture.tcl $(PACKAGE) $(BUILD)/4_scan.odb.sha256,\
	  $(call LAYOUT_CMD,flow/$(LEVEL)/5_place.tcl,$(BUILD)/5_place.log) && \
	  $(call CONGESTION_CMD,5_place) && \
	  $(call PICTURE_CMD,5_place) && \
	  head -n 3 $(BUILD)/5_place.timing.rpt && grep -h GRT $(BUILD)/5_place.congestion.txt)

cts: place
	$(call stage,6_cts,$(BUILD)/6_cts.odb,\
	  $(LAYOUT_FILES) flow/$(LEVEL)/6_cts.tcl $(wildcard flow/$(LEVEL)/trunk.tcl) $(BUILD)/5_place.odb.sha256,\
	  $(call LAYOUT_CMD,flow/$(LEVEL)/6_cts.tcl,$(BUILD)/6_cts.log) && head -n 5 $(BUILD)/6_cts.timing.rpt)

groute: cts
	$(call stage,7_groute,$(BUILD)/7_groute.odb,\
	  $(LAYOUT_FILES) flow/common/7_groute.tcl $(BUILD)/6_cts.odb.sha256,\
	  $(call LAYOUT_CMD,flow/common/7_groute.tcl,$(BUILD)/7_groute.log) && head -n 5 $(BUILD)/7_groute.timing.rpt)

route: groute
	$(call stage,8_route,$(BUILD)/8_route.odb,\
	  $(LAYOUT_FILES) flow/common/8_route.tcl $(BUILD)/7_groute.odb.sha256,\
	  $(call LAYOUT_CMD,flow/common/8_route.tcl,$(BUILD)/8_route.log) && grep "markers left" $(BUILD)/8_route.log)

eco: route
	$(call stage,8_eco,$(BUILD)/8_eco.odb,\
	  $(LAYOUT_FILES) flow/common/8_eco.tcl flow/common/eco.tcl $(BUILD)/8_route.odb.sha256,\
	  $(call LAYOUT_CMD,flow/common/8_eco.tcl,$(BUILD)/8_eco.log) && head -n 5 $(BUILD)/8_eco.timing.rpt)

final: eco
	$(call stage,9_final,$(BUILD)/9_final.odb,\
	  $(LAYOUT_FILES) flow/common/9_final.tcl flow/common/picture.tcl $(BUILD)/8_eco.odb.sha256,\
	  $(call LAYOUT_CMD,flow/common/9_final.tcl,$(BUILD)/9_final.log) && \
	  $(call PICTURE_CMD,9_final) && head -n 5 $(BUILD)/9_final.timing.rpt)

# ============================================================================
# GDS
# ============================================================================
# The merge reads the LEFs through a technology file whose paths count from
# the DEF's folder, so the file is made in the build folder at each run.
PLATFORM_DIR = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
FLOW_UTILS   = $(or $(FLOW_HOME),/opt/orfs/flow)/util
GDS_LEFS     = $(shell echo 'source flow/common/kit.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh) \
               $(if $(filter dbe_top,$(LEVEL)),$(abspath build/dbe_slice/dbe_slice.lef))
GDS_CELLS    = $(sort $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[LR]_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds)) \
               $(if $(filter dbe_top,$(LEVEL)),$(abspath build/dbe_slice/9_final.gds))

gds: final
	$(call stage,gds,$(BUILD)/9_final.gds,\
	  flow/common/kit.tcl $(BUILD)/9_final.odb.sha256 $(if $(filter dbe_top,$(LEVEL)),build/dbe_slice/9_final.gds.sha256),\
	  python3 $(FLOW_UTILS)/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(abspath $(BUILD)) \
	    > $(BUILD)/gds.log 2>&1 && \
	  GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(abspath $(BUILD))/9_final.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(abspath $(BUILD))/9_final.gds \
	    -rd tech_file=$(abspath $(BUILD))/klayout.lyt -rd layer_map="" -r $(FLOW_UTILS)/def2stream.py \
	    >> $(BUILD)/gds.log 2>&1 && tail -n 3 $(BUILD)/gds.log)

# ============================================================================
# Views for the next level
# ============================================================================
# Each corner's view is written in a session of its own, since with several
# corners loaded every view would get the slow corner's delays.
# The top's views read the slice's view of the same corner.
abstract: final
	$(call stage,abstract,$(BUILD)/$(LEVEL)_ff.lib,\
	  $(LAYOUT_FILES) flow/$(LEVEL)/abstract.tcl $(BUILD)/9_final.odb.sha256 \
	    $(if $(filter dbe_top,$(LEVEL)),build/dbe_slice/dbe_slice_ff.lib.sha256),\
	  for corner in ss tt ff; do \
	    CORNER=$$corner $(call LAYOUT_CMD,flow/$(LEVEL)/abstract.tcl,$(BUILD)/abstract_$$corner.log) || exit 1; \
	  done)

# ============================================================================
# Hand-off
# ============================================================================
.PHONY: handoff
handoff:
	$(MAKE) gds abstract LEVEL=dbe_slice THREADS=$(THREADS)
	$(MAKE) gds abstract LEVEL=dbe_top THREADS=$(THREADS)
	rm -rf build/handoff && mkdir -p build/handoff
	python3 flow/handoff_manifest.py build/handoff

# ============================================================================
# Checks
# ============================================================================
equiv: place
	$(call stage,equiv,$(BUILD)/equiv.log,\
	  tools/tools.mk $(EQUIV_INPUTS) $(BUILD)/1_synth.v.sha256 $(BUILD)/5_place.odb.sha256,\
	  $(EQUIV_PREP) && $(EQUIV_CMD) && tail -n 3 $(BUILD)/equiv.log)

CHECK_DEF ?= $(BUILD)/5_place.def
ROUTED    ?= 0

check-floorplan: place
	LEVEL=$(LEVEL) BUILD=$(BUILD) TECH=$(TECH) PACKAGE=$(PACKAGE) CHECK_DEF=$(CHECK_DEF) ROUTED=$(ROUTED) \
	  $(OPENROAD) -exit -no_init -no_splash flow/check_floorplan.tcl

# The check must fail on a copy of the placed design whose first ingress
# data pin has been moved to the south edge.
check-floorplan-fails: place
	mkdir -p $(BUILD)/bad
	awk '/^ *- in_data\[0\] \+ NET/ { hit = 1 } \
	     hit && /\+ (FIXED|PLACED) \(/ { $$5 = 42; hit = 0 } { print }' \
	  $(BUILD)/5_place.def > $(BUILD)/bad/south_pin.def
	! $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(BUILD)/bad/south_pin.def
	@echo "check-floorplan: a pin on the south edge was refused"

# ============================================================================
# Continuous integration
# ============================================================================
ci:
	$(MAKE) check-directed
	$(MAKE) check-tech-lists check-tech-lists-fails LEVEL=dbe_slice
	$(MAKE) place equiv check-floorplan check-floorplan-fails LEVEL=dbe_slice THREADS=$(THREADS)

clean:
	rm -rf $(BUILD)

# ============================================================================
# Top level
# ============================================================================
# The top is laid out on the slice's abstract, so the slice is placed and its
# views written first. The top's stages are the ones above with LEVEL=dbe_top.
.PHONY: top-place top-check-fails top-ci check-floorplan-routed check-floorplan-routed-fails
top-place:
	$(MAKE) abstract LEVEL=dbe_slice THREADS=$(THREADS)
	$(MAKE) place LEVEL=dbe_top THREADS=$(THREADS)

# The top's check must fail on three copies of the placed top: u_slice1
# moved 2 um east, which widens its channel to u_slice0 past 12 um; u_slice5
# turned upright, so that its pins face the row above; and the first scan
# input of u_slice5 moved over column 0.
TOP_BAD = build/dbe_top/bad

top-check-fails: top-place
	mkdir -p $(TOP_BAD)
	awk '/^ *- u_slice1 dbe_slice / { $$7 += 2000 } { print }' build/dbe_top/5_place.def > $(TOP_BAD)/wide_channel.def
	awk '/^ *- u_slice5 dbe_slice / { $$10 = "N" } { print }' build/dbe_top/5_place.def > $(TOP_BAD)/upright.def
	awk '/^ *- scan_in\[200\] \+ NET/ { hit = 1 } hit && /\+ FIXED \(/ { $$4 = 150000; hit = 0 } { print }' \
	  build/dbe_top/5_place.def > $(TOP_BAD)/scan_port.def
	! $(MAKE) --no-print-directory check-floorplan LEVEL=dbe_top CHECK_DEF=$(TOP_BAD)/wide_channel.def
	@if $(MAKE) --no-print-directory check-floorplan LEVEL=dbe_top CHECK_DEF=$(TOP_BAD)/upright.def \
	  > $(TOP_BAD)/upright.log 2>&1; then echo "an upright south slice passed"; exit 1; fi
	grep -q '^macro_orientation *MISS' $(TOP_BAD)/upright.log
	@if $(MAKE) --no-print-directory check-floorplan LEVEL=dbe_top CHECK_DEF=$(TOP_BAD)/scan_port.def \
	  > $(TOP_BAD)/scan_port.log 2>&1; then echo "a scan port off its column passed"; exit 1; fi
	grep -q '^scan_ports *MISS' $(TOP_BAD)/scan_port.log
	@echo "check-floorplan: a wide channel, an upright south slice and a scan port off its column were refused"

# On the routed top no signal wire may cross a slice, and the scan wires of
# the south row stay beside their column. The check must fail on a copy of
# the routed top with one M7 wire added across u_slice0 and one scan wire of
# u_slice7 taken over column 0.
check-floorplan-routed:
	$(MAKE) --no-print-directory check-floorplan LEVEL=dbe_top ROUTED=1 CHECK_DEF=build/dbe_top/9_final.def

check-floorplan-routed-fails:
	mkdir -p $(TOP_BAD)
	python3 tests/cases/bad_wires.py build/dbe_top/9_final.def $(TOP_BAD)/wires.def
	@if $(MAKE) --no-print-directory check-floorplan LEVEL=dbe_top ROUTED=1 CHECK_DEF=$(TOP_BAD)/wires.def \
	  > $(TOP_BAD)/wires.log 2>&1; then echo "a wire over a slice passed"; exit 1; fi
	grep -q '^wires_over_slices *MISS' $(TOP_BAD)/wires.log
	grep -q '^south_scan_wires *MISS' $(TOP_BAD)/wires.log
	@echo "check-floorplan: a wire over a slice and a south-row scan wire off its column were refused"

# CI places the top and holds it to its targets before the slice's own steps.
ci: top-ci

top-ci: top-check-fails
	$(MAKE) --no-print-directory check-floorplan LEVEL=dbe_top
	$(MAKE) --no-print-directory equiv LEVEL=dbe_top THREADS=$(THREADS)

# ============================================================================
# Sign-off
# ============================================================================
# From a clean checkout: both levels to GDS, the sign-off command at the
# slice and then at the top, and the project's own checks. Every part runs
# and writes what failed in it to build/signoff/parts; the target fails if
# any part failed. Only SIGNOFF PASS counts as a pass. With make -j2 the
# slice's sign-off runs beside the top's layout, and the slice's checks
# beside the top's. The top's sign-off runs last and alone, because its main
# process reached 40 GB in the release run.
.PHONY: signoff signoff-views-slice signoff-views-top signoff-level-slice signoff-level-top \
        signoff-checks-slice signoff-checks-top
SIGNOFF_JOBS  ?= 4
SIGNOFF_ARGS  ?=
SIGNOFF_PARTS  = build/signoff/parts
SLICE_CHECKS  ?= check-directed check-floorplan check-floorplan-fails check-scan check-scan-fails \
                 check-reset-x check-reset-x-fails check-idle-power check-idle-power-fails \
                 check-layout-figures check-layout-figures-fails check-rc-fit check-rc-fit-fails \
                 check-stage-margins check-stage-margins-fails
TOP_CHECKS    ?= check-floorplan top-check-fails check-floorplan-routed check-floorplan-routed-fails check-scan check-scan-fails \
                 check-reset-x check-reset-x-fails check-idle-power check-idle-power-fails \
                 check-flat-timing check-flat-timing-fails check-clock-tree check-clock-tree-fails \
                 check-layout-figures check-layout-figures-fails check-rc-fit check-rc-fit-fails \
                 check-stage-margins check-stage-margins-fails check-ir-spread check-ir-spread-fails \
                 handoff check-handoff check-handoff-fails

# $(call SIGNOFF_LEVEL,LEVEL): the sign-off command at one level
define SIGNOFF_LEVEL
	@mkdir -p $(SIGNOFF_PARTS)
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(1) \
	  > build/signoff/$(1).log 2>&1; \
	echo "$(1): $$(tail -n 1 build/signoff/$(1).log)"; \
	if tail -n 1 build/signoff/$(1).log | grep -q '^SIGNOFF PASS'; then : > $(SIGNOFF_PARTS)/$(1).level; \
	else echo "signoff:$(1)" > $(SIGNOFF_PARTS)/$(1).level; fi
endef

# $(call SIGNOFF_CHECKS,LEVEL,CHECKS): the own checks of one level
define SIGNOFF_CHECKS
	@mkdir -p $(SIGNOFF_PARTS); failed=; \
	for check in $(2); do \
	  $(MAKE) --no-print-directory $$check LEVEL=$(1) THREADS=$(THREADS) || failed="$$failed $$check:$(1)"; \
	done; \
	echo "$$failed" > $(SIGNOFF_PARTS)/$(1).checks
endef

signoff-views-slice:
	rm -rf $(SIGNOFF_PARTS)
	$(MAKE) gds abstract LEVEL=dbe_slice THREADS=$(THREADS)

signoff-views-top: signoff-views-slice
	$(MAKE) gds LEVEL=dbe_top THREADS=$(THREADS)

signoff-level-slice: signoff-views-slice
	$(call SIGNOFF_LEVEL,dbe_slice)

signoff-checks-slice: signoff-views-slice
	$(call SIGNOFF_CHECKS,dbe_slice,$(SLICE_CHECKS))

# The supply drop check of the top reads the slice's sign-off report
signoff-checks-top: signoff-views-top signoff-level-slice
	$(call SIGNOFF_CHECKS,dbe_top,$(TOP_CHECKS))

signoff-level-top: signoff-views-top signoff-level-slice signoff-checks-top
	$(call SIGNOFF_LEVEL,dbe_top)

# A part that left no file counts as failed
signoff: signoff-level-top signoff-checks-slice
	@failed=; \
	for part in dbe_slice.level dbe_top.level dbe_slice.checks dbe_top.checks; do \
	  if [ -f $(SIGNOFF_PARTS)/$$part ]; then failed="$$failed $$(cat $(SIGNOFF_PARTS)/$$part)"; \
	  else failed="$$failed $$part:missing"; fi; \
	done; \
	failed=$$(echo $$failed); \
	if [ -n "$$failed" ]; then echo "make signoff: not passed: $$failed"; exit 1; fi; \
	echo "make signoff: every level and check passed"
