# ==============================================================================
# Makefile : synthesis and physical flow of myrtle_vfi
# ==============================================================================

include tools/tools.mk

SHELL        := /bin/bash
TOP          := myrtle_vfi
RTL_FILES    ?= $(shell sed -e 's,//.*,,' rtl/files.f)
SYNTH_DIR    := build/synth
FLOW_DIR     := build/flow
REPORTS      := $(FLOW_DIR)/reports
LOGS         := $(FLOW_DIR)/logs
NETLIST      := $(SYNTH_DIR)/$(TOP).v
CONSTRAINTS  := $(sort $(wildcard constraints/*.sdc))
OPENROAD     := openroad -exit -no_splash -threads $(THREADS)

export THREADS

.PHONY: all synth floorplan grid global place picture doc-picture timing-modes ci-flow check-floorplan \
        check-floorplan-bad signoff-early clean-flow FORCE

all: place

# ==============================================================================
# Content stamps
# ==============================================================================

# A stage runs again only when the content of its inputs changes. The recipe hashes the files named in $(2) and
# the command, and skips the stage while that hash equals the one kept beside its output. Stamps of earlier
# stages count among the inputs, so a change reaches every later stage. Times go to reports/times.txt.
define stage
	@mkdir -p $(REPORTS) $(LOGS)
	@hash=$$( { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $@ ] && [ "$$(cat $@.sha256 2>/dev/null)" = "$$hash" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $@.sha256; echo "$(1): running"; start=$$(date +%s); \
	    if ! ( $(3) ) > $(LOGS)/$(1).log 2>&1; then tail -n 20 $(LOGS)/$(1).log; echo "$(1): failed"; exit 1; fi; \
	    $(LOG_CHECK) $(LOGS)/$(1).log || exit 1; \
	    echo "$$hash" > $@.sha256; \
	    echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(REPORTS)/times.txt; \
	fi
endef

# ==============================================================================
# Synthesis
# ==============================================================================

synth: $(NETLIST)

$(NETLIST): FORCE
	$(call stage,synth,$(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk,\
	    SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=constraints/flow.sdc SYNTH_OUT=$(SYNTH_DIR) $(SYNTH_RUN))
	@cat $(SYNTH_DIR)/area.txt

# ==============================================================================
# Physical flow
# ==============================================================================

# Each stage reads FLOW_INPUT and writes FLOW_OUTPUT. The scan stages are run where their scripts exist: flop swap
# after the floorplan, before the grid, and chain stitching after the first global placement.
SCAN_SWAP    := $(wildcard flow/scan_swap.tcl)
SCAN_STITCH  := $(wildcard flow/scan_stitch.tcl)
STAGE_FILES  := flow/setup.tcl $(CONSTRAINTS) tools/tools.mk
STAGE_ENV     = FLOW_REPORTS=$(REPORTS) FLOW_INPUT=$(1) FLOW_OUTPUT=$@

# ---- Floorplan ----------------------------------------------------------------
floorplan: $(FLOW_DIR)/floorplan.odb

$(FLOW_DIR)/floorplan.odb: $(NETLIST) FORCE
	$(call stage,floorplan,$(NETLIST) flow/floorplan.tcl $(STAGE_FILES),\
	    FLOW_NETLIST=$(NETLIST) FLOW_DEF=$(FLOW_DIR)/floorplan.def $(call STAGE_ENV,) $(PNR_RUN) flow/floorplan.tcl)

# ---- Scan flop swap -----------------------------------------------------------
$(FLOW_DIR)/scan_swap.odb: $(FLOW_DIR)/floorplan.odb FORCE
	$(call stage,scan_swap,$<.sha256 $(SCAN_SWAP) $(STAGE_FILES),\
	    $(call STAGE_ENV,$<) $(PNR_RUN) $(SCAN_SWAP))

# ---- Power grid ---------------------------------------------------------------
GRID_INPUT   := $(FLOW_DIR)/$(if $(SCAN_SWAP),scan_swap,floorplan).odb

grid: $(FLOW_DIR)/grid.odb

$(FLOW_DIR)/grid.odb: $(GRID_INPUT) FORCE
	$(call stage,grid,$<.sha256 flow/grid.tcl $(STAGE_FILES),\
	    $(call STAGE_ENV,$<) $(PNR_RUN) flow/grid.tcl)

# ---- Global placement ---------------------------------------------------------
global: $(FLOW_DIR)/global.odb

$(FLOW_DIR)/global.odb: $(FLOW_DIR)/grid.odb FORCE
	$(call stage,global,$<.sha256 flow/global_place.tcl $(STAGE_FILES),\
	    $(call STAGE_ENV,$<) $(PNR_RUN) flow/global_place.tcl)

# ---- Scan stitch --------------------------------------------------------------
$(FLOW_DIR)/scan_stitch.odb: $(FLOW_DIR)/global.odb FORCE
	$(call stage,scan_stitch,$<.sha256 $(SCAN_STITCH) scripts/scan_order.py $(STAGE_FILES),\
	    $(call STAGE_ENV,$<) $(PNR_RUN) $(SCAN_STITCH))

# ---- Detailed placement -------------------------------------------------------
PLACE_INPUT  := $(FLOW_DIR)/$(if $(SCAN_STITCH),scan_stitch,global).odb

place: $(FLOW_DIR)/placed.odb

$(FLOW_DIR)/placed.odb: $(PLACE_INPUT) FORCE
	$(call stage,place,$<.sha256 flow/detail_place.tcl $(STAGE_FILES),\
	    FLOW_DEF=$(FLOW_DIR)/placed.def $(call STAGE_ENV,$<) $(PNR_RUN) flow/detail_place.tcl)
	@cat $(REPORTS)/place_slack.txt

# ---- Picture ------------------------------------------------------------------
picture: $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.odb FORCE
	$(call stage,picture,$<.sha256 flow/picture.tcl,\
	    FLOW_DEF=$(FLOW_DIR)/placed.def FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl)

# A small copy for the README, reduced to 64 colours
doc-picture: $(FLOW_DIR)/placed.png
	convert $< -resize 640x -colors 64 doc/placement.png

# ---- Timing by mode -----------------------------------------------------------
MODES        := func mbist jtag scan_shift scan_capture

timing-modes: $(FLOW_DIR)/placed.odb
	@for mode in $(MODES); do \
	    FLOW_MODE=$$mode FLOW_REPORTS=$(REPORTS) FLOW_INPUT=$< $(PNR_RUN) flow/mode_timing.tcl \
	        > $(LOGS)/timing_$$mode.log 2>&1 || { tail -n 20 $(LOGS)/timing_$$mode.log; exit 1; }; \
	    $(LOG_CHECK) $(LOGS)/timing_$$mode.log || exit 1; \
	    echo "$$mode: $$(tr '\n' ' ' < $(REPORTS)/timing_$$mode.txt)"; \
	done

# ==============================================================================
# Checks
# ==============================================================================

# The floorplan and scan targets, on the placed design and the flow's settings.
check-floorplan: $(FLOW_DIR)/placed.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_DIR)/floorplan.def $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(FLOW_DIR)/placed.def $(OPENROAD) scripts/check_floorplan.tcl

# The same check on a layout that breaks every rule, at both stages; it passes only when the check fails.
check-floorplan-bad:
	@mkdir -p $(LOGS)
	@for stage in floorplan placed; do \
	    if CHECK_STAGE=$$stage CHECK_DEF=tests/cases/bad_floorplan.def $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(LOGS)/check_floorplan_bad_$$stage.log 2>&1; then \
	        echo "check-floorplan-bad: the $$stage check passed a bad layout"; exit 1; \
	    fi; \
	    grep -E '^(FAIL|PASS)' $(LOGS)/check_floorplan_bad_$$stage.log | sed "s/^/bad $$stage: /"; \
	done; \
	echo "check-floorplan-bad: the check failed as it must"

ci-flow: place check-floorplan check-floorplan-bad scan-check scan-check-bad

signoff-early: $(FLOW_DIR)/placed.odb
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(FLOW_DIR)/placed.def --out build/signoff_early

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.sha256 $(REPORTS) $(LOGS)

FORCE:

# ==============================================================================
# Scan
# ==============================================================================

include tb/scan/scan.mk

# ==============================================================================
# Continuous integration
# ==============================================================================

.PHONY: ci model-check four-state signoff-function

ci:
	scripts/ci.sh

# Generated cases equal to the model's output, and the model's own rule checks
model-check:
	python3 model/gen_cases.py --check
	python3 -m pytest -q model

four-state:
	$(FOUR_STATE_RUN) build/four_state

# Sign-off's function group without gate-level runs: design, bench, coverage and mutants
signoff-function:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_function

# ==============================================================================
# Equivalence
# ==============================================================================

.PHONY: equiv equiv-bad

EQUIV_DIR    := build/equiv

# The placed netlist against the RTL, with scan_en at 0 and the macros compared at their pins
equiv: $(FLOW_DIR)/placed.odb
	EQUIV_RTL="$(RTL_FILES)" tools/equiv.sh $< $(SYNTH_DIR)/stages $(EQUIV_DIR)/placed

# The same check on a copy with one gate inverted, which passes only when the check fails
equiv-bad: $(FLOW_DIR)/placed.odb
	EQUIV_RTL="$(RTL_FILES)" tools/equiv.sh --fault $< $(SYNTH_DIR)/stages $(EQUIV_DIR)/fault
