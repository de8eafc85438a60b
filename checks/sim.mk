# ----------------------------------------------------------------------------
# sim.mk : scan shift, reset and idle power checks
# ----------------------------------------------------------------------------

include tools/sim_checks.mk

.PHONY: check-scan check-scan-fails check-reset-x check-reset-x-rtl check-reset-x-netlist \
        check-reset-x-fails check-idle-power check-idle-power-fails idle-power-activity idle-power-report

SIM_CHECKS      ?= $(BUILD)/checks
SIM_SLICE_BUILD ?= build/dbe_slice
SIM_AT_TOP       = $(filter dbe_top,$(LEVEL))

# The final netlist of a level once it exists, else the placed one
sim_last_stage     = $(if $(wildcard $(1)/9_final.v),9_final,5_place)
SIM_STAGE         ?= $(call sim_last_stage,$(BUILD))
SIM_SLICE_STAGE   ?= $(call sim_last_stage,$(SIM_SLICE_BUILD))
SIM_NETLIST       ?= $(BUILD)/$(SIM_STAGE).v
SIM_SLICE_NETLIST ?= $(SIM_SLICE_BUILD)/$(SIM_SLICE_STAGE).v
SIM_NETLISTS       = $(SIM_NETLIST) $(if $(SIM_AT_TOP),$(SIM_SLICE_NETLIST))

SIM_SRAMS  = $(sort $(wildcard sram/*.sv))
SIM_MODELS = $(SIM_SRAMS) $(sort $(wildcard sim/cells/*.sv))

# ============================================================================
# Scan shift
# ============================================================================
# The top runs with the slice netlist in every slice, so its 356 chains are
# shifted through the slices' own 40 chains each.
SCAN_DIR    = $(SIM_CHECKS)/scan
SCAN_CHAINS = $(BUILD)/5_place.chains

check-scan:
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	python3 checks/scan_shift.py prepare --work $(SCAN_DIR) --netlist $(SIM_NETLIST) --chains $(SCAN_CHAINS) \
	  $(if $(SIM_AT_TOP),--slice-netlist $(SIM_SLICE_NETLIST) --slice-chains $(SIM_SLICE_BUILD)/5_place.chains) \
	  --models $(SIM_SRAMS)
	$(call SIM_CMD,$(SCAN_DIR),scan_shift_tb,,$(SCAN_DIR)/sim.log) || { tail -n 20 $(SCAN_DIR)/sim.log; exit 1; }
	python3 checks/scan_shift.py judge --work $(SCAN_DIR)

# The check must fail on a copy of the netlist in which the last flops of the
# first two chains have exchanged their scan inputs.
check-scan-fails:
	mkdir -p $(SIM_CHECKS)/bad
	python3 checks/scan_shift.py swap --netlist $(SIM_NETLIST) --chains $(SCAN_CHAINS) \
	  --output $(SIM_CHECKS)/bad/scan_swapped.v
	! $(MAKE) --no-print-directory check-scan SIM_NETLIST=$(SIM_CHECKS)/bad/scan_swapped.v \
	    SCAN_DIR=$(SIM_CHECKS)/bad/scan > $(SIM_CHECKS)/bad/scan.log 2>&1
	grep '^chain ' $(SIM_CHECKS)/bad/scan.log
	grep -q '^FIGURE scan_chains_failed [1-9]' $(SIM_CHECKS)/bad/scan.log
	@echo "check-scan: a netlist with two scan inputs swapped was refused"

# ============================================================================
# Four-state reset
# ============================================================================
# Both runs start from X and apply each reset for its minimum length.
RESET_DIR      = $(SIM_CHECKS)/reset_x
RESET_X_INPUTS = --design designs/$(LEVEL).json --package rtl/dbe_pkg.sv

check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl:
	rm -rf $(RESET_DIR)/rtl && mkdir -p $(RESET_DIR)/rtl
	python3 checks/reset_x.py prepare --work $(RESET_DIR)/rtl --ports $(SIM_NETLIST) $(RESET_X_INPUTS) \
	  --rtl $(RTL_FILES) --models $(SIM_MODELS)
	$(call SIM_CMD,$(RESET_DIR)/rtl,reset_x_tb,,$(RESET_DIR)/rtl/sim.log) || { tail -n 20 $(RESET_DIR)/rtl/sim.log; exit 1; }
	python3 checks/reset_x.py judge --work $(RESET_DIR)/rtl --label rtl

check-reset-x-netlist:
	rm -rf $(RESET_DIR)/netlist && mkdir -p $(RESET_DIR)/netlist
	python3 checks/reset_x.py prepare --work $(RESET_DIR)/netlist --ports $(SIM_NETLIST) $(RESET_X_INPUTS) \
	  --netlists $(SIM_NETLISTS) --models $(SIM_SRAMS)
	$(call SIM_CMD,$(RESET_DIR)/netlist,reset_x_tb,,$(RESET_DIR)/netlist/sim.log) || { tail -n 20 $(RESET_DIR)/netlist/sim.log; exit 1; }
	python3 checks/reset_x.py judge --work $(RESET_DIR)/netlist --label netlist

# The check must fail on a copy of the netlist in which one register of a
# control output takes its own output in place of its next state.
RESET_X_REGISTER = $(if $(SIM_AT_TOP),u_egress.egr_valid,busy)

check-reset-x-fails:
	mkdir -p $(SIM_CHECKS)/bad
	python3 checks/reset_x.py unreset --netlist $(SIM_NETLIST) --register $(RESET_X_REGISTER) \
	  --output $(SIM_CHECKS)/bad/reset_x_unreset.v
	! $(MAKE) --no-print-directory check-reset-x-netlist SIM_NETLIST=$(SIM_CHECKS)/bad/reset_x_unreset.v \
	    RESET_DIR=$(SIM_CHECKS)/bad/reset_x > $(SIM_CHECKS)/bad/reset_x.log 2>&1
	grep 'unknown in' $(SIM_CHECKS)/bad/reset_x.log
	grep -q '^FIGURE reset_x_netlist_unknown_outputs [1-9]' $(SIM_CHECKS)/bad/reset_x.log
	@echo "check-reset-x: a netlist with $(RESET_X_REGISTER) left out of reset was refused"

# ============================================================================
# Idle power
# ============================================================================
# The workload run on the netlist gives the two windows. Each window is run
# again for its activity, which is then given to the cell pins of each part:
# the top's own cells and every slice at the top, or u_slice0 at the slice.
POWER_DIR        = $(SIM_CHECKS)/power
POWER_SLICES     = $(if $(SIM_AT_TOP),0 1 2 3 4 5 6 7,0)
POWER_JOBS       = $(if $(SIM_AT_TOP),--job dbe_tb/dut $(SIM_NETLIST) $(POWER_DIR)/$(1)_top.saif) \
                   $(foreach k,$(POWER_SLICES),--job dbe_tb/dut/u_slice$(k) $(SIM_SLICE_NETLIST) $(POWER_DIR)/$(1)_slice$(k).saif)
POWER_SLICE_RUNS = $(foreach window,load idle,$(foreach k,$(POWER_SLICES),\
                     $(POWER_DIR)/$(window)_slice$(k).saif dbe_tb/dut/u_slice$(k) $(POWER_DIR)/$(window)_slice$(k).json))
POWER_TOP_RUNS   = $(foreach window,load idle,$(POWER_DIR)/$(window)_top.saif dbe_tb/dut $(POWER_DIR)/$(window)_top.json)

check-idle-power: idle-power-activity
	$(MAKE) --no-print-directory idle-power-report

idle-power-activity:
	rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	python3 checks/idle_power.py prepare --work $(POWER_DIR) --design designs/$(LEVEL).json \
	  --netlists $(SIM_NETLISTS) --models $(SIM_MODELS)
	$(call SIM_CMD,$(POWER_DIR),dbe_tb,+test=workload,$(POWER_DIR)/workload.log) || { tail -n 20 $(POWER_DIR)/workload.log; exit 1; }
	for window in load idle; do \
	  python3 checks/idle_power.py window --log $(POWER_DIR)/workload.log --name $$window > $(POWER_DIR)/$$window.window || exit 1; \
	  set -- $$(cat $(POWER_DIR)/$$window.window); \
	  $(call SIM_WINDOW_CMD,$(POWER_DIR),dbe_tb,+test=workload,$(POWER_DIR)/$$window.saif,dbe_tb.dut,$$1,$$2,$(POWER_DIR)/$$window.log) \
	    || { echo "the $$window window did not run to its end, see $(POWER_DIR)/$$window.log"; exit 1; }; \
	  python3 checks/idle_power.py pins --saif $(POWER_DIR)/$$window.saif $(call POWER_JOBS,$${window}) || exit 1; \
	done

idle-power-report:
	rm -f $(POWER_DIR)/*.json $(POWER_DIR)/*.json.*
	$(if $(SIM_AT_TOP),$(call POWER_CMD,dbe_top,$(BUILD)/$(SIM_STAGE).odb,$(POWER_TOP_RUNS),$(POWER_DIR)/power_top.log) &&) \
	$(call POWER_CMD,dbe_slice,$(SIM_SLICE_BUILD)/$(SIM_SLICE_STAGE).odb,$(POWER_SLICE_RUNS),$(POWER_DIR)/power_slice.log)
	python3 checks/idle_power.py judge --dir $(POWER_DIR)

# The check must fail when the activity of the load window is given as the
# idle window's.
check-idle-power-fails:
	test -f $(POWER_DIR)/load.window || $(MAKE) --no-print-directory idle-power-activity
	rm -rf $(SIM_CHECKS)/bad/power && mkdir -p $(SIM_CHECKS)/bad/power
	for file in $(POWER_DIR)/load.* $(POWER_DIR)/load_*.saif*; do \
	  name=$$(basename $$file); \
	  cp $$file $(SIM_CHECKS)/bad/power/$$name && cp $$file $(SIM_CHECKS)/bad/power/idle$${name#load} || exit 1; \
	done
	! $(MAKE) --no-print-directory idle-power-report POWER_DIR=$(SIM_CHECKS)/bad/power > $(SIM_CHECKS)/bad/power.log 2>&1
	grep -A 12 '^Part' $(SIM_CHECKS)/bad/power.log
	grep -q 'above 15%' $(SIM_CHECKS)/bad/power.log
	@echo "check-idle-power: load activity given as idle was refused"
