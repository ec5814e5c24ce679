# ==============================================================================
# fill_timing.mk : slack of the filled layout with fill as metal
# ==============================================================================

# Included by the Makefile. The sign-off extraction does not read metal fill. The parasitics stage extracts the
# final layout as routed and with its fill redrawn as a grounded special net, and every mode is timed here at the
# slow and fast corners with both extractions.

.PHONY: fill-timing fill-timing-bad

FILL_TIMING_DIR  ?= $(BUILD_ROOT)/fill_timing
FILL_TIMING_DEF  ?= $(FLOW_DIR)/final.def
FILL_TIMING_SDC  ?= constraints
FILL_TIMING_SPEF ?= $(PARASITICS_DIR)
FILL_MODES       ?= $(MODES)
FILL_OPENROAD    := timeout 3600 openroad -exit -no_splash -threads 4
FILL_EXTRACTIONS := plain_slow.spef plain_fast.spef filled_slow.spef filled_fast.spef fill_shapes.tsv \
                    logs/extract_plain.log logs/extract_filled.log

# ---- Check --------------------------------------------------------------------
# $(1) layout DEF, $(2) output folder, $(3) parasitics folder. The extractions are linked into the output folder,
# where the summary reads them. Timing is skipped when the layout or an extraction is missing, or when the
# extractions are of another layout, and the summary then fails on the missing files. Two sessions of four threads
# run at a time.
define fill_timing
	@rm -rf $(2)
	@mkdir -p $(2)/sessions $(2)/logs
	@start=$$(date +%s); status=0; \
	for name in $(FILL_EXTRACTIONS); do \
	    if [ -f $(3)/$$name ]; then ln -s $(abspath $(3))/$$name $(2)/$$name; fi; \
	done; \
	if [ -f $(1) ] && [ "$$(cut -d' ' -f1 $(3)/layout.sha256 2>/dev/null)" != "$$(sha256sum < $(1) | cut -d' ' -f1)" ]; then \
	    echo "fill-timing: $(3) holds no extraction of $(1)"; status=1; \
	elif [ -f $(1) ] && [ -f $(2)/plain_slow.spef ] && [ -f $(2)/plain_fast.spef ] && \
	    [ -f $(2)/filled_slow.spef ] && [ -f $(2)/filled_fast.spef ]; then \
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
	    --tsv $(2)/fill_timing.tsv --endpoints $(2)/fill_timing_endpoints.tsv || status=1; \
	echo "fill-timing: $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

fill-timing: $(call built,$(PARASITICS))
	$(call fill_timing,$(FILL_TIMING_DEF),$(FILL_TIMING_DIR),$(FILL_TIMING_SPEF))

# ---- Bad inputs ---------------------------------------------------------------
# The functional mode alone, with the clk period cut by 0.6 ns in a scratch copy of the constraints, must fail
# its setup checks with fill. A missing layout and a missing parasitics folder must each fail before any session
# runs.
FILL_TIMING_BAD := $(FILL_TIMING_DIR)_bad

fill-timing-bad: $(call built,$(PARASITICS))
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
	@test -z "$$(ls -A $(FILL_TIMING_BAD)/missing/sessions)" || \
	    { echo "fill-timing-bad: timing sessions ran on a missing layout"; exit 1; }
	@grep -E '^FILL_TIMING' $(FILL_TIMING_BAD)/missing/fill_timing.txt | sed 's/^/bad: /'
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILT=1 \
	    FILL_TIMING_SPEF=$(FILL_TIMING_BAD)/no_parasitics FILL_TIMING_DIR=$(FILL_TIMING_BAD)/unextracted fill-timing \
	    > $(FILL_TIMING_BAD)/unextracted.log 2>&1; then \
	    tail -n 20 $(FILL_TIMING_BAD)/unextracted.log; echo "fill-timing-bad: the check passed without parasitics"; exit 1; \
	fi
	@grep -q '^FAIL  .*plain_slow.spef: not found' $(FILL_TIMING_BAD)/unextracted/fill_timing.txt || \
	    { tail -n 20 $(FILL_TIMING_BAD)/unextracted.log; echo "fill-timing-bad: the missing parasitics went unseen"; exit 1; }
	@test -z "$$(ls -A $(FILL_TIMING_BAD)/unextracted/sessions)" || \
	    { echo "fill-timing-bad: timing sessions ran without parasitics"; exit 1; }
	@grep -E '^fill-timing: .*holds no extraction' $(FILL_TIMING_BAD)/unextracted.log | sed 's/^/bad: /'
	@grep -E '^FILL_TIMING' $(FILL_TIMING_BAD)/unextracted/fill_timing.txt | sed 's/^/bad: /'
	@echo "fill-timing-bad: the check failed as it must"
