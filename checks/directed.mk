# ----------------------------------------------------------------------------
# directed.mk : directed testbench runs on the RTL
# ----------------------------------------------------------------------------

include tools/directed.mk

.PHONY: check-directed

DIRECTED_DESIGN ?= designs/dbe_top.json
DIRECTED_DIR    ?= $(BUILD)/checks/directed
DIRECTED_TESTS  ?= free_bank_drop expiry_under_load paired_page_drop paired_page_sweep expiry_paced

# ============================================================================
# File list
# ============================================================================
# Models, RTL and bench in the order of the design file
directed_field  = $(shell jq -r '$(1)' $(DIRECTED_DESIGN))
DIRECTED_INC    = $(call directed_field,.bench.inc[])
DIRECTED_MODELS = $(call directed_field,.macros[].model // empty) $(sort $(wildcard sim/cells/*.sv))
DIRECTED_RTL    = $(foreach pattern,$(call directed_field,.files[]),$(sort $(wildcard $(pattern))))
DIRECTED_BENCH  = $(call directed_field,.bench.files[])

# ============================================================================
# Runs
# ============================================================================
# A test passes only with exit 0, BENCH PASS and no BENCH FAIL in its log.
check-directed:
	rm -rf $(DIRECTED_DIR) && mkdir -p $(DIRECTED_DIR)
	printf '%s\n' $(addprefix +incdir+,$(abspath $(DIRECTED_INC))) \
	  $(abspath $(DIRECTED_MODELS) $(DIRECTED_RTL) $(DIRECTED_BENCH)) > $(DIRECTED_DIR)/files.f
	@failed=0; \
	for test in $(DIRECTED_TESTS); do \
	  log=$(DIRECTED_DIR)/$$test.log; \
	  start=$$(date +%s%N); \
	  $(call DIRECTED_CMD,$(DIRECTED_DIR),$$test,$$log); \
	  code=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  time="$$(( tenths / 10 )).$$(( tenths % 10 )) s"; \
	  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -qx 'BENCH FAIL' $$log; then \
	    echo "$$test: pass in $$time"; \
	  else \
	    line=$$(grep -m 1 -E '$(DIRECTED_ERROR)' $$log); \
	    echo "$$test: fail in $$time, exit $$code: $${line:-no error line in $$log}"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
