# ==============================================================================
# margins.mk : tester timeset margins on the routed layout's delays
# ==============================================================================

# Included by the Makefile after tb/tester/timed.mk. MARGINS_PARASITICS holds {plain,filled}_{slow,fast} in
# MARGINS_FORMAT, spef for the parasitics stage's extractions or sdf for the timed simulation's delay files
# (TIMED_SDF). Every variant in MARGINS_VARIANTS must be there at every corner in MARGINS_CORNERS, or the check
# fails.

.PHONY: tester-margins tester-margins-bad

MARGINS_DIR        ?= $(TESTER_DIR)/margins
MARGINS_PARASITICS ?= $(TIMED_SDF)
MARGINS_FORMAT     ?= sdf
MARGINS_VARIANTS   ?= plain filled
MARGINS_CORNERS    ?= slow fast
MARGINS_PATTERNS   ?= $(sort $(wildcard $(KEPT_PATTERNS)/*.vec))
MARGINS_NETLIST    ?= $(FLOW_DIR)/final.v
MARGINS_OPENROAD   := timeout 900 openroad -exit -no_splash -threads 4

# ---- Check --------------------------------------------------------------------
# $(1) pattern files, $(2) output folder, $(3) corners, as one shell command. Two sessions of four threads run at a
# time. The report reads whatever the sessions left, and fails on a session that did not finish.
define margins_run
rm -rf $(2) && mkdir -p $(2) || exit 1; \
start=$$(date +%s); status=0; \
python3 scripts/tester_margins.py prepare --patterns $(1) --parasitics $(MARGINS_PARASITICS) \
    --format $(MARGINS_FORMAT) --variants $(MARGINS_VARIANTS) --corners $(3) --netlist $(MARGINS_NETLIST) \
    --out $(2) || status=1; \
if [ $$status -eq 0 ]; then \
    xargs -P 2 -L 1 sh -c 'mkdir -p $$6 && MARGINS_KIND=$$1 MARGINS_CORNER=$$2 MARGINS_PARASITICS=$$3 \
        MARGINS_SDC=$$4 MARGINS_PROFILES=$$5 MARGINS_RECORD=$$6 MARGINS_NETLIST=$(MARGINS_NETLIST) \
        $(MARGINS_OPENROAD) scripts/tester_margins.tcl > $$6/session.log 2>&1' sh < $(2)/sessions.txt; \
    $(LOG_CHECK) $(2)/sessions/*/session.log > $(2)/log_check.txt || { cat $(2)/log_check.txt; status=1; }; \
    python3 scripts/tester_margins.py report --out $(2) || status=1; \
fi; \
echo "tester-margins: $$(( $$(date +%s) - start )) s"; \
exit $$status
endef

tester-margins: $(if $(filter sdf,$(MARGINS_FORMAT)),$(TIMED_SDF)/SHA256SUMS)
	@$(call margins_run,$(MARGINS_PATTERNS),$(MARGINS_DIR),$(MARGINS_CORNERS))

# ---- Bad timesets -------------------------------------------------------------
# Copies of two files with their timeset moved, at the slow corner: the strobe of mbist_macro03 to 27 ns, before
# jtag_tdo settles after the falling edge, and the drive of chain_flush to 0 ns, onto the rising edge, so that
# scan_in changes before the first register's hold time ends. Both must fail.
MARGINS_BAD       := $(MARGINS_DIR)_bad
MARGINS_BAD_FILES := $(MARGINS_BAD)/patterns/chain_flush.vec $(MARGINS_BAD)/patterns/mbist_macro03.vec

tester-margins-bad: $(if $(filter sdf,$(MARGINS_FORMAT)),$(TIMED_SDF)/SHA256SUMS)
	@rm -rf $(MARGINS_BAD)
	@mkdir -p $(MARGINS_BAD)/patterns
	@sed -e 's/^\(SIGNAL .* out  *strobe  *\)40\.0 ns$$/\127.0 ns/' $(KEPT_PATTERNS)/mbist_macro03.vec \
	    > $(MARGINS_BAD)/patterns/mbist_macro03.vec
	@sed -e 's/^\(SIGNAL .* in  *drive  *\)10\.0 ns$$/\10.0 ns/' $(KEPT_PATTERNS)/chain_flush.vec \
	    > $(MARGINS_BAD)/patterns/chain_flush.vec
	@grep -q 'strobe  *27\.0 ns' $(MARGINS_BAD)/patterns/mbist_macro03.vec && \
	    grep -q 'drive  *0\.0 ns' $(MARGINS_BAD)/patterns/chain_flush.vec || \
	    { echo "tester-margins-bad: the timesets could not be moved"; exit 1; }
	@if ( $(call margins_run,$(MARGINS_BAD_FILES),$(MARGINS_BAD)/run,slow) ) > $(MARGINS_BAD)/run.log 2>&1; then \
	    tail -n 20 $(MARGINS_BAD)/run.log; echo "tester-margins-bad: the moved timesets passed"; exit 1; \
	fi
	@grep -q '^FAIL  mbist_macro03 slow [a-z]* jtag_tdo: setup plain' $(MARGINS_BAD)/run/report.txt || \
	    { tail -n 20 $(MARGINS_BAD)/run.log; echo "tester-margins-bad: the early strobe went unseen"; exit 1; }
	@grep -q '^FAIL  chain_flush slow [a-z]* scan_in\[[0-7]\]: hold plain' $(MARGINS_BAD)/run/report.txt || \
	    { tail -n 20 $(MARGINS_BAD)/run.log; echo "tester-margins-bad: the early drive went unseen"; exit 1; }
	@grep -E '^FAIL|^MARGINS' $(MARGINS_BAD)/run/report.txt | sed 's/^/bad: /'
	@echo "tester-margins-bad: both moved timesets failed as they must"
