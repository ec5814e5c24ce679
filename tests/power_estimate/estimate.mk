# ==============================================================================
# estimate.mk : workload power estimate of a layout stage
# ==============================================================================

# Included by the Makefile after tb/bench.mk. STAGE names the database (placed, cts or final). The stage's netlist
# runs the workload without delays, and its net activity is read by a router session on the same database, through
# named pipes, so no dump is kept. POWER_COUNTED names a table of counted macro power (instance, counted_mw), and
# POWER_SIGNOFF a sign-off run folder to compare with.
STAGE          ?= placed
ESTIMATE_DIR       = $(BUILD_ROOT)/power_estimate/$(STAGE)
POWER_DB        = $(call stage_dir,$(STAGE))/$(STAGE).odb
POWER_SCOPE    := activity_top/bench/dut
POWER_BENCH    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
                  tests/power_estimate/activity_top.sv
POWER_COUNTED  ?=
POWER_SIGNOFF  ?=
POWER_TIMEOUT  := 3600

.PHONY: power-estimate power-estimate-bad

power-estimate:
	@case "$(STAGE)" in placed|cts|final) ;; *) echo "power-estimate: STAGE is placed, cts or final"; exit 1;; esac
	@test -f $(POWER_DB) || { echo "power-estimate: $(POWER_DB) not built"; exit 1; }
	@rm -rf $(ESTIMATE_DIR) && mkdir -p $(ESTIMATE_DIR)
	POWER_DB=$(POWER_DB) POWER_NETLIST=$(ESTIMATE_DIR)/netlist.v POWER_PINS=$(ESTIMATE_DIR)/pins.tsv \
	    $(POWER_PNR_RUN) scripts/power_netlist.tcl > $(ESTIMATE_DIR)/netlist.log 2>&1 \
	    || { tail -n 20 $(ESTIMATE_DIR)/netlist.log; exit 1; }
	@mkfifo $(ESTIMATE_DIR)/nets.vcd $(ESTIMATE_DIR)/pins.vcd
	@echo "power-estimate: workload on the $(STAGE) netlist, log in $(ESTIMATE_DIR)"
	@start=$$(date +%s); \
	timeout $(POWER_TIMEOUT) $(POWER_SIM) $(ESTIMATE_DIR)/sim.log $(ESTIMATE_DIR)/netlist.v \
	    $(addprefix -v ,$(BENCH_MODELS)) $(POWER_BENCH) +test=workload $(BENCH_PERIOD) \
	    +activity_dump=$(ESTIMATE_DIR)/nets.vcd & simulation=$$!; \
	timeout $(POWER_TIMEOUT) python3 scripts/vcd_pins.py $(ESTIMATE_DIR)/pins.tsv $(POWER_SCOPE) $(ESTIMATE_DIR)/nets.vcd \
	    $(ESTIMATE_DIR)/pins.vcd --summary $(ESTIMATE_DIR)/dump.txt & rename=$$!; \
	POWER_STAGE=$(STAGE) POWER_DB=$(POWER_DB) POWER_SPEF=$(FLOW_DIR)/final.spef POWER_SCOPE=$(POWER_SCOPE) \
	    POWER_DUMP=$(ESTIMATE_DIR)/pins.vcd POWER_OUT=$(ESTIMATE_DIR) \
	    timeout $(POWER_TIMEOUT) $(POWER_PNR_RUN) scripts/flow_power.tcl > $(ESTIMATE_DIR)/power.log 2>&1 & power=$$!; \
	status=0; \
	wait $$simulation || { echo "power-estimate: the workload run failed"; tail -n 20 $(ESTIMATE_DIR)/sim.log; \
	    kill $$rename $$power 2> /dev/null; status=1; }; \
	wait $$rename || { echo "power-estimate: the dump was not renamed onto pins"; kill $$power 2> /dev/null; status=1; }; \
	wait $$power || { echo "power-estimate: the power session failed"; tail -n 20 $(ESTIMATE_DIR)/power.log; status=1; }; \
	rm -f $(ESTIMATE_DIR)/nets.vcd $(ESTIMATE_DIR)/pins.vcd; \
	[ $$status -eq 0 ] || exit 1; \
	$(LOG_CHECK) $(ESTIMATE_DIR)/power.log || exit 1; \
	grep -q '^BENCH PASS' $(ESTIMATE_DIR)/sim.log || { echo "power-estimate: no BENCH PASS in the workload run"; exit 1; }; \
	grep -E '^FIGURE field_cycles' $(ESTIMATE_DIR)/sim.log; \
	echo "power-estimate: $$(( $$(date +%s) - start )) s"
	python3 scripts/power_report.py $(ESTIMATE_DIR) --stage $(STAGE) \
	    $(if $(POWER_COUNTED),--counted $(POWER_COUNTED)) $(if $(POWER_SIGNOFF),--signoff $(POWER_SIGNOFF))

# A counted table with one macro left out, made from the stage's own booked figures. The report must refuse it.
power-estimate-bad:
	@test -f $(ESTIMATE_DIR)/report.txt || { echo "power-estimate-bad: run power-estimate STAGE=$(STAGE) first"; exit 1; }
	@printf 'instance\tcounted_mw\n' > $(ESTIMATE_DIR)/counted_bad.tsv
	@awk 'NR > 1' $(ESTIMATE_DIR)/macros.txt | sed 's/ .*/\t1.0/' >> $(ESTIMATE_DIR)/counted_bad.tsv
	@if python3 scripts/power_report.py $(ESTIMATE_DIR) --stage $(STAGE) --counted $(ESTIMATE_DIR)/counted_bad.tsv \
	    > $(ESTIMATE_DIR)/bad.log 2>&1; then \
	    echo "power-estimate-bad: the report took a counted table without $$(head -n 1 $(ESTIMATE_DIR)/macros.txt)"; \
	    exit 1; \
	fi
	@grep '^FAIL' $(ESTIMATE_DIR)/bad.log | sed 's/^/bad: /'
	@grep -q 'macros without a figure' $(ESTIMATE_DIR)/bad.log || \
	    { echo "power-estimate-bad: the report failed for another reason"; exit 1; }
	@echo "power-estimate-bad: the report failed as it must"
