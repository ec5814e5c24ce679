# ==============================================================================
# spares.mk : spare cell report and its bad case
# ==============================================================================

# Included by the Makefile, which sets SPARE_GROUPS and SPARE_REACH (um). SPARE_STAGE names the layout that is
# read: the routed one by default, or spares to see the groups before the clock tree. A metal fix's mapping names
# the spares it takes into use, whose pins are held to the mapped nets instead of the ties.

SPARE_STAGE   ?= final
SPARE_LAYOUT   = $(call stage_dir,$(SPARE_STAGE))/$(SPARE_STAGE)
SPARE_DEF      = $(SPARE_LAYOUT).def
SPARE_BAD     := $(FLOW_DIR)/spare_bad
SPARE_USED     = $(if $(LAYOUT_TAG),eco/$(LAYOUT_TAG)/mapping.tsv)
SPARE_RULES    = --groups $(SPARE_GROUPS) --reach $(SPARE_REACH)$(if $(SPARE_USED), --used $(SPARE_USED))

.PHONY: spare-report spare-report-bad fault-spare-group

# ---- Report -------------------------------------------------------------------
spare-report: $(call built,$(SPARE_LAYOUT).odb)
	$(if $(SPARE_GROUPS),,$(error SPARE_GROUPS, the number of spare groups, is not set))
	$(if $(SPARE_REACH),,$(error SPARE_REACH, the spare reach in um, is not set))
	@mkdir -p $(REPORTS)
	python3 scripts/spare_report.py --def $(SPARE_DEF) $(SPARE_RULES) --out $(REPORTS)/spare_report.txt

# The same report on a copy without the group nearest to the most logic cells. It passes only when the group
# count fails.
spare-report-bad: $(call built,$(SPARE_LAYOUT).odb)
	$(if $(SPARE_GROUPS),,$(error SPARE_GROUPS, the number of spare groups, is not set))
	$(if $(SPARE_REACH),,$(error SPARE_REACH, the spare reach in um, is not set))
	@mkdir -p $(SPARE_BAD)
	python3 tests/spares/remove_group.py --def $(SPARE_DEF) --out $(SPARE_BAD)/$(SPARE_STAGE).def
	@if python3 scripts/spare_report.py --def $(SPARE_BAD)/$(SPARE_STAGE).def $(SPARE_RULES) \
	    > $(SPARE_BAD)/spare_report.log 2>&1; then \
	    echo "spare-report-bad: the report passed a layout without one group"; exit 1; \
	fi
	@grep -q '^FAIL groups' $(SPARE_BAD)/spare_report.log || \
	    { echo "spare-report-bad: the report failed for another reason"; tail -n 20 $(SPARE_BAD)/spare_report.log; exit 1; }
	@grep -E '^(FAIL|SPARE_REPORT)' $(SPARE_BAD)/spare_report.log | sed 's/^/bad: /'
	@rm -f $(SPARE_BAD)/$(SPARE_STAGE).def
	@echo "spare-report-bad: the report failed as it must"

# ---- Planted fault ------------------------------------------------------------
# The busiest spare group removed from the routed DEF
fault-spare-group:
	python3 tests/spares/remove_group.py --def $(FLOW_DIR)/final.def --out $(FLOW_DIR)/final.def.fault
	mv $(FLOW_DIR)/final.def.fault $(FLOW_DIR)/final.def
