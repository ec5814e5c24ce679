# ==============================================================================
# macro.mk : SRAM test through the functional pins
# ==============================================================================

# Included by the Makefile after tools/tools.mk. MACRO_STAGE names the layout:
# final takes the routed netlist, any other stage a netlist written from its
# database.

MACRO_STAGE   ?= final
MACRO_CHAINS  ?= $(ROUTED_CHAINS)
MACRO_DIR     := $(BUILD_ROOT)/macro_test/$(MACRO_STAGE)
MACRO_FAULT   := u_pf_rmw_3.u_ram.u_macro:A_ADDR:4:0
MACRO_NETLIST := $(if $(filter final,$(MACRO_STAGE)),$(FLOW_DIR)/final.v,$(MACRO_DIR)/$(MACRO_STAGE).v)

.PHONY: macro-patterns macro-test macro-test-bad

# ---- Netlist of an earlier stage ----------------------------------------------
$(MACRO_DIR)/$(MACRO_STAGE).v: $(call stage_dir,$(MACRO_STAGE))/$(MACRO_STAGE).odb
	@mkdir -p $(MACRO_DIR)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_RUN) tb/scan/write_netlist.tcl > $(MACRO_DIR)/netlist.log 2>&1

# ---- Patterns -----------------------------------------------------------------
# A missing netlist or chain file fails in the recipe, with its name.
$(MACRO_DIR)/patterns/checks.hex: $(wildcard $(MACRO_NETLIST) $(MACRO_CHAINS)) scripts/macro_test_gen.py
	@for file in $(MACRO_NETLIST) $(MACRO_CHAINS); do \
	    test -f $$file || { echo "macro-patterns: $$file not found"; exit 1; }; \
	done
	@mkdir -p $(MACRO_DIR)/patterns
	python3 scripts/macro_test_gen.py --netlist $(MACRO_NETLIST) --chains $(MACRO_CHAINS) \
	    --out $(MACRO_DIR)/patterns --threads $(THREADS) > $(MACRO_DIR)/generate.log 2>&1 \
	    || { tail -n 30 $(MACRO_DIR)/generate.log; rm -f $@; exit 1; }
	@sed -n '/^patterns/,/^$$/p' $(MACRO_DIR)/patterns/summary.txt

macro-patterns: $(MACRO_DIR)/patterns/checks.hex

# ---- Simulation ---------------------------------------------------------------
macro-test: $(MACRO_DIR)/patterns/checks.hex
	$(if $(SIM_RUN),,$(error SIM_RUN, the simulator's command, is not set))
	tb/macro/prepare_sim.sh $(MACRO_NETLIST) $(MACRO_DIR)/patterns $(MACRO_DIR)/sim
	cd $(MACRO_DIR)/sim && $(SIM_RUN) -f files.f --top macro_test_tb > macro_test.log 2>&1 \
	    || { grep -E '^(MACRO_TEST|mismatch)' macro_test.log || tail -n 20 macro_test.log; exit 1; }
	@grep -E '^MACRO_TEST' $(MACRO_DIR)/sim/macro_test.log
	@grep -q '^MACRO_TEST PASS' $(MACRO_DIR)/sim/macro_test.log

# The same patterns on a copy of the netlist with one address pin of PF3 tied
# low. It passes only when that port fails, every other port passes, and the
# run fails.
macro-test-bad: $(MACRO_DIR)/patterns/checks.hex
	$(if $(SIM_RUN),,$(error SIM_RUN, the simulator's command, is not set))
	tb/macro/prepare_sim.sh $(MACRO_NETLIST) $(MACRO_DIR)/patterns $(MACRO_DIR)/bad $(MACRO_FAULT)
	@if ( cd $(MACRO_DIR)/bad && $(SIM_RUN) -f files.f --top macro_test_tb > macro_test.log 2>&1 ); then \
	    echo "macro-test-bad: the bench passed a macro with a tied address pin"; exit 1; \
	fi
	@grep -E '^(MACRO_TEST|mismatch)' $(MACRO_DIR)/bad/macro_test.log | sed 's/^/bad: /'
	@grep -q '^MACRO_TEST macro 3 port A: FAIL' $(MACRO_DIR)/bad/macro_test.log || \
	    { echo "macro-test-bad: macro 3 port A did not fail"; tail -n 20 $(MACRO_DIR)/bad/macro_test.log; exit 1; }
	@test "$$(grep -c '^MACRO_TEST macro .*: PASS' $(MACRO_DIR)/bad/macro_test.log)" -eq 19 || \
	    { echo "macro-test-bad: ports other than macro 3 port A failed"; exit 1; }
	@predicted=$$(awk -F'\t' '$$1 == 3 && $$2 == "A" && $$3 == "ADDR[4]" && $$4 == 0 { print $$5 }' \
	    $(MACRO_DIR)/patterns/faults.tsv); \
	seen=$$(sed -n 's/^MACRO_TEST macro 3 port A: FAIL \([0-9]*\) of .*/\1/p' $(MACRO_DIR)/bad/macro_test.log); \
	echo "macro-test-bad: $$seen bits failed, $${predicted:-no count} predicted by the fault simulation"; \
	test -n "$$seen" && test "$$seen" = "$$predicted"
	@echo "macro-test-bad: the bench failed as it must"
