# ==============================================================================
# Makefile : synthesis and physical flow of myrtle_vfi
# ==============================================================================

include tools/tools.mk

SHELL        := /bin/bash
TOP          := myrtle_vfi
RTL_FILES    ?= $(shell sed -e 's,//.*,,' rtl/files.f)
SYNTH_DIR    := build/synth
NETLIST      := $(SYNTH_DIR)/$(TOP).v
CONSTRAINTS  := $(sort $(wildcard constraints/*.sdc))
OPENROAD     := openroad -exit -no_splash -threads $(FLOW_THREADS)

export THREADS

# ---- Layouts ------------------------------------------------------------------
# LAYOUT names the layout that the checks read. The base layout is the one the stages below build in build/flow. A
# metal fix has its ECO stages in eco/NAME/layout.mk, which write its final layout to build/NAME/flow, and its
# checks write their results under build/NAME (release 1.4's fix eco1 is built from that release's commit). A fix
# moves no cell, so the stages before the final one are read from the base layout.
LAYOUT        ?= base
BASE_FLOW     := build/flow
BASE_REPORTS  := $(BASE_FLOW)/reports

ifeq ($(LAYOUT),base)
BUILD_ROOT    := build
LAYOUT_TAG    :=
else
$(if $(wildcard eco/$(LAYOUT)/),,$(error LAYOUT=$(LAYOUT) is neither base nor a metal fix in eco/))
BUILD_ROOT    := build/$(LAYOUT)
LAYOUT_TAG    := $(LAYOUT)
endif

FLOW_DIR      := $(BUILD_ROOT)/flow
REPORTS       := $(FLOW_DIR)/reports
LOGS          := $(FLOW_DIR)/logs
SIGNOFF_FILE  := signoff/$(TOP)$(addprefix _,$(LAYOUT_TAG)).toml
KEPT_VIEWS    := views$(addprefix /,$(LAYOUT_TAG))
KEPT_PATTERNS := patterns$(addprefix /,$(LAYOUT_TAG))

# A stage's database lies in the named layout's folder for the final stage, in the base layout's for any other
stage_dir     = $(if $(filter final,$(1)),$(FLOW_DIR),$(BASE_FLOW))

# BUILT=1 runs a check on the layout already built and remakes no stage. The planted faults use it, in copies of
# the build that hold only the files the check reads.
built         = $(if $(BUILT),,$(1))

.PHONY: all synth floorplan grid global place picture doc-picture timing-modes ci-flow check-floorplan \
        check-floorplan-bad signoff-early clean-flow FORCE

all: place

# ==============================================================================
# Content stamps
# ==============================================================================

# A stage runs again only when the content of its inputs changes. The recipe hashes the files named in $(2) and
# the command, with its fixed thread count, and skips the stage while that hash equals the one kept beside its output. Stamps of earlier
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
floorplan: $(BASE_FLOW)/floorplan.odb

$(BASE_FLOW)/floorplan.odb: $(NETLIST) FORCE
	$(call stage,floorplan,$(NETLIST) flow/floorplan.tcl views/release_1.4/myrtle_vfi.lef $(STAGE_FILES),\
	    FLOW_NETLIST=$(NETLIST) FLOW_DEF=$(BASE_FLOW)/floorplan.def $(call STAGE_ENV,) $(PNR_RUN) flow/floorplan.tcl)

# ---- Scan flop swap -----------------------------------------------------------
$(BASE_FLOW)/scan_swap.odb: $(BASE_FLOW)/floorplan.odb FORCE
	$(call stage,scan_swap,$<.sha256 $(SCAN_SWAP) $(STAGE_FILES),\
	    $(call STAGE_ENV,$<) $(PNR_RUN) $(SCAN_SWAP))

# ---- Power grid ---------------------------------------------------------------
GRID_INPUT   := $(BASE_FLOW)/$(if $(SCAN_SWAP),scan_swap,floorplan).odb

grid: $(BASE_FLOW)/grid.odb

$(BASE_FLOW)/grid.odb: $(GRID_INPUT) FORCE
	$(call stage,grid,$<.sha256 flow/grid.tcl $(STAGE_FILES),\
	    $(call STAGE_ENV,$<) $(PNR_RUN) flow/grid.tcl)

# ---- Global placement ---------------------------------------------------------
global: $(BASE_FLOW)/global.odb

$(BASE_FLOW)/global.odb: $(BASE_FLOW)/grid.odb FORCE
	$(call stage,global,$<.sha256 flow/global_place.tcl $(STAGE_FILES),\
	    $(call STAGE_ENV,$<) $(PNR_RUN) flow/global_place.tcl)

# ---- Scan stitch --------------------------------------------------------------
$(BASE_FLOW)/scan_stitch.odb: $(BASE_FLOW)/global.odb FORCE
	$(call stage,scan_stitch,$<.sha256 $(SCAN_STITCH) scripts/scan_order.py $(STAGE_FILES),\
	    $(call STAGE_ENV,$<) $(PNR_RUN) $(SCAN_STITCH))

# ---- Detailed placement -------------------------------------------------------
PLACE_INPUT  := $(BASE_FLOW)/$(if $(SCAN_STITCH),scan_stitch,global).odb

place: $(BASE_FLOW)/placed.odb

$(BASE_FLOW)/placed.odb: $(PLACE_INPUT) FORCE
	$(call stage,place,$<.sha256 flow/detail_place.tcl $(STAGE_FILES),\
	    FLOW_DEF=$(BASE_FLOW)/placed.def $(call STAGE_ENV,$<) $(PNR_RUN) flow/detail_place.tcl)
	@cat $(REPORTS)/place_slack.txt

# ---- Picture ------------------------------------------------------------------
picture: $(BASE_FLOW)/placed.png

$(BASE_FLOW)/placed.png: $(BASE_FLOW)/placed.odb FORCE
	$(call stage,picture,$<.sha256 flow/picture.tcl,\
	    FLOW_DEF=$(BASE_FLOW)/placed.def FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl)

# A small copy for the README, reduced to 64 colours
doc-picture: $(BASE_FLOW)/placed.png
	convert $< -resize 640x -colors 64 doc/placement.png

# ---- Timing by mode -----------------------------------------------------------
MODES        := func mbist jtag scan_shift scan_capture

timing-modes: $(BASE_FLOW)/placed.odb
	@for mode in $(MODES); do \
	    FLOW_MODE=$$mode FLOW_REPORTS=$(REPORTS) FLOW_INPUT=$< $(PNR_RUN) flow/mode_timing.tcl \
	        > $(LOGS)/timing_$$mode.log 2>&1 || { tail -n 20 $(LOGS)/timing_$$mode.log; exit 1; }; \
	    $(LOG_CHECK) $(LOGS)/timing_$$mode.log || exit 1; \
	    echo "$$mode: $$(tr '\n' ' ' < $(REPORTS)/timing_$$mode.txt)"; \
	done

# ==============================================================================
# Clock tree and routing
# ==============================================================================

# The stages after placement repair and time both corners, and read the layout tool's own options from the hooks.
ROUTE_FILES  := $(STAGE_FILES) $(PNR_HOOKS)

.PHONY: spares cts groute decap route fill eco metal-fill final gds views area-classes clock-report layout-picture doc-layout signoff \
        signoff-timing

# ---- Spare cells ----------------------------------------------------------------
# The report checks the group count of the specification's spare plan and the reach from every logic cell.
SPARE_GROUPS := 49
SPARE_REACH  := 400

spares: $(BASE_FLOW)/spares.odb

$(BASE_FLOW)/spares.odb: $(BASE_FLOW)/placed.odb FORCE
	$(call stage,spares,$<.sha256 flow/spares.tcl $(STAGE_FILES),\
	    FLOW_DEF=$(BASE_FLOW)/spares.def $(call STAGE_ENV,$<) $(PNR_RUN) flow/spares.tcl)
	@cat $(REPORTS)/spares.txt

# ---- Clock tree ---------------------------------------------------------------
cts: $(BASE_FLOW)/cts.odb

$(BASE_FLOW)/cts.odb: $(BASE_FLOW)/spares.odb FORCE
	$(call stage,cts,$<.sha256 flow/cts.tcl $(ROUTE_FILES),\
	    FLOW_DEF=$(BASE_FLOW)/cts.def $(call STAGE_ENV,$<) $(PNR_RUN) flow/cts.tcl)
	@cat $(REPORTS)/cts_slack.txt

# ---- Global route -------------------------------------------------------------
groute: $(BASE_FLOW)/groute.odb

$(BASE_FLOW)/groute.odb: $(BASE_FLOW)/cts.odb FORCE
	$(call stage,groute,$<.sha256 flow/global_route.tcl $(ROUTE_FILES),\
	    FLOW_DEF=$(BASE_FLOW)/groute.def $(call STAGE_ENV,$<) $(PNR_RUN) flow/global_route.tcl)
	@cat $(REPORTS)/groute_slack.txt

# ---- Decoupling capacitance ----------------------------------------------------
decap: $(BASE_FLOW)/decap.odb

$(BASE_FLOW)/decap.odb: $(BASE_FLOW)/groute.odb FORCE
	$(call stage,decap,$<.sha256 flow/decap.tcl $(ROUTE_FILES),\
	    FLOW_DEF=$(BASE_FLOW)/decap.def $(call STAGE_ENV,$<) $(PNR_RUN) flow/decap.tcl)
	@cat $(REPORTS)/decap.txt

# ---- Detailed route -----------------------------------------------------------
route: $(BASE_FLOW)/route.odb

$(BASE_FLOW)/route.odb: $(BASE_FLOW)/decap.odb FORCE
	$(call stage,route,$<.sha256 flow/detail_route.tcl $(ROUTE_FILES),\
	    $(call STAGE_ENV,$<) $(PNR_RUN) flow/detail_route.tcl)
	@cat $(REPORTS)/route.txt

# ---- Filler cells -------------------------------------------------------------
fill: $(BASE_FLOW)/filled.odb

$(BASE_FLOW)/filled.odb: $(BASE_FLOW)/route.odb FORCE
	$(call stage,fill,$<.sha256 flow/fill.tcl $(ROUTE_FILES),\
	    FLOW_DEF=$(BASE_FLOW)/filled.def $(call STAGE_ENV,$<) $(PNR_RUN) flow/fill.tcl)

# ---- ECO ----------------------------------------------------------------------
# Repair sees only estimated wires, and the flow constraints leave the resets without hold checks. The filled layout
# gets its metal fill on a copy, is extracted as sign-off extracts it with that fill grounded, its functional setup
# repaired, its clk, tck and pclk insertion trimmed to release 1.4's, its latest clk registers brought nearer the
# mean and its output port registers to their target (eco_setup.tcl). The port stage below follows. That layout is
# extracted again, each mode's hold, removal, slew and capacitance misses are listed, and each gets one to three
# delay cells or a buffer.
eco: $(BASE_FLOW)/eco.odb

$(BASE_FLOW)/eco_setup.odb: $(BASE_FLOW)/filled.odb FORCE
	$(call stage,eco_setup,$<.sha256 flow/extract.tcl flow/metal_fill.tcl flow/fill_rules.json flow/fill_rules_rows.json \
	        scripts/fill_ground.tcl flow/eco_setup.tcl $(ROUTE_FILES),\
	    mkdir -p $(REPORTS)/eco_fill; \
	    FLOW_INPUT=$< FLOW_OUTPUT=$(BASE_FLOW)/eco_fill.odb FLOW_DEF=$(BASE_FLOW)/eco_fill.def \
	        FLOW_REPORTS=$(REPORTS)/eco_fill $(PNR_RUN) flow/metal_fill.tcl || exit 1; \
	    FILL_DEF=$(BASE_FLOW)/eco_fill.def FILL_GROUNDED=$(BASE_FLOW)/eco_fill_grounded.def \
	        FILL_SHAPES=$(REPORTS)/eco_fill/fill_shapes.tsv $(EXTRACT_RUN) scripts/fill_ground.tcl || exit 1; \
	    FLOW_DEF=$(BASE_FLOW)/eco_fill_grounded.def FLOW_SPEF=$(BASE_FLOW)/eco_fill $(OPENROAD) flow/extract.tcl || exit 1; \
	    FLOW_DEF=$(BASE_FLOW)/eco_setup.def FLOW_SPEF=$(BASE_FLOW)/eco_fill $(call STAGE_ENV,$<) $(PNR_RUN) \
	        flow/eco_setup.tcl)
	@cat $(REPORTS)/eco_setup.txt

# On the extraction of that layout, tck gets the delay in front of the APB clock mux that the APB outputs' hold takes
# in the scan modes (apb_tck.tcl), and the out_* clock-to-output arcs are timed as the timing model takes them: each
# port whose arcs come out earlier than release 1.4's gets a delay cell in front of its port buffer (port_match.tcl).
$(BASE_FLOW)/eco_ports.odb: $(BASE_FLOW)/eco_setup.odb FORCE
	$(call stage,eco_ports,$<.sha256 flow/extract.tcl flow/apb_tck.tcl flow/port_match.tcl scripts/release_arcs.py scripts/check_dropin.py \
	        scripts/check_timing_model.py $(DROPIN_RELEASE)/$(TOP)_slow.lib $(ROUTE_FILES),\
	    python3 scripts/release_arcs.py --release $(DROPIN_RELEASE)/$(TOP)_slow.lib --slew $(MODEL_SLEW) --load $(MODEL_LOAD) \
	        > $(REPORTS)/release_arcs.tsv || exit 1; \
	    FLOW_DEF=$(BASE_FLOW)/eco_setup.def FLOW_SPEF=$(BASE_FLOW)/eco_setup $(OPENROAD) flow/extract.tcl || exit 1; \
	    FLOW_INPUT=$< FLOW_OUTPUT=$(BASE_FLOW)/eco_apb.odb FLOW_DEF=$(BASE_FLOW)/eco_apb.def FLOW_REPORTS=$(REPORTS) \
	        FLOW_SPEF=$(BASE_FLOW)/eco_setup $(PNR_RUN) flow/apb_tck.tcl || exit 1; \
	    FLOW_INPUT=$(BASE_FLOW)/eco_apb.odb FLOW_OUTPUT=$@ FLOW_DEF=$(BASE_FLOW)/eco_ports.def FLOW_REPORTS=$(REPORTS) \
	        FLOW_SPEF=$(BASE_FLOW)/eco_setup RELEASE_ARCS=$(REPORTS)/release_arcs.tsv MODEL_SLEW=$(MODEL_SLEW) \
	        MODEL_LOAD=$(MODEL_LOAD) $(PNR_RUN) flow/port_match.tcl)
	@cat $(REPORTS)/apb_tck.txt
	@tail -n 1 $(REPORTS)/port_match.txt

$(BASE_FLOW)/eco.odb: $(BASE_FLOW)/eco_ports.odb FORCE
	$(call stage,eco,$<.sha256 flow/extract.tcl flow/hold_endpoints.tcl flow/eco.tcl $(ROUTE_FILES),\
	    rm -f $(REPORTS)/hold_*.tsv $(REPORTS)/setup_*.tsv $(REPORTS)/limits_*.tsv; \
	    FLOW_DEF=$(BASE_FLOW)/eco_ports.def FLOW_SPEF=$(BASE_FLOW)/eco_ports $(OPENROAD) flow/extract.tcl || exit 1; \
	    for mode in $(MODES); do \
	        for corner in fast slow; do \
	            FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_SPEF=$(BASE_FLOW)/eco_ports $(call STAGE_ENV,$<) $(PNR_RUN) \
	                flow/hold_endpoints.tcl || exit 1; \
	        done; \
	    done; \
	    $(call STAGE_ENV,$<) $(PNR_RUN) flow/eco.tcl)
	@cat $(REPORTS)/eco.txt

# ---- Metal fill ---------------------------------------------------------------
# Metal1 to TopMetal1 fill after the last routing stage, so that the final database, its DEF and the routing
# checks hold it. Activ and GatPoly fill are added at the GDS step.
metal-fill: $(BASE_FLOW)/metal_fill.odb

$(BASE_FLOW)/metal_fill.odb: $(BASE_FLOW)/eco.odb FORCE
	$(call stage,metal_fill,$<.sha256 flow/metal_fill.tcl flow/fill_rules.json flow/fill_rules_rows.json $(ROUTE_FILES),\
	    $(call STAGE_ENV,$<) $(PNR_RUN) flow/metal_fill.tcl)
	@cat $(REPORTS)/metal_fill.txt

# ---- Final views --------------------------------------------------------------
# final.odb with its DEF, netlists and SPEF beside it.
final: $(BASE_FLOW)/final.odb

$(BASE_FLOW)/final.odb: $(BASE_FLOW)/metal_fill.odb FORCE
	$(call stage,final,$<.sha256 flow/final.tcl $(ROUTE_FILES),\
	    $(call STAGE_ENV,$<) $(PNR_RUN) flow/final.tcl)
	@cat $(REPORTS)/final_slack.txt

# ---- GDS ----------------------------------------------------------------------
PYTHON_EXE   ?= python3

gds: $(BASE_FLOW)/final.gds

$(BASE_FLOW)/final.gds: $(BASE_FLOW)/final.odb FORCE
	$(call stage,gds,$<.sha256 flow/gds.py,\
	    $(PYTHON_EXE) flow/gds.py $(BASE_FLOW)/final.def $@)

# ---- Reports of the base stages ------------------------------------------------
# The stages above keep their reports and logs in the base layout's folder whatever LAYOUT names.
BASE_STAGES  := $(NETLIST) $(BASE_FLOW)/placed.png $(BASE_FLOW)/final.gds \
                $(foreach stage,floorplan scan_swap grid global scan_stitch placed spares cts groute decap route \
                    filled eco_setup eco_ports eco metal_fill final,$(BASE_FLOW)/$(stage).odb)

$(BASE_STAGES) timing-modes: REPORTS := $(BASE_REPORTS)
$(BASE_STAGES) timing-modes: LOGS    := $(BASE_FLOW)/logs

# ---- Final layout of a metal fix ----------------------------------------------
# The fix's ECO stages make final.odb, with its DEF and netlist, and final.gds in build/NAME/flow. The parasitics,
# views and checks below then serve it as they serve the base layout. With BUILT=1 the ECO stages are left out:
# they give the fix's netlist and DEF rules, and a check in a copy of the build would remake the fix.
ifneq ($(LAYOUT),base)
ifeq ($(BUILT),)
-include eco/$(LAYOUT)/layout.mk
endif
endif

# ---- Parasitics ---------------------------------------------------------------
# The final layout is extracted as sign-off extracts it, once as routed and once with its metal fill redrawn as a
# grounded net, which sign-off's own extraction leaves out. The views read the plain pair, the fill timing check
# both. The SPEF writer's date is cleared, so that two runs give the same files.
PARASITICS_DIR := $(FLOW_DIR)/parasitics
PARASITICS     := $(PARASITICS_DIR)/SHA256SUMS
EXTRACT_RUN    := timeout 3600 openroad -exit -no_splash -threads 4

.PHONY: parasitics

parasitics: $(PARASITICS)

# Two sessions of four threads side by side
$(PARASITICS): $(FLOW_DIR)/final.odb FORCE
	$(call stage,parasitics,$<.sha256 $(FLOW_DIR)/final.def flow/setup.tcl flow/extract.tcl scripts/fill_ground.tcl,\
	    rm -rf $(PARASITICS_DIR) && mkdir -p $(PARASITICS_DIR)/logs || exit 1; \
	    FLOW_DEF=$(FLOW_DIR)/final.def FLOW_SPEF=$(PARASITICS_DIR)/plain $(EXTRACT_RUN) flow/extract.tcl \
	        > $(PARASITICS_DIR)/logs/extract_plain.log 2>&1 & plain=$$!; \
	    { FILL_DEF=$(FLOW_DIR)/final.def FILL_GROUNDED=$(PARASITICS_DIR)/grounded.def \
	          FILL_SHAPES=$(PARASITICS_DIR)/fill_shapes.tsv $(EXTRACT_RUN) scripts/fill_ground.tcl && \
	      FLOW_DEF=$(PARASITICS_DIR)/grounded.def FLOW_SPEF=$(PARASITICS_DIR)/filled $(EXTRACT_RUN) flow/extract.tcl; } \
	        > $(PARASITICS_DIR)/logs/extract_filled.log 2>&1 & filled=$$!; \
	    status=0; \
	    wait $$plain || { tail -n 20 $(PARASITICS_DIR)/logs/extract_plain.log; status=1; }; \
	    wait $$filled || { tail -n 20 $(PARASITICS_DIR)/logs/extract_filled.log; status=1; }; \
	    [ $$status -eq 0 ] || exit 1; \
	    sed -i -e "s/^\*DATE .*/*DATE \"\"/" $(PARASITICS_DIR)/*.spef || exit 1; \
	    sha256sum $(FLOW_DIR)/final.def > $(PARASITICS_DIR)/layout.sha256; \
	    cd $(PARASITICS_DIR) && sha256sum *.spef fill_shapes.tsv grounded.def > SHA256SUMS)
	@cd $(PARASITICS_DIR) && sha256sum --quiet -c SHA256SUMS || \
	    { echo "parasitics: $(PARASITICS_DIR) no longer matches its SHA256SUMS, remove that file and run again"; exit 1; }

# ---- Hand-off views -----------------------------------------------------------
# Each corner's model is written from the plain extraction in a session of its own. The typical corner takes the
# extraction unscaled.
VIEWS_DIR    := $(FLOW_DIR)/views
VIEW_CORNERS := slow typ fast
VIEW_FILES   := $(TOP).lef $(TOP).sdc $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib)

.PHONY: views-update check-lef check-lef-bad check-timing-model check-timing-model-bad

views: $(FLOW_DIR)/final.gds $(PARASITICS)
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	@set -eo pipefail; start=$$(date +%s); \
	rm -f $(VIEWS_DIR)/*; \
	cp $(PARASITICS_DIR)/plain_slow.spef $(VIEWS_DIR)/$(TOP)_slow.spef; \
	cp $(PARASITICS_DIR)/plain_fast.spef $(VIEWS_DIR)/$(TOP)_fast.spef; \
	sed -e 's/^\*C_UNIT 1\.12 PF$$/*C_UNIT 1 PF/' $(VIEWS_DIR)/$(TOP)_slow.spef > $(VIEWS_DIR)/$(TOP)_typ.spef; \
	grep -qx '\*C_UNIT 1 PF' $(VIEWS_DIR)/$(TOP)_typ.spef || { echo "views: no typical SPEF"; exit 1; }; \
	for corner in $(VIEW_CORNERS); do \
	    FLOW_CORNER=$$corner FLOW_INPUT=$(FLOW_DIR)/final.odb FLOW_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef \
	        FLOW_VIEWS=$(VIEWS_DIR) $(PNR_RUN) flow/views.tcl \
	        > $(LOGS)/views_$$corner.log 2>&1 || { tail -n 20 $(LOGS)/views_$$corner.log; exit 1; }; \
	    $(LOG_CHECK) $(LOGS)/views_$$corner.log || exit 1; \
	done; \
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds; \
	cp $(FLOW_DIR)/final.v $(VIEWS_DIR)/$(TOP).v; \
	( cd $(VIEWS_DIR) && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS ); \
	echo "views $$(( $$(date +%s) - start )) s" | tee -a $(REPORTS)/times.txt
	@cat $(VIEWS_DIR)/SHA256SUMS

# The committed copies in views/, or views/NAME/ for a metal fix, are renewed from the last build.
views-update:
	@for file in $(VIEW_FILES); do \
	    [ -f $(VIEWS_DIR)/$$file ] || { echo "views-update: $(VIEWS_DIR)/$$file is missing, run make views"; exit 1; }; \
	done
	@mkdir -p $(KEPT_VIEWS)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) $(KEPT_VIEWS)/

# ---- Abstract check -----------------------------------------------------------
# Pin edges and layers, supply pins and obstruction layers of the abstract. The bad case breaks each rule once.
LEF_RULES    := --edge west 'me_*' clk rst_n --edge east 'out_*' \
                --edge north 'apb_*' pclk presetn 'jtag_*' tck 'scan_*' test_mode \
                --signal-layers Metal2 Metal3 Metal4 Metal5 --supply-layers TopMetal1 \
                --obstruction-layers Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 --free-layers TopMetal2

check-lef:
	set -o pipefail; python3 scripts/check_lef.py $(VIEWS_DIR)/$(TOP).lef $(LEF_RULES) | tee $(REPORTS)/check_lef.txt

check-lef-bad:
	@mkdir -p $(LOGS)
	@if python3 scripts/check_lef.py tests/cases/bad_abstract.lef $(LEF_RULES) > $(LOGS)/check_lef_bad.log 2>&1; then \
	    cat $(LOGS)/check_lef_bad.log; echo "check-lef-bad: the check passed a bad abstract"; exit 1; \
	fi; \
	grep '^FAIL' $(LOGS)/check_lef_bad.log; \
	echo "check-lef-bad: the check failed as it must"

# ---- Timing model check -------------------------------------------------------
# Each corner's model against the setup, hold and clock-to-output of the routed netlist, timed with that corner's
# SPEF in a session of its own. Both sides are read at one input slew and one output load.
MODEL_SLEW   := 0.174
MODEL_LOAD   := 0.020
MODEL_OTHER  := 2.507
MODEL_FAST   := 0.0186
MODEL_CHECK  := $(FLOW_DIR)/model_check
MODEL_TABLES := $(foreach corner,$(VIEW_CORNERS),$(MODEL_CHECK)/netlist_$(corner).tsv)

$(MODEL_CHECK)/netlist_%.tsv: $(VIEWS_DIR)/$(TOP)_%.spef scripts/check_timing_model.tcl
	@mkdir -p $(MODEL_CHECK) $(LOGS)
	CHECK_CORNER=$* CHECK_SLEW=$(MODEL_SLEW) CHECK_OTHER_SLEW=$(MODEL_OTHER) CHECK_HOLD_OTHER_SLEW=$(MODEL_FAST) CHECK_LOAD=$(MODEL_LOAD) CHECK_NETLIST=$(VIEWS_DIR)/$(TOP).v \
	    CHECK_SPEF=$< CHECK_OUT=$@.part $(PNR_RUN) scripts/check_timing_model.tcl \
	    > $(LOGS)/check_timing_model_$*.log 2>&1 || { tail -n 20 $(LOGS)/check_timing_model_$*.log; exit 1; }
	mv $@.part $@

check-timing-model: $(MODEL_TABLES)
	set -o pipefail; python3 scripts/check_timing_model.py --slew $(MODEL_SLEW) --load $(MODEL_LOAD) \
	    $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEWS_DIR)/$(TOP)_$(corner).lib \
	    $(MODEL_CHECK)/netlist_$(corner).tsv) | tee $(REPORTS)/check_timing_model.txt

# One setup arc of the slow model scaled by 5%.
check-timing-model-bad: $(MODEL_CHECK)/netlist_slow.tsv
	@awk -f tests/cases/bad_timing_model.awk $(VIEWS_DIR)/$(TOP)_slow.lib > $(MODEL_CHECK)/bad_slow.lib
	@if python3 scripts/check_timing_model.py --slew $(MODEL_SLEW) --load $(MODEL_LOAD) \
	    --corner slow $(MODEL_CHECK)/bad_slow.lib $(MODEL_CHECK)/netlist_slow.tsv > $(LOGS)/check_timing_model_bad.log; then \
	    cat $(LOGS)/check_timing_model_bad.log; echo "check-timing-model-bad: the check passed an altered model"; exit 1; \
	fi; \
	grep '^FAIL' $(LOGS)/check_timing_model_bad.log; \
	echo "check-timing-model-bad: the check failed as it must"

# ---- Area by class ------------------------------------------------------------
# Cell area of the routed layout by class and by the stage that added it, against the synthesized netlist.
AREA_STAGES   := place=$(BASE_FLOW)/placed.def spares=$(BASE_FLOW)/spares.def cts=$(BASE_FLOW)/cts.def groute=$(BASE_FLOW)/groute.def \
                 route=$(BASE_FLOW)/filled.def

area-classes: $(FLOW_DIR)/final.odb
	set -o pipefail; python3 scripts/area_classes.py --def $(FLOW_DIR)/final.def --netlist $(NETLIST) --name eco \
	    $(addprefix --stage ,$(AREA_STAGES)) | tee $(REPORTS)/area_classes.txt

# ---- Clock report -------------------------------------------------------------
# Insertion delay by register group on the tree as built, or on the routed layout with CLOCK_STAGE=final. The
# report ends with a verdict against the clock tree targets, and on the final stage against release 1.4's insertion
# figures, and the target fails on any miss. Layouts before
# the router are timed from placement parasitics.
CLOCK_STAGE   ?= cts
CLOCK_REPORTS ?= $(REPORTS)
CLOCK_LOG     ?= $(LOGS)/clock_report.log
CLOCK_LAYOUT   = $(call stage_dir,$(CLOCK_STAGE))/$(CLOCK_STAGE).odb

clock-report:
	@test -f $(CLOCK_LAYOUT) || { echo "clock-report: build $(CLOCK_STAGE) first"; exit 1; }
	@mkdir -p $(CLOCK_REPORTS) $(dir $(CLOCK_LOG))
	@rm -f $(CLOCK_REPORTS)/clock_report.txt
	@status=0; \
	FLOW_REPORTS=$(CLOCK_REPORTS) FLOW_INPUT=$(CLOCK_LAYOUT) CLOCK_STAGE=$(CLOCK_STAGE) \
	    CLOCK_PARASITICS=$(if $(filter route filled eco final,$(CLOCK_STAGE)),routed,placement) \
	    $(PNR_RUN) scripts/clock_report.tcl > $(CLOCK_LOG) 2>&1 || status=1; \
	if [ -f $(CLOCK_REPORTS)/clock_report.txt ]; then cat $(CLOCK_REPORTS)/clock_report.txt; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^CLOCK_REPORT PASS' $(CLOCK_REPORTS)/clock_report.txt 2>/dev/null; then \
	    grep -q '^CLOCK_REPORT' $(CLOCK_REPORTS)/clock_report.txt 2>/dev/null || tail -n 20 $(CLOCK_LOG); \
	    echo "clock-report: FAIL on $(CLOCK_STAGE)"; exit 1; \
	fi

# ---- Clock tree by level ------------------------------------------------------
# Tree cells of CLOCK_STAGE by level and cell type, with their power at the typical corner. The report fails where
# a tree cell drives more than eight sinks. The bad case reads the placed layout, whose clock nets have no tree.
.PHONY: clock-tree clock-tree-bad

clock-tree:
	@test -f $(CLOCK_LAYOUT) || { echo "clock-tree: build $(CLOCK_STAGE) first"; exit 1; }
	@mkdir -p $(CLOCK_REPORTS) $(LOGS)
	@FLOW_REPORTS=$(CLOCK_REPORTS) FLOW_INPUT=$(CLOCK_LAYOUT) TREE_NAME=$(CLOCK_STAGE) \
	    $(PNR_RUN) scripts/clock_tree_power.tcl > $(LOGS)/clock_tree_$(CLOCK_STAGE).log 2>&1 || \
	    { tail -n 20 $(LOGS)/clock_tree_$(CLOCK_STAGE).log; echo "clock-tree: FAIL on $(CLOCK_STAGE)"; exit 1; }
	@cat $(CLOCK_REPORTS)/clock_tree_$(CLOCK_STAGE).txt

clock-tree-bad:
	@if $(MAKE) --no-print-directory clock-tree CLOCK_STAGE=placed CLOCK_REPORTS=$(REPORTS)/clock_tree_bad \
	        > $(LOGS)/clock_tree_bad.log 2>&1; then \
	    echo "clock-tree-bad: the report passed leaves over eight sinks"; exit 1; \
	fi; \
	grep 'more than 8 sinks' $(LOGS)/clock_tree_bad.log; \
	echo "clock-tree-bad: the report failed as it must"

# ---- Layout picture -----------------------------------------------------------
layout-picture: $(FLOW_DIR)/final.png

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb FORCE
	$(call stage,layout_picture,$<.sha256 flow/picture.tcl,\
	    FLOW_DEF=$(FLOW_DIR)/final.def FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl)

doc-layout: $(FLOW_DIR)/final.png
	convert $< -resize 640x -colors 64 doc/layout.png

# ---- Sign-off -----------------------------------------------------------------
# A whole sign-off run takes most of an hour and about 30 GB, so only one runs at a time. signoff-timing is the
# short check between layouts.
# own-checks runs the project's own checks on the routed design that LAYOUT names. Every step runs, and the target
# fails if any of them failed.
SIGNOFF_FLAGS ?=

.PHONY: own-checks

own-checks: $(call built,$(FLOW_DIR)/final.gds)
	@failed=0; \
	$(MAKE) --no-print-directory scan-check scan-sim SCAN_STAGE=final || failed=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=final || failed=1; \
	$(MAKE) --no-print-directory four-state || failed=1; \
	$(MAKE) --no-print-directory netlist-four-state || failed=1; \
	$(MAKE) --no-print-directory netlist-mbist || failed=1; \
	$(MAKE) --no-print-directory macro-test || failed=1; \
	$(MAKE) --no-print-directory macro-test-bad || failed=1; \
	$(MAKE) --no-print-directory tester-sim || failed=1; \
	$(MAKE) --no-print-directory tester-timed || failed=1; \
	$(MAKE) --no-print-directory tester-annotation || failed=1; \
	$(MAKE) --no-print-directory tester-annotation-bad || failed=1; \
	$(MAKE) --no-print-directory tester-crossings || failed=1; \
	$(MAKE) --no-print-directory tester-timed-bad || failed=1; \
	$(MAKE) --no-print-directory tester-async-bad || failed=1; \
	$(MAKE) --no-print-directory tester-windows-bad || failed=1; \
	$(MAKE) --no-print-directory tester-margins || failed=1; \
	$(MAKE) --no-print-directory tester-margins-bad || failed=1; \
	$(MAKE) --no-print-directory check-lef check-timing-model || failed=1; \
	$(MAKE) --no-print-directory check-dropin DROPIN_VIEWS=$(VIEWS_DIR) check-dropin-bad || failed=1; \
	$(MAKE) --no-print-directory spare-report decap-report || failed=1; \
	$(MAKE) --no-print-directory fill-layers density-table fill-timing || failed=1; \
	exit $$failed

# The layout with its views and patterns rebuilt, then the sign-off command and the project's own checks side by
# side, each with its own log and the timed runs six at once, the SRAM count among the checks. The macro power
# check reads the sign-off run once it has ended. SIGNOFF_FLAGS goes to the sign-off run, and
# SIGNOFF_FLAGS=--record renews its rows in runs/signoff.csv.
$(if $(and $(filter signoff,$(MAKECMDGOALS)),$(LAYOUT_TAG)),$(error make signoff judges the base layout; run it without LAYOUT))

SIGNOFF_LOGS       := build/signoff_logs
SIGNOFF_TIMED_JOBS ?= 6

signoff: $(FLOW_DIR)/final.gds
	@failed=0; \
	$(MAKE) --no-print-directory views || failed=1; \
	$(MAKE) --no-print-directory tester-patterns || failed=1; \
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS); \
	echo "signoff: sign-off run in $(SIGNOFF_LOGS)/signoff.log, own checks in $(SIGNOFF_LOGS)/checks.log"; \
	signoff run $(SIGNOFF_FILE) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/signoff_full \
	    > $(SIGNOFF_LOGS)/signoff.log 2>&1 & signoff_lane=$$!; \
	{ status=0; \
	  $(MAKE) --no-print-directory macro-count || status=1; \
	  $(MAKE) --no-print-directory own-checks TIMED_JOBS=$(SIGNOFF_TIMED_JOBS) || status=1; \
	  $(MAKE) --no-print-directory own-mutants own-mutants-bad || status=1; \
	  exit $$status; } > $(SIGNOFF_LOGS)/checks.log 2>&1 & checks_lane=$$!; \
	wait $$signoff_lane || failed=1; \
	wait $$checks_lane || failed=1; \
	cat $(SIGNOFF_LOGS)/signoff.log $(SIGNOFF_LOGS)/checks.log; \
	$(MAKE) --no-print-directory macro-power-check macro-power-check-bad RUN=$(BUILD_ROOT)/signoff_full || failed=1; \
	exit $$failed

signoff-timing: $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_FILE) -j $(THREADS) --only slack,electrical,clocks --out $(BUILD_ROOT)/signoff_timing

# ==============================================================================
# Checks
# ==============================================================================

# The floorplan and scan targets, on the placed design and the flow's settings.
check-floorplan: $(call built,$(BASE_FLOW)/placed.odb)
	python3 scripts/power_sources.py $(BASE_FLOW)/floorplan.def signoff/power.toml --check
	CHECK_STAGE=floorplan CHECK_DEF=$(BASE_FLOW)/floorplan.def $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(BASE_FLOW)/placed.def $(OPENROAD) scripts/check_floorplan.tcl

# The sign-off power sources follow the die of the floorplan (generated file, committed).
.PHONY: power-sources
power-sources: $(BASE_FLOW)/floorplan.odb
	python3 scripts/power_sources.py $(BASE_FLOW)/floorplan.def signoff/power.toml

# The same check on a layout that breaks every rule, at both stages; it passes only when the check fails.
check-floorplan-bad: $(BASE_FLOW)/placed.odb
	@mkdir -p $(LOGS)
	@for stage in floorplan placed; do \
	    if CHECK_STAGE=$$stage CHECK_DEF=tests/cases/bad_floorplan.def $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(LOGS)/check_floorplan_bad_$$stage.log 2>&1; then \
	        echo "check-floorplan-bad: the $$stage check passed a bad layout"; exit 1; \
	    fi; \
	    grep -E '^(FAIL|PASS)' $(LOGS)/check_floorplan_bad_$$stage.log | sed "s/^/bad $$stage: /"; \
	done; \
	echo "check-floorplan-bad: the check failed as it must"
	@if CHECK_STAGE=placed CHECK_DEF=$(BASE_FLOW)/placed.def CHECK_POWER=tests/cases/bad_power.toml $(OPENROAD) \
	        scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad_power.log 2>&1 || \
	    ! grep -q '^FAIL power_sources' $(LOGS)/check_floorplan_bad_power.log; then \
	    echo "check-floorplan-bad: power sources off the straps passed"; exit 1; \
	fi; \
	grep -E '^FAIL power_sources' $(LOGS)/check_floorplan_bad_power.log | sed 's/^/bad power: /'
	@if python3 scripts/power_sources.py tests/cases/bad_floorplan.def signoff/power.toml --check; then \
	    echo "check-floorplan-bad: power sources of another die passed"; exit 1; fi

ci-flow: place check-floorplan check-floorplan-bad scan-check scan-check-bad

# Two builds from clean of the checked-out commit, side by side, must give the same synthesis netlist, final DEF,
# routed netlist and GDS.
.PHONY: repeat-check repeat-check-bad
REPEAT_DIR := build/repeat

repeat-check:
	scripts/repeat_build.sh build $(REPEAT_DIR)/first $(REPEAT_DIR)/second

# The comparison on a copy of the first build with one line of its DEF changed. It passes only when that fails.
repeat-check-bad:
	@test -f $(REPEAT_DIR)/first/flow/final.def || { echo "repeat-check-bad: run repeat-check first"; exit 1; }
	@rm -rf $(REPEAT_DIR)/bad && mkdir -p $(REPEAT_DIR)/bad/synth $(REPEAT_DIR)/bad/flow
	@cp $(REPEAT_DIR)/first/synth/myrtle_vfi.v $(REPEAT_DIR)/bad/synth/
	@cp $(REPEAT_DIR)/first/flow/final.def $(REPEAT_DIR)/first/flow/final.v $(REPEAT_DIR)/first/flow/final.gds \
	    $(REPEAT_DIR)/bad/flow/
	@sed -i '0,/^DESIGN /s/^DESIGN .*/&\n# changed/' $(REPEAT_DIR)/bad/flow/final.def
	@if scripts/repeat_build.sh compare $(REPEAT_DIR)/first $(REPEAT_DIR)/bad > $(REPEAT_DIR)/bad.log 2>&1; then \
	    echo "repeat-check-bad: the comparison passed a changed DEF"; exit 1; \
	fi
	@sed 's/^/bad: /' $(REPEAT_DIR)/bad.log
	@echo "repeat-check-bad: the comparison failed as it must"

# The ten worst setup endpoints (func, slow) and hold endpoints (func, scan_shift, scan_capture, fast) of the routed
# layout on the whole sign-off run's extraction, as tables for the run record (generated file, committed). The run's
# report keeps the checksum of the DEF it read, and an extraction of any other layout is refused.
.PHONY: worst-paths
WORST_PATHS  := doc/generated/worst_paths$(addprefix _,$(LAYOUT_TAG)).rst
SIGNOFF_OUT  ?= $(BUILD_ROOT)/signoff_full
SIGNOFF_SPEF := $(SIGNOFF_OUT)/parasitics

worst-paths:
	@mkdir -p $(dir $(WORST_PATHS)) $(LOGS)
	@test -f $(FLOW_DIR)/final.def || { echo "worst-paths: $(FLOW_DIR)/final.def not found"; exit 1; }
	@layout=$$(sha256sum < $(FLOW_DIR)/final.def | cut -d' ' -f1); \
	extracted=$$(python3 -c 'import json, sys, tomllib; \
	    name = tomllib.load(open(sys.argv[2], "rb"))["files"]["def"]; \
	    print(json.load(open(sys.argv[1]))["inputs"][name])' $(SIGNOFF_OUT)/report.json $(SIGNOFF_FILE)) \
	    || { echo "worst-paths: no checksum of the layout in $(SIGNOFF_OUT)/report.json"; exit 1; }; \
	test "$$extracted" = "$$layout" || { echo "worst-paths: $(SIGNOFF_OUT) extracted another layout"; \
	    echo "worst-paths: sha256 $$extracted in its report, $$layout of $(FLOW_DIR)/final.def"; exit 1; }
	@echo ".. Generated by make worst-paths (scripts/worst_paths.tcl) from $(FLOW_DIR)/final.def and the sign-off" \
	    > $(WORST_PATHS).new
	@echo ".. extraction in $(SIGNOFF_SPEF); do not edit." >> $(WORST_PATHS).new
	@echo >> $(WORST_PATHS).new
	@for item in func:slow:setup:slow_1p08V_125C func:fast:hold:fast_1p32V_m40C \
	        scan_shift:fast:hold:fast_1p32V_m40C scan_capture:fast:hold:fast_1p32V_m40C; do \
	    IFS=: read mode corner check spef <<< "$$item"; \
	    test -f $(SIGNOFF_SPEF)/$$spef.spef || { echo "worst-paths: $(SIGNOFF_SPEF)/$$spef.spef not found"; exit 1; }; \
	    PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_CHECK=$$check PATHS_DEF=$(FLOW_DIR)/final.def \
	        PATHS_SPEF=$(SIGNOFF_SPEF)/$$spef.spef PATHS_OUT=$(LOGS)/worst_$${mode}_$${check}.rst \
	        $(OPENROAD) scripts/worst_paths.tcl > $(LOGS)/worst_$${mode}_$${check}.log 2>&1 \
	        || { tail -n 20 $(LOGS)/worst_$${mode}_$${check}.log; exit 1; }; \
	    cat $(LOGS)/worst_$${mode}_$${check}.rst >> $(WORST_PATHS).new; \
	done
	@mv $(WORST_PATHS).new $(WORST_PATHS)
	@cat $(WORST_PATHS)

signoff-early: $(BASE_FLOW)/placed.odb
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(BASE_FLOW)/placed.def --out build/signoff_early

# The base layout's stages only. A metal fix's folder goes with its ECO stages.
clean-flow:
	$(if $(LAYOUT_TAG),$(error clean-flow removes the base layout's stages; run it without LAYOUT))
	rm -rf $(SYNTH_DIR) $(BASE_FLOW)/*.odb $(BASE_FLOW)/*.def $(BASE_FLOW)/*.sha256 $(BASE_REPORTS) $(BASE_FLOW)/logs

FORCE:

# ==============================================================================
# Routed netlist checks
# ==============================================================================

.PHONY: clock-report-bad clock-insertion-bad netlist-four-state netlist-four-state-bad netlist-mbist netlist-mbist-bad

ROUTED_NETLIST := $(FLOW_DIR)/final.v
ROUTED_CHECKS  := $(BUILD_ROOT)/routed_checks

# The clock verdict on the placed layout, before the tree is built. It passes only when the verdict fails.
clock-report-bad:
	@mkdir -p $(ROUTED_CHECKS)/clock_bad
	@if $(MAKE) --no-print-directory clock-report CLOCK_STAGE=placed CLOCK_REPORTS=$(ROUTED_CHECKS)/clock_bad \
	    CLOCK_LOG=$(ROUTED_CHECKS)/clock_bad/clock_report.log > $(ROUTED_CHECKS)/clock_bad/make.log 2>&1; then \
	    echo "clock-report-bad: the verdict passed a layout without a clock tree"; exit 1; \
	fi
	@grep -q '^CLOCK_REPORT FAIL' $(ROUTED_CHECKS)/clock_bad/clock_report.txt || \
	    { echo "clock-report-bad: the report ended without a verdict"; tail -n 20 $(ROUTED_CHECKS)/clock_bad/make.log; exit 1; }
	@grep -E '^(PASS|FAIL|CLOCK_REPORT)' $(ROUTED_CHECKS)/clock_bad/clock_report.txt | sed 's/^/bad: /'
	@echo "clock-report-bad: the verdict failed as it must"

# The final verdict with release 1.4's insertion figures raised by 0.2 ns. The four insertion checks must fail.
clock-insertion-bad:
	@test -f $(FLOW_DIR)/final.odb || { echo "clock-insertion-bad: build final first"; exit 1; }
	@mkdir -p $(ROUTED_CHECKS)/clock_insertion_bad
	@if CLOCK_REFERENCE_SHIFT=0.2 $(MAKE) --no-print-directory clock-report CLOCK_STAGE=final \
	    CLOCK_REPORTS=$(ROUTED_CHECKS)/clock_insertion_bad CLOCK_LOG=$(ROUTED_CHECKS)/clock_insertion_bad/clock_report.log \
	    > $(ROUTED_CHECKS)/clock_insertion_bad/make.log 2>&1; then \
	    echo "clock-insertion-bad: the verdict passed shifted insertion figures"; exit 1; \
	fi
	@test $$(grep -c '^FAIL  release 1.4 ' $(ROUTED_CHECKS)/clock_insertion_bad/clock_report.txt 2>/dev/null) -eq 4 || \
	    { echo "clock-insertion-bad: not all four insertion checks failed"; \
	      tail -n 20 $(ROUTED_CHECKS)/clock_insertion_bad/make.log; exit 1; }
	@grep -E '^(FAIL|CLOCK_REPORT)' $(ROUTED_CHECKS)/clock_insertion_bad/clock_report.txt | sed 's/^/bad: /'
	@echo "clock-insertion-bad: the verdict failed as it must"

# Control outputs known after reset, from an unknown start, in the routed netlist
netlist-four-state:
	@test -f $(ROUTED_NETLIST) || { echo "netlist-four-state: $(ROUTED_NETLIST) not found"; exit 1; }
	tools/netlist_sim.sh four-state $(ROUTED_NETLIST) $(ROUTED_CHECKS)/four_state

# The same run with the reset pin of out_valid's register tied high. It passes only when out_valid goes unknown.
netlist-four-state-bad:
	@test -f $(ROUTED_NETLIST) || { echo "netlist-four-state-bad: $(ROUTED_NETLIST) not found"; exit 1; }
	@mkdir -p $(ROUTED_CHECKS)
	@if tools/netlist_sim.sh four-state $(ROUTED_NETLIST) $(ROUTED_CHECKS)/four_state_bad --fault \
	    > $(ROUTED_CHECKS)/four_state_bad.log 2>&1; then \
	    echo "netlist-four-state-bad: the check passed a register out of reset"; exit 1; \
	fi
	@grep -q 'out_valid x' $(ROUTED_CHECKS)/four_state_bad.log || \
	    { echo "netlist-four-state-bad: out_valid was never unknown"; tail -n 20 $(ROUTED_CHECKS)/four_state_bad.log; exit 1; }
	@grep -E '^(fault|FOUR_STATE|SCAN_OUT|netlist)' $(ROUTED_CHECKS)/four_state_bad.log | sed 's/^/bad: /'
	@echo "netlist-four-state-bad: the check failed as it must"

# March C- on every macro port, run and read over the TAP, in the routed netlist
netlist-mbist:
	@test -f $(ROUTED_NETLIST) || { echo "netlist-mbist: $(ROUTED_NETLIST) not found"; exit 1; }
	tools/netlist_sim.sh mbist $(ROUTED_NETLIST) $(ROUTED_CHECKS)/mbist

# The same run with one BIST data bit of macro 3 tied low. It passes only when that macro's test fails.
netlist-mbist-bad:
	@test -f $(ROUTED_NETLIST) || { echo "netlist-mbist-bad: $(ROUTED_NETLIST) not found"; exit 1; }
	@mkdir -p $(ROUTED_CHECKS)
	@if tools/netlist_sim.sh mbist $(ROUTED_NETLIST) $(ROUTED_CHECKS)/mbist_bad --fault \
	    > $(ROUTED_CHECKS)/mbist_bad.log 2>&1; then \
	    echo "netlist-mbist-bad: the bench passed a macro with a stuck BIST data bit"; exit 1; \
	fi
	@grep -q 'MBIST: macro 3 port A fail bit 1, expected 0' $(ROUTED_CHECKS)/mbist_bad.log || \
	    { echo "netlist-mbist-bad: macro 3 did not fail"; tail -n 20 $(ROUTED_CHECKS)/mbist_bad.log; exit 1; }
	@grep -E '^(fault|MBIST macro 3 |BENCH|ports|netlist)' $(ROUTED_CHECKS)/mbist_bad.log | sed 's/^/bad: /'
	@echo "netlist-mbist-bad: the bench failed as it must"

# ==============================================================================
# Scan
# ==============================================================================

include tb/scan/scan.mk
include tb/macro/macro.mk
include tb/bench.mk
include tb/tester/tester.mk
include tb/tester/timed.mk
include tb/tester/margins.mk
include tests/faults/faults.mk
include tests/spares/spares.mk
include tests/decap/decap.mk
include tests/fill/fill.mk
include tests/fill_timing/fill_timing.mk
include tests/mutants/mutants.mk
include tests/dropin/dropin.mk
include tests/power/power.mk
include tests/power_estimate/estimate.mk

# ---- Document tables ----------------------------------------------------------
# The chain table of the test description and the pin table of the integration notes, from the chain file and
# the routed DEF (generated files, committed).
# DOC_RUN names the run in the table's caption, such as DOC_RUN="run signoff-2, commit 72cd7d1".
.PHONY: doc-tables

doc-tables: $(FLOW_DIR)/final.odb
	python3 scripts/chain_table.py --chains $(ROUTED_CHAINS) --def $(FLOW_DIR)/final.def \
	    --out doc/generated/scan_chains.rst $(if $(DOC_RUN),--run "$(DOC_RUN)")
	python3 scripts/pin_table.py --def $(FLOW_DIR)/final.def --out doc/generated/pins.rst \
	    $(if $(DOC_RUN),--run "$(DOC_RUN)")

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

# The four-state reset check of the RTL. A metal fix's RTL is its patched copy, in the order of its design file.
FOUR_STATE_DIR    := $(BUILD_ROOT)/four_state
FOUR_STATE_DESIGN ?= $(BUILD_ROOT)/design.json
FOUR_STATE_FILES  := $(if $(LAYOUT_TAG),$(FOUR_STATE_DIR)/files.f)

four-state: $(FOUR_STATE_FILES)
	$(FOUR_STATE_RUN) $(FOUR_STATE_DIR)$(if $(FOUR_STATE_FILES), $(FOUR_STATE_FILES))

$(FOUR_STATE_DIR)/files.f: $(FOUR_STATE_DESIGN)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@.part
	@mv $@.part $@

# Sign-off's function group without gate-level runs: design, bench, coverage and mutants
signoff-function:
	signoff run $(SIGNOFF_FILE) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD_ROOT)/signoff_function

# ==============================================================================
# Equivalence
# ==============================================================================

.PHONY: equiv equiv-bad

EQUIV_DIR    := build/equiv

# The placed netlist against the RTL, with scan_en at 0 and the macros compared at their pins
equiv: $(BASE_FLOW)/placed.odb
	EQUIV_RTL="$(RTL_FILES)" tools/equiv.sh $< $(SYNTH_DIR)/stages $(EQUIV_DIR)/placed

# The same check on a copy with one gate inverted, which passes only when the check fails
equiv-bad: $(BASE_FLOW)/placed.odb
	EQUIV_RTL="$(RTL_FILES)" tools/equiv.sh --fault $< $(SYNTH_DIR)/stages $(EQUIV_DIR)/fault
