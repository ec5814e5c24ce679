# ==============================================================================
# timed.mk : tester pattern files on the routed netlist with SDF delays
# ==============================================================================

# Included by the Makefile after tb/tester/tester.mk. Every pattern file runs at the slow corner (the delay file's
# maximum values) and the fast corner (its minimum values), each with the parasitics of the routed layout as built
# and with its metal fill counted as grounded metal.

TIMED_DIR      := $(TESTER_DIR)/timed
TIMED_SDF      := $(TIMED_DIR)/sdf
TIMED_SIM_SDF  := $(TIMED_DIR)/sim_sdf
TIMED_MODEL    := $(TIMED_DIR)/model
TIMED_RUNS     ?= $(TIMED_DIR)/runs
TIMED_CASES    := plain_slow plain_fast filled_slow filled_fast
TIMED_JOBS     ?= 12
TIMED_SETTLE   := 50
TIMED_VALUE     = $(if $(filter %_slow,$(1)),max,min)
TIMED_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TIMED_STDCELL  := $(TIMED_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
TIMED_SRAMS    := $(TIMED_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                  $(TIMED_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
TIMED_SDC      := constraints/crossings.sdc constraints/ports.sdc constraints/flow.sdc
TIMED_RESTART  := u_mbist.restart_q$$*
TIMED_WINDOW   := 16.834
TIMED_WINDOWS  := $(TIMED_DIR)/restart_window.tsv
TIMED_RUN      := TIMED_WINDOWS=$(abspath $(TIMED_WINDOWS)) TIMED_WINDOW_NS=$(TIMED_WINDOW) tools/timed_sim.sh
SDF_RUN        := timeout 1800 openroad -exit -no_splash -threads 3

.PHONY: tester-sdf tester-timed tester-timed-runs tester-annotation tester-annotation-bad tester-crossings \
        tester-timed-bad tester-async-bad tester-windows-bad

# ---- Delay files --------------------------------------------------------------
# One STA session a corner and parasitics state, four side by side. The writer's date is cleared, so that two runs
# give the same files.
$(TIMED_SDF)/SHA256SUMS: $(PARASITICS) FORCE
	$(call stage,timed_sdf,$(PARASITICS) $(FLOW_DIR)/final.def scripts/write_sdf.tcl flow/setup.tcl \
	    constraints/environment.sdc,\
	    rm -rf $(TIMED_SDF) && mkdir -p $(TIMED_SDF) || exit 1; \
	    for case in $(TIMED_CASES); do \
	        SDF_CORNER=$${case#*_} SDF_DEF=$(FLOW_DIR)/final.def SDF_SPEF=$(PARASITICS_DIR)/$$case.spef \
	            SDF_OUT=$(TIMED_SDF)/$$case.sdf $(SDF_RUN) scripts/write_sdf.tcl > $(TIMED_SDF)/$$case.log 2>&1 & \
	    done; \
	    status=0; \
	    for job in $$(jobs -p); do wait $$job || status=1; done; \
	    for case in $(TIMED_CASES); do \
	        test -s $(TIMED_SDF)/$$case.sdf || { tail -n 20 $(TIMED_SDF)/$$case.log; status=1; }; \
	    done; \
	    [ $$status -eq 0 ] || exit 1; \
	    sed -i -e "/^ .DATE /s/\".*\"/\"\"/" $(TIMED_SDF)/*.sdf || exit 1; \
	    cd $(TIMED_SDF) && sha256sum *.sdf > SHA256SUMS)

tester-sdf: $(TIMED_SDF)/SHA256SUMS
	@cat $<

# ---- Exemptions ---------------------------------------------------------------
# Checks on asynchronous inputs, from the netlist, each group held against the constraints
$(TIMED_DIR)/exemptions.tsv: $(TESTER_NETLIST) scripts/async_checks.py $(TIMED_SDC)
	@mkdir -p $(@D)
	python3 scripts/async_checks.py --netlist $(TESTER_NETLIST) --constraints $(TIMED_SDC) --out $@.part \
	    --table $(TIMED_DIR)/synchronisers.tsv
	@mv $@.part $@

# The same with the false hold paths of the crossings left out of the constraints: every data synchroniser fails.
tester-async-bad:
	@mkdir -p $(TIMED_DIR)/async_bad
	@grep -v '^set_false_path -hold -from \[get_clocks' constraints/crossings.sdc > $(TIMED_DIR)/async_bad/crossings.sdc
	@if python3 scripts/async_checks.py --netlist $(TESTER_NETLIST) \
	    --constraints $(TIMED_DIR)/async_bad/crossings.sdc constraints/ports.sdc \
	    --out $(TIMED_DIR)/async_bad/exemptions.tsv --table $(TIMED_DIR)/async_bad/synchronisers.tsv \
	    > $(TIMED_DIR)/async_bad/check.log 2>&1; then \
	    cat $(TIMED_DIR)/async_bad/check.log; echo "tester-async-bad: the list passed without the false paths"; exit 1; \
	fi
	@sed 's/^/bad: /' $(TIMED_DIR)/async_bad/check.log
	@echo "tester-async-bad: the list failed as it must"

# ---- Simulation copies --------------------------------------------------------
# The SRAMs' BIST-clock read, their check conditions and the exemptions, counted in a report beside each copy
$(TIMED_SIM_SDF)/%.sdf: $(TIMED_SDF)/SHA256SUMS $(TIMED_DIR)/exemptions.tsv scripts/sdf_sim.py
	@mkdir -p $(@D)
	python3 scripts/sdf_sim.py $(TIMED_SDF)/$*.sdf $@.part --models $(TIMED_SRAMS) \
	    --exemptions $(TIMED_DIR)/exemptions.tsv --report $(TIMED_SIM_SDF)/$*.txt
	@mv $@.part $@

# ---- Models -------------------------------------------------------------------
# The kit's cell and SRAM models with their specify blocks, read in place
# The MBIST restart asserts the core reset at a clk edge, and the registers it clears change at any phase of clk for
# about a period after it. The runs leave aside violations at those registers, and at clock gates that clock only
# them or registers without reset, for two core periods after each restart (test description, section 14.3).
$(TIMED_MODEL)/files.f: $(TESTER_NETLIST) $(TIMED_DIR)/exemptions.tsv tb/tester/tester_tb.sv scripts/timed_probe.py \
        scripts/restart_window.py
	@mkdir -p $(@D)
	python3 scripts/restart_window.py --netlist $(TESTER_NETLIST) --restart '$(TIMED_RESTART)' --out $(TIMED_WINDOWS) \
	    --probe $(@D)/restart_probe.sv
	@{ echo '`timescale 1ns / 1ps'; cat $(TESTER_NETLIST); } > $(@D)/netlist.v
	@{ echo '`timescale 1ns / 1ps'; \
	   for model in $(TIMED_SRAMS) $(dir $(firstword $(TIMED_SRAMS)))RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	       $(dir $(firstword $(TIMED_SRAMS)))RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do \
	       echo "\`include \"$$(basename $$model)\""; \
	   done; } > $(@D)/sram.v
	python3 scripts/timed_probe.py --netlist $(TESTER_NETLIST) --out $(@D)/crossing_probe.sv \
	    --crossings $(TIMED_DIR)/exemptions.tsv
	@{ echo "+define+RESTART_PROBE"; \
	   echo "+incdir+$(TIMED_KIT)/sg13g2_sram/verilog"; \
	   echo "$(dir $(TIMED_STDCELL))sg13g2_udp.v"; \
	   echo "$(TIMED_STDCELL)"; \
	   echo "$(abspath $(@D))/sram.v"; \
	   echo "$(abspath $(@D))/netlist.v"; \
	   echo "$(abspath $(@D))/restart_probe.sv"; \
	   echo "$(abspath tb/tester/tester_tb.sv)"; } > $@.part
	@{ cat $@.part; echo "$(abspath $(@D))/crossing_probe.sv"; } > $(@D)/files_crossing.f
	@mv $@.part $@

# ---- Runs ---------------------------------------------------------------------
# One run a file and case, TIMED_JOBS at once with one simulator thread each. The stem is CASE/FILE.
timed_case = $(word 1,$(subst /, ,$(1)))
timed_file = $(word 2,$(subst /, ,$(1)))

$(TIMED_RUNS)/%/run.log:
	@$(TIMED_RUN) $(TIMED_MODEL)/files.f $(TIMED_SIM_SDF)/$(call timed_case,$*).sdf \
	    $(call TIMED_VALUE,$(call timed_case,$*)) $(TESTER_SOURCE)/$(call timed_file,$*).vec $(@D) \
	    -- +settle=$(TIMED_SETTLE) > /dev/null || true
	@echo "$(call timed_case,$*) $$(tail -n 1 $@ 2>/dev/null || echo 'TIMED $(call timed_file,$*) FAIL no run log')"

# The macro test file takes ten times as long as any other, so its runs start first.
TIMED_ORDER    := macro_test $(filter-out macro_test,$(TESTER_FILES))

tester-timed-runs: $(foreach name,$(TIMED_ORDER),$(foreach case,$(TIMED_CASES),$(TIMED_RUNS)/$(case)/$(name)/run.log))

tester-timed: $(TIMED_MODEL)/files.f $(foreach case,$(TIMED_CASES),$(TIMED_SIM_SDF)/$(case).sdf)
	@rm -rf $(TIMED_RUNS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(TIMED_JOBS) tester-timed-runs; \
	echo "tester-timed: $$(( $$(date +%s) - start )) s for $(words $(TIMED_CASES)) cases of $(words $(TESTER_FILES)) files"
	@python3 scripts/timed_table.py --runs $(TIMED_RUNS) --cases $(TIMED_CASES) --files $(TESTER_FILES) \
	    --out $(TIMED_DIR)/timed.tsv

# ---- Annotation ---------------------------------------------------------------
# Each case's delay file against the netlist and the models, with the simulator's summary of its MBIST run of
# macro 3. The bad cases: one SRAM left out of the file, and the BIST-clock read left at the model's default.
TIMED_ANNOTATION = python3 scripts/check_annotation.py --netlist $(TESTER_NETLIST) \
                   --models $(TIMED_STDCELL) $(TIMED_SRAMS) --exemptions $(TIMED_DIR)/exemptions.tsv \
                   --defaults tb/tester/annotation_defaults.tsv --port-wires

tester-annotation:
	@set -o pipefail; failed=0; \
	for case in $(TIMED_CASES); do \
	    $(TIMED_ANNOTATION) --sdf $(TIMED_SIM_SDF)/$$case.sdf --summary $(TIMED_RUNS)/$$case/mbist_macro03/annotation.tsv \
	        --report $(TIMED_DIR)/annotation_$$case.txt | sed "s/^/$$case: /" || failed=1; \
	done; \
	exit $$failed

TIMED_BAD      := $(TIMED_DIR)/bad

tester-annotation-bad: $(TIMED_MODEL)/files.f $(TIMED_SIM_SDF)/plain_slow.sdf
	@mkdir -p $(TIMED_BAD)
	python3 scripts/sdf_drop_instance.py $(TIMED_SIM_SDF)/plain_slow.sdf $(TIMED_BAD)/dropped.sdf \
	    u_pf_rmw_3.u_ram.u_macro
	python3 scripts/sdf_sim.py $(TIMED_SDF)/plain_slow.sdf $(TIMED_BAD)/no_bist_read.sdf --models $(TIMED_SRAMS) \
	    --exemptions $(TIMED_DIR)/exemptions.tsv --report $(TIMED_BAD)/no_bist_read.txt --no-bist-read
	@failed=0; \
	for variant in dropped no_bist_read; do \
	    $(TIMED_RUN) $(TIMED_MODEL)/files.f $(TIMED_BAD)/$$variant.sdf max $(TESTER_SOURCE)/mbist_macro03.vec \
	        $(TIMED_BAD)/annotation_$$variant -- +settle=$(TIMED_SETTLE) > /dev/null; \
	    if $(TIMED_ANNOTATION) --sdf $(TIMED_BAD)/$$variant.sdf --summary $(TIMED_BAD)/annotation_$$variant/annotation.tsv \
	        --report $(TIMED_BAD)/annotation_$$variant.txt > $(TIMED_BAD)/annotation_$$variant.log 2>&1; then \
	        cat $(TIMED_BAD)/annotation_$$variant.log; echo "tester-annotation-bad: $$variant passed"; failed=1; \
	    else \
	        grep '^ANNOTATION' $(TIMED_BAD)/annotation_$$variant.log | sed "s/^/bad: /"; \
	    fi; \
	done; \
	[ $$failed -eq 0 ] && echo "tester-annotation-bad: both bad delay files failed as they must"; \
	exit $$failed

# ---- Crossings ----------------------------------------------------------------
# For each synchroniser that MBIST uses, and the core reset, a probed run of macro 3's file gives the first rising
# input and the edge after it. Two runs then start the core clock so that the input lands 20 ps ahead of the first
# stage's window and 20 ps behind it. Both must pass, with the output one capturing cycle apart. The judge must fail
# when each early run stands in for its late one.
TIMED_CROSSINGS := $(TIMED_DIR)/crossings
CROSSING_CASES  := filled_slow filled_fast

tester-crossings: $(TIMED_MODEL)/files.f $(foreach case,$(CROSSING_CASES),$(TIMED_SIM_SDF)/$(case).sdf)
	@rm -rf $(TIMED_CROSSINGS)
	@for case in $(CROSSING_CASES); do \
	    $(TIMED_RUN) $(TIMED_MODEL)/files_crossing.f $(TIMED_SIM_SDF)/$$case.sdf $(call TIMED_VALUE,$$case) \
	        $(TESTER_SOURCE)/mbist_macro03.vec $(TIMED_CROSSINGS)/$$case/probe timed_probe -- +settle=$(TIMED_SETTLE) \
	        > /dev/null & \
	done; wait
	@set -o pipefail; failed=0; \
	for case in $(CROSSING_CASES); do \
	    python3 scripts/crossings.py plan --probe $(TIMED_CROSSINGS)/$$case/probe/run.log \
	        --sdf $(TIMED_SDF)/$$case.sdf --exemptions $(TIMED_DIR)/exemptions.tsv \
	        --synchronisers $(TIMED_DIR)/synchronisers.tsv --settle $(TIMED_SETTLE) \
	        --out $(TIMED_CROSSINGS)/$$case/plan.tsv | sed "s/^/$$case: /" || failed=1; \
	done; \
	[ $$failed -eq 0 ] || exit 1
	@for case in $(CROSSING_CASES); do \
	    grep -v -e '^#' -e '^scope' $(TIMED_CROSSINGS)/$$case/plan.tsv | while IFS='	' read scope run start period rest; do \
	        echo "$(TIMED_RUN) $(TIMED_MODEL)/files_crossing.f $(TIMED_SIM_SDF)/$$case.sdf $(call TIMED_VALUE,$$case) \
	            $(TESTER_SOURCE)/mbist_macro03.vec $(TIMED_CROSSINGS)/$$case/$${scope}_$$run timed_probe \
	            -- +settle=$(TIMED_SETTLE) +clk_start=$$start +clk_period=$$period > /dev/null"; \
	    done; \
	done | xargs -P $(TIMED_JOBS) -I{} bash -c '{}' || true
	@failed=0; \
	for case in $(CROSSING_CASES); do \
	    python3 scripts/crossings.py judge --plan $(TIMED_CROSSINGS)/$$case/plan.tsv --runs $(TIMED_CROSSINGS)/$$case \
	        --settle $(TIMED_SETTLE) --out $(TIMED_CROSSINGS)/$$case/crossings.tsv | sed "s/^/$$case: /"; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	done; \
	exit $$failed
	@rm -rf $(TIMED_CROSSINGS)/doubled && mkdir -p $(TIMED_CROSSINGS)/doubled
	@for early in $(TIMED_CROSSINGS)/filled_slow/*_early; do \
	    scope=$$(basename $$early _early); \
	    ln -s $$(realpath $$early) $(TIMED_CROSSINGS)/doubled/$${scope}_early; \
	    ln -s $$(realpath $$early) $(TIMED_CROSSINGS)/doubled/$${scope}_late; \
	done
	@if python3 scripts/crossings.py judge --plan $(TIMED_CROSSINGS)/filled_slow/plan.tsv --runs $(TIMED_CROSSINGS)/doubled \
	    --settle $(TIMED_SETTLE) --out $(TIMED_CROSSINGS)/doubled.tsv > $(TIMED_CROSSINGS)/doubled.log; then \
	    cat $(TIMED_CROSSINGS)/doubled.log; echo "tester-crossings: the judge passed the early runs as late ones"; exit 1; \
	fi
	@sed 's/^/bad: early runs judged as late: /' $(TIMED_CROSSINGS)/doubled.log

# ---- Timing faults ------------------------------------------------------------
# Sized from a probed run of macro 3's file (slow corner, with fill) and of the chain flush (fast corner, with fill):
#   period  the core clock 0.1 ns below the need of the worst toggling input of a register or of macro 3's BIST
#           port: the report must name it
#   read    macro 3's read delay raised by its worst read register's slack plus 0.2 ns: the file must fail
#   race    one scan register's clock delayed so that its scan input's earliest change falls in the middle of its
#           check window: a row at that register and mismatches on the scan output of its chain, which is read
#           from the chain table of the layout
TIMED_RACE      := u_me_input.entry[78]$$_DFFE_PP_

tester-timed-bad: $(TIMED_MODEL)/files.f $(TIMED_SIM_SDF)/filled_slow.sdf $(TIMED_SIM_SDF)/filled_fast.sdf
	@rm -rf $(TIMED_BAD)/faults
	@mkdir -p $(TIMED_BAD)/faults
	python3 scripts/timed_probe.py --netlist $(TESTER_NETLIST) --out $(TIMED_BAD)/faults/clk_probe.sv --arrival clk \
	    --srams u_pf_rmw_3.u_ram.u_macro --restart '$(TIMED_RESTART)' $(TIMED_WINDOWS) $(TIMED_WINDOW)
	python3 scripts/timed_probe.py --netlist $(TESTER_NETLIST) --out $(TIMED_BAD)/faults/race_probe.sv --arrival clk \
	    --pins SCD --period 50 --only '$(TIMED_RACE)'
	@{ cat $(TIMED_MODEL)/files.f; echo $(abspath $(TIMED_BAD))/faults/clk_probe.sv; } > $(TIMED_BAD)/faults/clk.f
	@{ cat $(TIMED_MODEL)/files.f; echo $(abspath $(TIMED_BAD))/faults/race_probe.sv; } > $(TIMED_BAD)/faults/race.f
	@$(TIMED_RUN) $(TIMED_BAD)/faults/clk.f $(TIMED_SIM_SDF)/filled_slow.sdf max $(TESTER_SOURCE)/mbist_macro03.vec \
	    $(TIMED_BAD)/faults/clk_probe timed_probe -- +settle=$(TIMED_SETTLE) > /dev/null & \
	$(TIMED_RUN) $(TIMED_BAD)/faults/race.f $(TIMED_SIM_SDF)/filled_fast.sdf min $(TESTER_SOURCE)/chain_flush.vec \
	    $(TIMED_BAD)/faults/race_probe timed_probe -- +settle=$(TIMED_SETTLE) > /dev/null & \
	wait
	@set -e; cd $(TIMED_BAD)/faults; \
	python3 $(CURDIR)/scripts/timed_faults.py period --probe clk_probe/sim.log --sdf $(CURDIR)/$(TIMED_SIM_SDF)/filled_slow.sdf \
	    --exemptions $(CURDIR)/$(TIMED_DIR)/exemptions.tsv > period.tsv; \
	python3 $(CURDIR)/scripts/timed_faults.py read --probe clk_probe/sim.log --sdf $(CURDIR)/$(TIMED_SIM_SDF)/filled_slow.sdf \
	    --exemptions $(CURDIR)/$(TIMED_DIR)/exemptions.tsv --prefix u_pf_rmw_3.u_ram.rd_data --margin 0.2 > read.tsv; \
	python3 $(CURDIR)/scripts/timed_faults.py race --probe race_probe/sim.log --sdf $(CURDIR)/$(TIMED_SIM_SDF)/filled_fast.sdf \
	    --instance '$(TIMED_RACE)' > race.tsv; \
	cat period.tsv read.tsv race.tsv | sed 's/^/sized: /'
	@set -e; read endpoint pin late limit need cut < $(TIMED_BAD)/faults/period.tsv; \
	read reader rpin rlate rlimit slack delay < $(TIMED_BAD)/faults/read.tsv; \
	read racer qpin early start end raise < $(TIMED_BAD)/faults/race.tsv; \
	python3 scripts/sdf_sim.py $(TIMED_SDF)/filled_slow.sdf $(TIMED_BAD)/faults/read.sdf --models $(TIMED_SRAMS) \
	    --exemptions $(TIMED_DIR)/exemptions.tsv --report $(TIMED_BAD)/faults/read.txt \
	    --iopath-delay "u_pf_rmw_3.u_ram.u_macro/A_CLK/A_DOUT[*]:$$delay"; \
	python3 scripts/sdf_sim.py $(TIMED_SDF)/filled_fast.sdf $(TIMED_BAD)/faults/race.sdf --models $(TIMED_SRAMS) \
	    --exemptions $(TIMED_DIR)/exemptions.tsv --report $(TIMED_BAD)/faults/race.txt \
	    --wire-delay "$$racer.CLK:$$raise"; \
	{ $(TIMED_RUN) $(TIMED_MODEL)/files.f $(TIMED_SIM_SDF)/filled_slow.sdf max $(TESTER_SOURCE)/mbist_macro03.vec \
	    $(TIMED_BAD)/faults/period -- +settle=$(TIMED_SETTLE) +clk_period=$$cut > /dev/null & \
	  $(TIMED_RUN) $(TIMED_MODEL)/files.f $(TIMED_BAD)/faults/read.sdf max $(TESTER_SOURCE)/mbist_macro03.vec \
	    $(TIMED_BAD)/faults/read -- +settle=$(TIMED_SETTLE) > /dev/null & \
	  $(TIMED_RUN) $(TIMED_MODEL)/files.f $(TIMED_BAD)/faults/race.sdf min $(TESTER_SOURCE)/chain_flush.vec \
	    $(TIMED_BAD)/faults/race -- +settle=$(TIMED_SETTLE) > /dev/null & \
	  wait; } || true
	@set -e; failed=0; \
	read endpoint pin late limit need cut < $(TIMED_BAD)/faults/period.tsv; \
	read racer qpin early start end raise < $(TIMED_BAD)/faults/race.tsv; \
	chain=$$(awk -F'\t' -v name='$(TIMED_RACE)' '!/^#/ { gsub(/\\/, "", $$6) } $$6 == name { print $$1 }' $(TESTER_CHAINS)); \
	[ -n "$$chain" ] || { echo "tester-timed-bad: $(TIMED_RACE) is on no chain of $(TESTER_CHAINS)"; exit 1; }; \
	race_out="scan_out[$$chain]"; \
	if awk -F'\t' -v name="$$endpoint" '$$2 == name && $$4 == "setup" { found = 1 } END { exit !found }' \
	    $(TIMED_BAD)/faults/period/violations.tsv; then \
	    echo "bad: period $$cut ns: $$(tail -n 1 $(TIMED_BAD)/faults/period/run.log | cut -c1-160)"; \
	    echo "bad: setup row at $$endpoint: $$(grep -c -F "$$endpoint" $(TIMED_BAD)/faults/period/violations.tsv)"; \
	else echo "tester-timed-bad: the cut period left no setup row at $$endpoint"; failed=1; fi; \
	if grep -q '^TESTER mbist_macro03 FAIL [1-9][0-9]* mismatches' $(TIMED_BAD)/faults/read/run.log; then \
	    echo "bad: read +$$(cut -f6 $(TIMED_BAD)/faults/read.tsv) ns: $$(grep '^TESTER' $(TIMED_BAD)/faults/read/run.log)"; \
	else echo "tester-timed-bad: macro 3's file passed with its read delay raised"; failed=1; fi; \
	if awk -F'\t' -v name="$$racer" '$$2 == name && ($$4 == "hold" || $$4 == "setup") { found = 1 } END { exit !found }' \
	    $(TIMED_BAD)/faults/race/violations.tsv && \
	    grep '^mismatch: ' $(TIMED_BAD)/faults/race/run.log | grep -q -F " $$race_out:"; then \
	    echo "bad: race +$$raise ns: $$(grep '^TESTER' $(TIMED_BAD)/faults/race/run.log)"; \
	    echo "bad: $$(awk -F'\t' -v name="$$racer" '$$2 == name { print $$4 }' $(TIMED_BAD)/faults/race/violations.tsv \
	        | sort | uniq -c | tr '\n' ' ')row at $$racer and mismatches on $$race_out"; \
	else echo "tester-timed-bad: the race at $$racer left no hold row or no mismatch on $$race_out"; failed=1; fi; \
	if python3 scripts/timed_table.py --runs $(TIMED_BAD)/faults --cases filled_slow --files mbist_macro03 \
	    --out $(TIMED_BAD)/faults/table.tsv > $(TIMED_BAD)/faults/table.log; then \
	    echo "tester-timed-bad: the run table passed a missing run"; failed=1; \
	else echo "bad: $$(tail -n 1 $(TIMED_BAD)/faults/table.log)"; fi; \
	[ $$failed -eq 0 ] && echo "tester-timed-bad: the three timing faults failed as they must"; \
	exit $$failed

# ---- Restart window --------------------------------------------------------------
# Three violations after one restart: a listed gate inside the window, the same gate after it, and an MBIST engine
# register inside it. Only the first may be left aside.
tester-windows-bad:
	@if python3 scripts/timed_windows.py --violations tests/timed/restart_violations.tsv \
	    --windows tests/timed/restart_windows.tsv --log tests/timed/restart_run.log --length $(TIMED_WINDOW) \
	    > $(TIMED_DIR)/windows_bad.log 2>&1; then \
	    cat $(TIMED_DIR)/windows_bad.log; echo "tester-windows-bad: the window left every violation aside"; exit 1; \
	fi
	@grep -qx 'TIMED_WINDOWS FAIL 2 kept, 1 exempted' $(TIMED_DIR)/windows_bad.log || \
	    { cat $(TIMED_DIR)/windows_bad.log; echo "tester-windows-bad: the window judged another split"; exit 1; }
	@sed 's/^/bad: /' $(TIMED_DIR)/windows_bad.log
	@echo "tester-windows-bad: the window kept the two violations outside it"

# ---- Document tables ----------------------------------------------------------
# The tables of the test description's timed simulation section, from the last runs (generated files, committed).
# DOC_RUN names the run that made them.
DOC_RUN ?= the last build

.PHONY: doc-timed

doc-timed:
	python3 scripts/timed_doc.py --runs $(TIMED_DIR)/timed.tsv --synchronisers $(TIMED_DIR)/synchronisers.tsv \
	    --crossings $(TIMED_CROSSINGS)/filled_slow/crossings.tsv $(TIMED_CROSSINGS)/filled_fast/crossings.tsv \
	    --inputs $(MARGINS_DIR)/inputs.tsv --outputs $(MARGINS_DIR)/outputs.tsv --source "$(DOC_RUN)" \
	    > doc/generated/timed.rst.part
	@mv doc/generated/timed.rst.part doc/generated/timed.rst
	@{ echo ".. Generated by make doc-timed from make tester-margins ($(DOC_RUN)); do not edit."; \
	   sed -n '3,$$p' $(MARGINS_DIR)/margins.rst; } > doc/generated/tester_margins.rst
