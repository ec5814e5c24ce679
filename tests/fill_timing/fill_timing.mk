# ==============================================================================
# fill_timing.mk : slack of the filled layout with fill as metal
# ==============================================================================

# Included by the Makefile. The sign-off extraction does not read metal fill. Here a scratch copy of the final DEF
# has its fill redrawn as a grounded special net, is extracted as flow/extract.tcl extracts the layout, and every
# mode is timed at the slow and fast corners with that extraction and with the plain one.

.PHONY: fill-timing fill-timing-bad

FILL_TIMING_DIR ?= build/fill_timing
FILL_TIMING_DEF ?= $(FLOW_DIR)/final.def
FILL_TIMING_SDC ?= constraints
FILL_MODES      ?= $(MODES)
FILL_OPENROAD   := timeout 3600 openroad -exit -no_splash -threads 4

# ---- Check --------------------------------------------------------------------
# $(1) layout DEF, $(2) output folder. Two sessions of four threads run at a time. Timing is skipped when either
# extraction failed, and the summary then fails on the missing files.
define fill_timing
	@rm -rf $(2)
	@mkdir -p $(2)/sessions $(2)/logs
	@start=$$(date +%s); \
	if [ -f $(1) ]; then \
	    FLOW_DEF=$(1) FLOW_SPEF=$(2)/plain $(FILL_OPENROAD) flow/extract.tcl > $(2)/logs/extract_plain.log 2>&1 & \
	    { FILL_DEF=$(1) FILL_GROUNDED=$(2)/grounded.def FILL_SHAPES=$(2)/fill_shapes.tsv \
	          $(FILL_OPENROAD) scripts/fill_ground.tcl && \
	      FLOW_DEF=$(2)/grounded.def FLOW_SPEF=$(2)/filled $(FILL_OPENROAD) flow/extract.tcl; } \
	        > $(2)/logs/extract_filled.log 2>&1 & \
	    wait; \
	    echo "fill-timing: extracted in $$(( $$(date +%s) - start )) s"; \
	fi; \
	if [ -f $(2)/plain_fast.spef ] && [ -f $(2)/filled_fast.spef ]; then \
	    for mode in $(FILL_MODES); do \
	        for corner in slow fast; do \
	            for variant in plain filled; do \
	                FILL_MODE=$$mode FILL_CORNER=$$corner FILL_CONSTRAINTS=$(FILL_TIMING_SDC) FILL_DEF=$(1) \
	                    FILL_SPEF=$(2)/$$variant \
	                    FILL_RECORD=$(2)/sessions/$${variant}_$${mode}_$$corner.tsv \
	                    $(FILL_OPENROAD) scripts/fill_timing.tcl > $(2)/logs/$${variant}_$${mode}_$$corner.log 2>&1 & \
	            done; \
	            wait; \
	        done; \
	    done; \
	    $(LOG_CHECK) $(2)/logs/*_slow.log $(2)/logs/*_fast.log > $(2)/log_check.txt; \
	fi; \
	python3 scripts/fill_timing.py --def $(1) --dir $(2) --modes "$(FILL_MODES)" --report $(2)/fill_timing.txt \
	    --tsv $(2)/fill_timing.tsv --endpoints $(2)/fill_timing_endpoints.tsv; \
	status=$$?; \
	echo "fill-timing: $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

fill-timing: $(call built,$(FLOW_DIR)/final.odb)
	$(call fill_timing,$(FILL_TIMING_DEF),$(FILL_TIMING_DIR))

# ---- Bad inputs ---------------------------------------------------------------
# The functional mode alone, with the clk period cut by 0.6 ns in a scratch copy of the constraints, must fail
# its setup checks with fill. A missing layout must fail before any session runs.
FILL_TIMING_BAD := $(FILL_TIMING_DIR)_bad

fill-timing-bad: $(call built,$(FLOW_DIR)/final.odb)
	@rm -rf $(FILL_TIMING_BAD)
	@mkdir -p $(FILL_TIMING_BAD)/constraints
	@cp constraints/*.sdc $(FILL_TIMING_BAD)/constraints/
	@sed -i -e 's,^source constraints/,source $(FILL_TIMING_BAD)/constraints/,' $(FILL_TIMING_BAD)/constraints/*.sdc
	@period=$$(sed -n 's/^create_clock -name clk -period \([0-9.]*\) .*/\1/p' constraints/clocks.sdc); \
	test -n "$$period" || { echo "fill-timing-bad: no clk period in constraints/clocks.sdc"; exit 1; }; \
	sed -i -e "s/^create_clock -name clk -period $$period /create_clock -name clk -period $$(echo "$$period - 0.6" | bc) /" \
	    $(FILL_TIMING_BAD)/constraints/clocks.sdc
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILT=1 FILL_MODES=func \
	    FILL_TIMING_SDC=$(FILL_TIMING_BAD)/constraints FILL_TIMING_DIR=$(FILL_TIMING_BAD)/tight fill-timing \
	    > $(FILL_TIMING_BAD)/tight.log 2>&1; then \
	    tail -n 20 $(FILL_TIMING_BAD)/tight.log; echo "fill-timing-bad: the check passed the tight period"; exit 1; \
	fi
	@grep -q '^FAIL  setup func slow with fill ' $(FILL_TIMING_BAD)/tight/fill_timing.txt || \
	    { tail -n 20 $(FILL_TIMING_BAD)/tight.log; echo "fill-timing-bad: the setup miss with fill went unseen"; exit 1; }
	@grep -E '^FAIL|^FILL_TIMING' $(FILL_TIMING_BAD)/tight/fill_timing.txt | sed 's/^/bad: /'
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILT=1 \
	    FILL_TIMING_DEF=$(FILL_TIMING_BAD)/missing.def FILL_TIMING_DIR=$(FILL_TIMING_BAD)/missing fill-timing \
	    > $(FILL_TIMING_BAD)/missing.log 2>&1; then \
	    tail -n 20 $(FILL_TIMING_BAD)/missing.log; echo "fill-timing-bad: the check passed a missing layout"; exit 1; \
	fi
	@grep -q '^FAIL  .*missing.def: not found' $(FILL_TIMING_BAD)/missing/fill_timing.txt || \
	    { tail -n 20 $(FILL_TIMING_BAD)/missing.log; echo "fill-timing-bad: the missing layout went unseen"; exit 1; }
	@grep -E '^FILL_TIMING' $(FILL_TIMING_BAD)/missing/fill_timing.txt | sed 's/^/bad: /'
	@echo "fill-timing-bad: the check failed as it must"
