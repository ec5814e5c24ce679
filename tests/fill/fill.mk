# ==============================================================================
# fill.mk : density table, fill layer check and its bad case
# ==============================================================================

# Included by the Makefile. The table and the check read the GDS of the routed layout. The bad case builds its
# own small GDS and needs no build.

.PHONY: density-table fill-layers fill-layers-bad

DENSITY_THREADS := 4
FILL_BAD        := $(FLOW_DIR)/fill_bad

# ---- Density table ------------------------------------------------------------
density-table: $(call built,$(FLOW_DIR)/final.gds)
	@mkdir -p $(REPORTS)
	$(PYTHON_EXE) scripts/density_table.py --gds $(FLOW_DIR)/final.gds --def $(FLOW_DIR)/final.def \
	    --threads $(DENSITY_THREADS) --tsv $(REPORTS)/density.tsv --rst $(REPORTS)/density.rst

# ---- Fill layers --------------------------------------------------------------
fill-layers: $(call built,$(FLOW_DIR)/final.gds)
	$(PYTHON_EXE) scripts/check_fill_layers.py $(FLOW_DIR)/final.gds

# The check on a small GDS, first clean and then with one TopMetal2 rectangle and one Metal3 no-fill marker. It
# passes only when the clean copy passes and the other fails on exactly these two.
fill-layers-bad:
	@mkdir -p $(FILL_BAD)
	$(PYTHON_EXE) tests/fill/plant_fill_faults.py --clean $(FILL_BAD)/clean.gds --bad $(FILL_BAD)/bad.gds
	@$(PYTHON_EXE) scripts/check_fill_layers.py $(FILL_BAD)/clean.gds > $(FILL_BAD)/clean.log 2>&1 || \
	    { cat $(FILL_BAD)/clean.log; echo "fill-layers-bad: the check failed the clean copy"; exit 1; }
	@status=0; $(PYTHON_EXE) scripts/check_fill_layers.py $(FILL_BAD)/bad.gds > $(FILL_BAD)/bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	    cat $(FILL_BAD)/bad.log; echo "fill-layers-bad: the check ended with $$status, not with its findings"; exit 1; \
	fi
	@grep -q '^FAIL  TopMetal2  *134/0 ' $(FILL_BAD)/bad.log && \
	    grep -q '^FAIL  no-fill marker  *30/23 ' $(FILL_BAD)/bad.log && \
	    grep -q '^CHECK_FILL_LAYERS fail: 2 findings' $(FILL_BAD)/bad.log || \
	    { cat $(FILL_BAD)/bad.log; echo "fill-layers-bad: the planted shapes were not both reported"; exit 1; }
	@grep -E '^(FAIL|CHECK_FILL_LAYERS)' $(FILL_BAD)/bad.log | sed 's/^/bad: /'
	@echo "fill-layers-bad: the check failed as it must"

# ---- Pictures -----------------------------------------------------------------
# The committed pictures of the fill (generated files) from the routed GDS
.PHONY: doc-fill-pictures
doc-fill-pictures: $(call built,$(FLOW_DIR)/final.gds)
	$(PYTHON_EXE) scripts/fill_picture.py $(FLOW_DIR)/final.gds $(REPORTS)/fill_die.png $(REPORTS)/fill_detail.png
	convert $(REPORTS)/fill_die.png -colors 64 doc/fill_die.png
	convert $(REPORTS)/fill_detail.png -colors 64 doc/fill_detail.png
