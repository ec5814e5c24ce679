# ==============================================================================
# layout.mk : metal fix eco1 on the release 1.3 database
# ==============================================================================

# The release layout in build/flow is rebuilt from the unchanged RTL, constraints and flow. The fix maps the
# saturating counters onto its spares, routes the changed nets on held wiring, splices them into the release DEF
# and writes the final views of the fixed layout into build/eco1/flow.
ECO1_BASE     := $(BASE_FLOW)
ECO1_FLOW     := build/eco1/flow
ECO1_MAP      := $(ECO1_FLOW)/map
ECO1_ROUTE    := $(ECO1_FLOW)/route
ECO1_REACH    := 400

.PHONY: eco1-map eco1-mapping-update eco1-layout

build/eco1/%: REPORTS := $(ECO1_FLOW)/reports
build/eco1/%: LOGS    := $(ECO1_FLOW)/logs

# ---- Mapping --------------------------------------------------------------------
# The committed table in eco/eco1 must equal the one that the script finds on the rebuilt release database.
eco1-map: $(ECO1_MAP)/mapping.tsv

$(ECO1_MAP)/mapping.tsv: $(ECO1_BASE)/final.odb FORCE
	@mkdir -p $(ECO1_MAP)
	$(call stage,eco1_map,$<.sha256 $(ECO1_BASE)/reports/spare_groups.tsv eco/eco1/map.tcl eco/eco1/excluded_spares.tsv \
	        $(STAGE_FILES),\
	    ECO_INPUT=$< ECO_GROUPS=$(ECO1_BASE)/reports/spare_groups.tsv ECO_OUT=$(ECO1_MAP) ECO_REACH=$(ECO1_REACH) \
	        ECO_EXCLUDE=eco/eco1/excluded_spares.tsv $(PNR_RUN) eco/eco1/map.tcl)
	@cat $(ECO1_MAP)/mapping.txt
	@cmp -s $@ eco/eco1/mapping.tsv || { diff $@ eco/eco1/mapping.tsv | head -n 20; \
	    echo "eco1-map: eco/eco1/mapping.tsv differs from the mapping of the rebuilt release, see make eco1-mapping-update"; \
	    exit 1; }

eco1-mapping-update:
	cp $(ECO1_MAP)/mapping.tsv eco/eco1/mapping.tsv

# ---- Route on held wiring ---------------------------------------------------------
$(ECO1_ROUTE)/scratch.def: $(ECO1_MAP)/mapping.tsv FORCE
	@mkdir -p $(ECO1_ROUTE)
	$(call stage,eco1_route,$<.sha256 $(ECO1_BASE)/final.def eco/eco1/route.tcl eco/eco1/fill_rules.py \
	        flow/fill_rules.json $(ROUTE_FILES),\
	    python3 eco/eco1/fill_rules.py flow/fill_rules.json $(ECO1_ROUTE) || exit 1; \
	    ECO_DEF=$(ECO1_BASE)/final.def ECO_EDITS=$(ECO1_MAP)/edits.tsv ECO_OUT=$(ECO1_ROUTE) \
	        $(PNR_RUN) eco/eco1/route.tcl)
	@grep -hE '^(held nets|fill shapes)' $(LOGS)/eco1_route.log

# ---- Splice -------------------------------------------------------------------------
# The changed nets, new vias and the fill go into the release DEF, whose other nets keep their wiring.
$(ECO1_FLOW)/spliced.odb: $(ECO1_ROUTE)/scratch.def FORCE
	$(call stage,eco1_splice,$<.sha256 $(ECO1_BASE)/final.def eco/eco1/splice.py eco/eco1/splice.tcl $(STAGE_FILES),\
	    python3 eco/eco1/splice.py $(ECO1_BASE)/final.def $< $(ECO1_FLOW)/spliced.def \
	        --nets $(ECO1_ROUTE)/changed_nets.txt --summary $(REPORTS)/eco1_splice.txt || exit 1; \
	    ECO_DEF=$(ECO1_FLOW)/spliced.def ECO_DONT_TOUCH=$(ECO1_MAP)/dont_touch.tsv ECO_OUTPUT=$@ \
	        ECO_REPORTS=$(REPORTS) $(PNR_RUN) eco/eco1/splice.tcl)
	@cat $(REPORTS)/eco1_splice.txt

# ---- Final views --------------------------------------------------------------------
$(ECO1_FLOW)/final.odb: $(ECO1_FLOW)/spliced.odb FORCE
	$(call stage,eco1_final,$<.sha256 flow/final.tcl $(ROUTE_FILES),\
	    $(call STAGE_ENV,$<) $(PNR_RUN) flow/final.tcl)
	@cat $(REPORTS)/final_slack.txt

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/final.odb FORCE
	$(call stage,eco1_gds,$<.sha256 flow/gds.py,\
	    $(PYTHON_EXE) flow/gds.py $(ECO1_FLOW)/final.def $@)

eco1-layout: $(ECO1_FLOW)/final.gds

# ---- Synthesis of the patched RTL ------------------------------------------------------
# The sign-off configuration of the fix compares the fixed layout with this netlist. It is never placed.
ECO1_SYNTH    := build/eco1/synth
ECO1_RTL_DIR  := $(ECO1_SYNTH)/rtl
ECO1_RTL      := $(patsubst rtl/%,$(ECO1_RTL_DIR)/%,$(RTL_FILES))

.PHONY: eco1-synth

eco1-synth: $(ECO1_SYNTH)/$(TOP).v

$(ECO1_SYNTH)/$(TOP).v: FORCE
	@rm -rf $(ECO1_RTL_DIR) && mkdir -p $(ECO1_RTL_DIR) && cp -r rtl/. $(ECO1_RTL_DIR)/
	@patch -s -p1 -d $(ECO1_SYNTH) < eco/eco1/rtl.patch
	$(call stage,eco1_synth,$(ECO1_RTL) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk,\
	    SYNTH_RTL="$(ECO1_RTL)" SYNTH_SDC=constraints/flow.sdc SYNTH_OUT=$(ECO1_SYNTH) $(SYNTH_RUN))
	@cat $(ECO1_SYNTH)/area.txt

# ---- Counter endpoints -----------------------------------------------------------------
# Setup and hold slack of the 24 counter registers in every mode at both corners, on the release layout and the
# fixed one, each with its plain extraction.
ECO1_SLACK    := build/eco1/counter_slack
SLACK_MODES   := func mbist jtag scan_shift scan_capture

.PHONY: eco1-counter-slack

eco1-counter-slack: $(ECO1_FLOW)/final.gds
	@test -f $(ECO1_BASE)/parasitics/plain_slow.spef || { echo "eco1-counter-slack: run make parasitics"; exit 1; }
	@test -f $(ECO1_FLOW)/parasitics/plain_slow.spef || { echo "eco1-counter-slack: run make LAYOUT=eco1 parasitics"; exit 1; }
	@rm -rf $(ECO1_SLACK) && mkdir -p $(ECO1_SLACK)/base $(ECO1_SLACK)/eco1
	@for layout in base eco1; do \
	    flow=$$( [ $$layout = base ] && echo $(ECO1_BASE) || echo $(ECO1_FLOW) ); \
	    for mode in $(SLACK_MODES); do for corner in slow fast; do \
	        echo "$$layout $$flow $$mode $$corner"; \
	    done; done; \
	done | xargs -P 5 -L 1 sh -c 'SLACK_MODE=$$2 SLACK_CORNER=$$3 SLACK_DEF=$$1/final.def \
	    SLACK_SPEF=$$1/parasitics/plain_$$3.spef SLACK_REGISTERS=eco/eco1/counter_registers.txt \
	    SLACK_OUT=$(ECO1_SLACK)/$$0/$$2_$$3.tsv openroad -exit -no_splash -threads 2 scripts/endpoint_slack.tcl \
	    > $(ECO1_SLACK)/$$0/$$2_$$3.log 2>&1 || { tail -n 5 $(ECO1_SLACK)/$$0/$$2_$$3.log; exit 255; }'
	python3 scripts/endpoint_table.py --before $(ECO1_SLACK)/base --after $(ECO1_SLACK)/eco1 --registers 24 \
	    --title "Counter endpoint slack" --run "$(or $(DOC_RUN),not named)" --out $(ECO1_SLACK)/counter_slack.rst

# ---- Rerouted nets ----------------------------------------------------------------------
# The frozen check counts the nets whose wiring changed. This lists them from the two DEFs, holds the list to the
# nets of the fix and the fill, and the count to the sign-off report of the fix.
ECO1_SIGNOFF  ?= build/eco1/signoff_full
ECO1_CHECKS   := build/eco1/checks

.PHONY: eco1-rerouted eco1-rerouted-bad

eco1-rerouted: $(ECO1_FLOW)/final.gds
	@mkdir -p $(ECO1_CHECKS)
	python3 eco/eco1/rerouted.py $(ECO1_BASE)/final.def $(ECO1_FLOW)/final.def \
	    --changed $(ECO1_ROUTE)/changed_nets.txt --report $(ECO1_SIGNOFF)/report.json --out $(ECO1_CHECKS)/rerouted.txt

# A copy of the fixed DEF in which one net outside the fix has a wire moved by one track. It passes only when the
# list fails on that net.
eco1-rerouted-bad: $(ECO1_FLOW)/final.gds
	@mkdir -p $(ECO1_CHECKS)
	@awk '/^NETS /{nets=1} nets && !done && /^      \+ ROUTED Metal[2-5] \( [0-9]+ [0-9]+ \)/ && $$0 !~ /eco1_/ { \
	    $$5 = $$5 + 480; done=1 } {print}' $(ECO1_FLOW)/final.def > $(ECO1_CHECKS)/bad.def
	@if python3 eco/eco1/rerouted.py $(ECO1_BASE)/final.def $(ECO1_CHECKS)/bad.def \
	        --changed $(ECO1_ROUTE)/changed_nets.txt --out $(ECO1_CHECKS)/rerouted_bad.txt > $(ECO1_CHECKS)/rerouted_bad.log; then \
	    echo "eco1-rerouted-bad: a moved wire outside the fix passed"; exit 1; fi
	@grep -q '^FAIL rerouted .*is not a net of the fix' $(ECO1_CHECKS)/rerouted_bad.log || \
	    { echo "eco1-rerouted-bad: the list failed for another reason"; cat $(ECO1_CHECKS)/rerouted_bad.log; exit 1; }
	@sed 's/^/bad: /' $(ECO1_CHECKS)/rerouted_bad.log
	@rm -f $(ECO1_CHECKS)/bad.def
	@echo "eco1-rerouted-bad: the list failed as it must"
