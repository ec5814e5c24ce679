# ==============================================================================
# power.mk : SRAM activity count, macro power input and power table
# ==============================================================================

# Included by the Makefile after tb/bench.mk. The workload runs in the simulator with the port monitors of
# tb/power bound to every SRAM, and the count is priced with the macros' typical Liberty, the corner of the
# sign-off power analysis. RUN names a sign-off run folder (power/instances.tsv and report.json).

.PHONY: macro-count macro-power-toml macro-power-check macro-power-check-bad power-table

POWER_DIR        := build/power
RUN              ?= $(SIGNOFF_OUT)
RUN_NAME         ?= $(notdir $(RUN))
POWER_NETLIST    ?= $(FLOW_DIR)/final.v
MACRO_COUNT      := $(POWER_DIR)/macro_count.tsv
MACRO_POWER_TOML := signoff/macro_power.toml
SRAM_LIBERTY     := $(BENCH_KIT)/sg13g2_sram/lib
CELL_LIBERTY     := $(BENCH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBERTY    := $(SRAM_LIBERTY)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                    $(SRAM_LIBERTY)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
RUN_INPUTS        = --table $(RUN)/power/instances.tsv --report $(RUN)/report.json --macro-mw $(MACRO_POWER_TOML)

# ---- Workload count -------------------------------------------------------------
macro-count: THREADS := 2
macro-count:
	$(if $(SIM_RUN),,$(error SIM_RUN, the simulator's command, is not set))
	@mkdir -p $(POWER_DIR)
	$(SIM_RUN) +define+FUNCTIONAL --timescale 1ns/1ps $(addprefix -v ,$(BENCH_MODELS)) $(BENCH_SOURCES) \
	    tb/power/macro_monitor.sv --top myrtle_vfi_tb $(BENCH_PERIOD) +test=workload > $(POWER_DIR)/workload.log 2>&1 \
	    || { tail -n 20 $(POWER_DIR)/workload.log; exit 1; }
	python3 scripts/macro_count.py $(POWER_DIR)/workload.log $(addprefix --liberty ,$(MACRO_LIBERTY)) \
	    -o $(MACRO_COUNT)

# ---- Macro power input ----------------------------------------------------------
# A run's table never holds macro_mw, which sign-off adds to its figures alone, so any run serves. The values in
# force are printed beside the new ones.
macro-power-toml:
	python3 scripts/macro_power.py --count $(MACRO_COUNT) --table $(RUN)/power/instances.tsv \
	    --in-effect $(MACRO_POWER_TOML) --run $(RUN_NAME) -o $(MACRO_POWER_TOML)
	@cat $(MACRO_POWER_TOML)

# ---- Own check ------------------------------------------------------------------
macro-power-check:
	python3 scripts/check_macro_power.py --count $(MACRO_COUNT) $(RUN_INPUTS)

# The count with one PF bank's power raised as tests/power/scaled_energy.tsv gives. It passes only when the check
# passes on the count as it is and fails on the edited one for that bank's cell.
macro-power-check-bad:
	@mkdir -p $(POWER_DIR)
	@awk -F'\t' -v OFS='\t' 'FNR == NR { if (!/^#/ && $$1 != "instance") factor[$$1 SUBSEP $$2] = $$3; next } \
	    /^#/ { print; next } !seen++ { for (i = 1; i <= NF; i++) column[i] = $$i; print; next } \
	    { for (i = 1; i <= NF; i++) if (($$1 SUBSEP column[i]) in factor) { $$i = sprintf("%.6f", \
	      $$i * factor[$$1 SUBSEP column[i]]); edited++ } print } \
	    END { if (edited != 1) exit 1 }' tests/power/scaled_energy.tsv $(MACRO_COUNT) \
	    > $(POWER_DIR)/macro_count_bad.tsv || { echo "macro-power-check-bad: the edit did not apply once"; exit 1; }
	@python3 scripts/check_macro_power.py --count $(MACRO_COUNT) $(RUN_INPUTS) > $(POWER_DIR)/check_good.txt 2>&1 \
	    || { cat $(POWER_DIR)/check_good.txt; echo "macro-power-check-bad: the check fails on the count as it is"; \
	         exit 1; }
	@if python3 scripts/check_macro_power.py --count $(POWER_DIR)/macro_count_bad.tsv $(RUN_INPUTS) \
	    > $(POWER_DIR)/check_bad.txt 2>&1; then \
	    cat $(POWER_DIR)/check_bad.txt; echo "macro-power-check-bad: the check passed a scaled count"; exit 1; \
	fi
	@grep -q '^MACRO_POWER FAIL: RM_IHPSG13_1P_512x64_c2_bm_bist off by' $(POWER_DIR)/check_bad.txt || \
	    { cat $(POWER_DIR)/check_bad.txt; echo "macro-power-check-bad: the check failed for another reason"; exit 1; }
	@grep -E '^(RM_|MACRO_POWER)' $(POWER_DIR)/check_bad.txt | sed 's/^/bad: /'
	@echo "macro-power-check-bad: the check failed as it must"

# ---- Power table ----------------------------------------------------------------
power-table:
	python3 scripts/power_table.py $(RUN_INPUTS) --count $(MACRO_COUNT) --netlist $(POWER_NETLIST) \
	    --liberty $(CELL_LIBERTY) --run $(RUN_NAME) -o doc/generated/power_table_$(RUN_NAME).rst
