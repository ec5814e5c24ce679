# ==============================================================================
# bench.mk : top-level testbench builds and seed check
# ==============================================================================

# Included by the Makefile after tools/tools.mk. The bench is built in
# Verilator with the kit's cell and SRAM models.

BENCH_DIR      := build/bench
BENCH_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS   := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_SOURCES  := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
                      print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_PERIOD   := +period_ns=8.417
BENCH_TEST     := stalls
BENCH_SEEDS    := 1 2

# The C++ is compiled without optimization. One generated file holds most of
# the design, and at -O1 it alone takes several minutes, far longer than the
# short runs here.
BENCH_OPT      := -O0

.PHONY: bench-build bench-seeds bench-seeds-bad bench-seeds-sim

# ---- Verilator build ----------------------------------------------------------
$(BENCH_DIR)/obj/bench: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    --x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups $(THREADS) \
	    -j $(THREADS) -MAKEFLAGS "OPT_FAST=$(BENCH_OPT) OPT_GLOBAL=$(BENCH_OPT)" --top-module myrtle_vfi_tb --Mdir $(BENCH_DIR)/obj -o bench \
	    $(addprefix -v ,$(BENCH_MODELS)) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_DIR)/obj/bench

# ---- Seed check ---------------------------------------------------------------
# One random run at each of two seeds. Both must pass, and their stimulus
# signatures must differ. $(1) names the log folder, $(2) the seeds and $(3)
# the command of one run, with $$seed in it. Lines that the simulator itself
# prints after the bench's last line start with '- '.
define compare_seeds
	@mkdir -p $(1)
	@for seed in $(2); do \
	    $(3) > $(1)/seed_$$seed.log 2>&1; \
	    if [ "$$(grep -v '^- ' $(1)/seed_$$seed.log | tail -n 1)" != "BENCH PASS" ]; then \
	        echo "seed $$seed: run failed (see $(1)/seed_$$seed.log)"; exit 1; \
	    fi; \
	    grep -q '^stimulus signature: ' $(1)/seed_$$seed.log || \
	        { echo "seed $$seed: no stimulus signature in $(1)/seed_$$seed.log"; exit 1; }; \
	    echo "seed $$seed: $$(grep '^stimulus signature: ' $(1)/seed_$$seed.log)"; \
	done; \
	signatures=$$(for seed in $(2); do grep '^stimulus signature: ' $(1)/seed_$$seed.log; done | sort -u | wc -l); \
	if [ "$$signatures" -ne $(words $(2)) ]; then \
	    echo "seeds $(2): equal stimulus signatures"; exit 1; \
	fi; \
	echo "seeds $(2): stimulus signatures differ"
endef

bench-seeds: $(BENCH_DIR)/obj/bench
	$(call compare_seeds,$(BENCH_DIR)/seeds,$(BENCH_SEEDS),\
	    $(BENCH_DIR)/obj/bench +verilator+seed+1 +test=$(BENCH_TEST) +seed=$$seed $(BENCH_PERIOD))

# The same seed twice, which passes only when the comparison fails
bench-seeds-bad: $(BENCH_DIR)/obj/bench
	@if $(MAKE) --no-print-directory bench-seeds BENCH_SEEDS="1 1" BENCH_DIR=$(BENCH_DIR) \
	        > $(BENCH_DIR)/seeds_bad.log 2>&1; then \
	    cat $(BENCH_DIR)/seeds_bad.log; echo "bench-seeds-bad: the check passed one seed given twice"; exit 1; \
	fi
	@sed 's/^/bad: /' $(BENCH_DIR)/seeds_bad.log
	@grep -q '^seeds 1 1: equal stimulus signatures' $(BENCH_DIR)/seeds_bad.log || \
	    { echo "bench-seeds-bad: the check failed for another reason"; exit 1; }
	@echo "bench-seeds-bad: the check failed as it must"

# The same check in the project simulator
bench-seeds-sim:
	$(if $(SIM_RUN),,$(error SIM_RUN, the simulator's command, is not set))
	$(call compare_seeds,$(BENCH_DIR)/seeds_sim,$(BENCH_SEEDS),\
	    $(SIM_RUN) +define+FUNCTIONAL --timescale 1ns/1ps $(addprefix -v ,$(BENCH_MODELS)) $(BENCH_SOURCES) \
	    --top myrtle_vfi_tb +test=$(BENCH_TEST) +seed=$$seed $(BENCH_PERIOD))

# ==============================================================================
# Mutant proofs
# ==============================================================================

FORMAL_DIR     := build/formal
FORMAL_LIBERTY := $(BENCH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: formal-tap formal-tap-bad formal-mbist formal-mbist-bad formal-vote-width formal-vote-width-bad

# ---- TAP next state ------------------------------------------------------------
# The mutated compare is the one that Yosys lists for the UPDATE_DR item, so
# no internal cell name is written here. $(1) names the log, $(2) edits the
# mutation.
$(FORMAL_DIR)/tap_mutations.txt: rtl/jtag_tap.sv rtl/sync_bit.sv rtl/clock_gate.sv formal/tap_read.ys
	@mkdir -p $(FORMAL_DIR)
	yosys -q -p "read_liberty -lib $(FORMAL_LIBERTY); script formal/tap_read.ys; \
	    mutate -list 100000 -o $@ -module mutant" > $(FORMAL_DIR)/tap_list.log 2>&1 \
	    || { tail -n 20 $(FORMAL_DIR)/tap_list.log; rm -f $@; exit 1; }

define tap_proof
	@line=$$(grep -- '-mode inv -module mutant -cell [^ ]*_CMP0 -port B -portbit 2 .*jtag_tap.sv:59\.' \
	    $(FORMAL_DIR)/tap_mutations.txt | sed 's/ -src .*//; $(2)'); \
	if [ "$$(printf '%s\n' "$$line" | grep -c '^mutate ')" -ne 1 ]; then \
	    echo "$(1): expected one mutation of the UPDATE_DR compare, found: $$line"; exit 1; \
	fi; \
	echo "$(1): $$line"; \
	yosys -p "read_liberty -lib $(FORMAL_LIBERTY); script formal/tap_read.ys; $$line; script formal/tap_prove.ys" \
	    > $(FORMAL_DIR)/$(1).log 2>&1
endef

formal-tap: $(FORMAL_DIR)/tap_mutations.txt
	$(call tap_proof,tap,) || { grep -A6 'EQUIV_STATUS' $(FORMAL_DIR)/tap.log; exit 1; }
	@grep -A3 'EQUIV_STATUS' $(FORMAL_DIR)/tap.log | grep -E 'proven|Equivalence'

# The compare's output inverted instead, which the proof must reject
formal-tap-bad: $(FORMAL_DIR)/tap_mutations.txt
	@if $(MAKE) --no-print-directory formal-tap-run-bad > $(FORMAL_DIR)/tap_bad.out 2>&1; then \
	    echo "formal-tap-bad: the proof passed a mutant that changes the TAP"; exit 1; \
	fi
	@grep -q 'unproven \$$equiv cells' $(FORMAL_DIR)/tap_bad.log || \
	    { echo "formal-tap-bad: the proof failed for another reason"; tail -n 20 $(FORMAL_DIR)/tap_bad.log; exit 1; }
	@echo "formal-tap-bad: the proof failed as it must"

.PHONY: formal-tap-run-bad
formal-tap-run-bad:
	$(call tap_proof,tap_bad,s/-port B -portbit 2/-port Y -portbit 0/)

# ---- MBIST port register -------------------------------------------------------
formal-mbist:
	@mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/mbist_port_proof formal/mbist_port.sby proof > $(FORMAL_DIR)/mbist_port.log 2>&1 \
	    || { tail -n 20 $(FORMAL_DIR)/mbist_port.log; exit 1; }
	@grep -q 'DONE (PASS' $(FORMAL_DIR)/mbist_port.log || { echo "formal-mbist: no PASS"; exit 1; }
	@grep 'DONE' $(FORMAL_DIR)/mbist_port.log

# port_q tied to 1 instead, which the proof must reject
formal-mbist-bad:
	@mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/mbist_port_bad formal/mbist_port.sby bad > $(FORMAL_DIR)/mbist_port_bad.log 2>&1 \
	    || { tail -n 20 $(FORMAL_DIR)/mbist_port_bad.log; exit 1; }
	@grep -q 'DONE (FAIL' $(FORMAL_DIR)/mbist_port_bad.log || \
	    { echo "formal-mbist-bad: the proof did not fail"; exit 1; }
	@echo "formal-mbist-bad: the proof failed as it must"

# ---- Vote array run_width ------------------------------------------------------
formal-vote-width:
	@mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/vote_width_proof formal/vote_width.sby proof > $(FORMAL_DIR)/vote_width.log 2>&1 \
	    || { tail -n 20 $(FORMAL_DIR)/vote_width.log; exit 1; }
	@grep -q 'DONE (PASS' $(FORMAL_DIR)/vote_width.log || { echo "formal-vote-width: no PASS"; exit 1; }
	@grep 'DONE' $(FORMAL_DIR)/vote_width.log

# The copy also held equal to run_width in IDLE after a reset, which must fail
formal-vote-width-bad:
	@mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/vote_width_bad formal/vote_width.sby bad > $(FORMAL_DIR)/vote_width_bad.log 2>&1 \
	    || { tail -n 20 $(FORMAL_DIR)/vote_width_bad.log; exit 1; }
	@grep -q 'DONE (FAIL' $(FORMAL_DIR)/vote_width_bad.log || \
	    { echo "formal-vote-width-bad: the proof did not fail"; exit 1; }
	@grep -q 'failed assertion vote_width.idle_read' $(FORMAL_DIR)/vote_width_bad.log || \
	    { echo "formal-vote-width-bad: the proof failed for another reason"; exit 1; }
	@echo "formal-vote-width-bad: the proof failed as it must"
