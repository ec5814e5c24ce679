# ==============================================================================
# scan.mk : scan chain check and scan shift simulation
# ==============================================================================

# Included by the Makefile after tools/tools.mk. SCAN_STAGE names the layout that
# is checked and simulated: placed now, routed once the router has run. The chain
# file is the stitch stage's up to the spare cells. The clock tree stage moves the
# output port registers and adds repeaters to their stitches, and writes the chain
# file of its layout and every later one, which a metal fix keeps.

SCAN_STAGE    ?= placed
SCAN_LAYOUT    = $(call stage_dir,$(SCAN_STAGE))/$(SCAN_STAGE)
STITCH_CHAINS := $(BASE_REPORTS)/scan_chains.tsv
ROUTED_CHAINS := $(BASE_REPORTS)/scan_chains_cts.tsv
SCAN_CHAINS    = $(if $(filter placed spares,$(SCAN_STAGE)),$(STITCH_CHAINS),$(ROUTED_CHAINS))
SCAN_SIM_DIR  := $(BUILD_ROOT)/scan/sim
SCAN_CASES    := tests/cases/scan
SCAN_EXCHANGE := 3:100:300

.PHONY: scan-check scan-check-bad scan-sim scan-sim-bad scan-all

# ---- Chain check --------------------------------------------------------------
scan-check: $(call built,$(SCAN_LAYOUT).odb)
	python3 scripts/check_scan.py --def $(SCAN_LAYOUT).def --chains $(SCAN_CHAINS)

# The small case passes as stitched. It must fail with its bad chain file, and again where its
# chains reach scan_out with no test_mode gate.
scan-check-bad:
	@mkdir -p $(LOGS)
	python3 scripts/check_scan.py --def $(SCAN_CASES)/scan_small.def --chains $(SCAN_CASES)/scan_small_chains.tsv
	@if python3 scripts/check_scan.py --def $(SCAN_CASES)/scan_small.def --chains $(SCAN_CASES)/scan_bad_chains.tsv \
	    > $(LOGS)/scan_check_bad.log 2>&1; then \
	    echo "scan-check-bad: the check passed a bad chain file"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)' $(LOGS)/scan_check_bad.log | sed 's/^/bad: /'
	@if python3 scripts/check_scan.py --def $(SCAN_CASES)/scan_ungated.def --chains $(SCAN_CASES)/scan_small_chains.tsv \
	    > $(LOGS)/scan_check_ungated.log 2>&1; then \
	    echo "scan-check-bad: the check passed scan outputs without a gate"; exit 1; \
	fi
	@grep -q 'through an AND gate' $(LOGS)/scan_check_ungated.log || \
	    { echo "scan-check-bad: the ungated case failed for another reason"; cat $(LOGS)/scan_check_ungated.log; exit 1; }
	@grep -E '^FAIL' $(LOGS)/scan_check_ungated.log | sed 's/^/ungated: /'
	@echo "scan-check-bad: the check failed as it must"

# ---- Shift simulation ---------------------------------------------------------
$(SCAN_SIM_DIR)/$(SCAN_STAGE).v: $(call built,$(SCAN_LAYOUT).odb)
	@mkdir -p $(SCAN_SIM_DIR)
	NETLIST_DB=$(SCAN_LAYOUT).odb NETLIST_OUT=$@ $(PNR_RUN) tb/scan/write_netlist.tcl > $(SCAN_SIM_DIR)/netlist.log 2>&1

scan-sim: $(SCAN_SIM_DIR)/$(SCAN_STAGE).v
	$(if $(SIM_RUN),,$(error SIM_RUN, the simulator's command, is not set))
	tb/scan/prepare_sim.sh $< $(SCAN_CHAINS) $(SCAN_SIM_DIR)/$(SCAN_STAGE)
	cd $(SCAN_SIM_DIR)/$(SCAN_STAGE) && $(SIM_RUN) -f files.f --top scan_shift_tb > scan_shift.log 2>&1 \
	    || { grep -E '^(PASS|FAIL)|passed|^chain' scan_shift.log; exit 1; }
	@grep -E '^(PASS|FAIL)|passed' $(SCAN_SIM_DIR)/$(SCAN_STAGE)/scan_shift.log
	@grep -qE '^[1-9][0-9]* passed, 0 failed' $(SCAN_SIM_DIR)/$(SCAN_STAGE)/scan_shift.log

# Two elements of one chain exchanged in the bench's tables: the run must fail.
scan-sim-bad: $(SCAN_SIM_DIR)/$(SCAN_STAGE).v
	$(if $(SIM_RUN),,$(error SIM_RUN, the simulator's command, is not set))
	tb/scan/prepare_sim.sh $< $(SCAN_CHAINS) $(SCAN_SIM_DIR)/bad $(SCAN_EXCHANGE)
	@if ( cd $(SCAN_SIM_DIR)/bad && $(SIM_RUN) -f files.f --top scan_shift_tb > scan_shift.log 2>&1 ); then \
	    echo "scan-sim-bad: the bench passed exchanged elements"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)|passed' $(SCAN_SIM_DIR)/bad/scan_shift.log | sed 's/^/bad: /'
	@echo "scan-sim-bad: the bench failed as it must"

scan-all: scan-check scan-check-bad scan-sim scan-sim-bad
