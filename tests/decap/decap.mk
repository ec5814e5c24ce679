# ==============================================================================
# decap.mk : decap cell figures and the decap report
# ==============================================================================

# Included by the Makefile. The report reads the power by group of the release's record run (generated file,
# committed). decap-power renews it from the last whole sign-off run. The decap stage's placement and bins come from the base layout, which a metal fix keeps.

.PHONY: decap-cells decap-power decap-report decap-report-bad fault-decap-refill

DECAP_DIR    ?= $(BUILD_ROOT)/decap
DECAP_CELLS  := doc/generated/decap_cells.tsv
DECAP_POWER  := doc/generated/power_groups.tsv
DECAP_INPUTS  = --placed $(BASE_FLOW)/decap.def --bins $(BASE_REPORTS)/decap_bins.tsv --power $(DECAP_POWER) \
                --cells $(DECAP_CELLS)

# ---- Cell capacitance ---------------------------------------------------------
# Capacitance of the kit's decap cells at the library corners (generated file, committed)
decap-cells:
	python3 scripts/decap_cells.py --build $(DECAP_DIR)/cells --out $(DECAP_CELLS)

# ---- Power by group -----------------------------------------------------------
decap-power: $(call built,$(FLOW_DIR)/final.odb)
	@mkdir -p $(DECAP_DIR)
	python3 scripts/decap_report.py --def $(FLOW_DIR)/final.def \
	    $(subst $(DECAP_POWER),$(SIGNOFF_OUT)/power/instances.tsv,$(DECAP_INPUTS)) --groups-out $(DECAP_POWER)
	@cat $(DECAP_POWER)

# ---- Report -------------------------------------------------------------------
# Decap of the routed layout by bin class, against the droop allowance and the decap stage's own placement
decap-report: $(call built,$(FLOW_DIR)/final.odb)
	@mkdir -p $(DECAP_DIR)
	@set -o pipefail; python3 scripts/decap_report.py --def $(FLOW_DIR)/final.def $(DECAP_INPUTS) \
	    | tee $(DECAP_DIR)/decap_report.txt

# The report on a copy of the routed DEF whose decap is replaced by plain fill, as a refill after remove_fillers
# leaves it when the decap is not locked. It passes only when the report fails.
decap-report-bad: $(call built,$(FLOW_DIR)/final.odb)
	@mkdir -p $(DECAP_DIR)
	@python3 tests/decap/refill_decap.py $(FLOW_DIR)/final.def $(DECAP_DIR)/refilled.def
	@if python3 scripts/decap_report.py --def $(DECAP_DIR)/refilled.def $(DECAP_INPUTS) \
	    > $(DECAP_DIR)/decap_report_bad.txt 2>&1; then \
	    cat $(DECAP_DIR)/decap_report_bad.txt; echo "decap-report-bad: the report passed a layout without decap"; \
	    exit 1; \
	fi
	@grep -q '^FAIL  decap kept' $(DECAP_DIR)/decap_report_bad.txt || \
	    { tail -n 20 $(DECAP_DIR)/decap_report_bad.txt; echo "decap-report-bad: the lost decap went unseen"; exit 1; }
	@grep -E '^(PASS|FAIL|DECAP_REPORT)' $(DECAP_DIR)/decap_report_bad.txt | sed 's/^/bad: /'
	@echo "decap-report-bad: the report failed as it must"

# ---- Planted fault ------------------------------------------------------------
# The first ten decap cells of the routed DEF refilled as plain fill
fault-decap-refill:
	python3 tests/decap/refill_decap.py $(FLOW_DIR)/final.def $(FLOW_DIR)/final.def --count 10
