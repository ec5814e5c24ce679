# ==============================================================================
# gds_xor.mk : eco1 GDS against release 1.3, and its bad cases
# ==============================================================================

# Included by the Makefile. Only Metal2 to Metal5 and Via1 to Via4 may differ. The frozen check of the sign-off
# command covers TopVia1, TopMetal1 and the placement, and this XOR holds Metal1, the Activ and GatPoly fill of the
# GDS step and every other layer.

.PHONY: eco1-xor eco1-xor-bad

XOR_REF     ?= $(BASE_FLOW)/final.gds
XOR_NEW     ?= build/eco1/flow/final.gds
XOR_DIR     ?= build/eco1/xor
XOR_BAD     := $(XOR_DIR)/bad
XOR_THREADS := 4
XOR_RUN      = $(PYTHON_EXE) scripts/gds_xor.py --threads $(XOR_THREADS)

# ---- eco1 against release 1.3 -------------------------------------------------
eco1-xor: $(call built,$(XOR_REF) $(XOR_NEW))
	@mkdir -p $(XOR_DIR)
	$(XOR_RUN) $(XOR_REF) $(XOR_NEW) $(TOP) --tsv $(XOR_DIR)/xor.tsv --report $(XOR_DIR)/xor.txt

# ---- Bad cases ----------------------------------------------------------------
# Two copies of the changed GDS, one with a Metal1 drawing shape moved 0.5 um and one with an Activ fill shape
# removed, each compared with the GDS it was copied from. The unchanged GDS against itself must pass, and each copy
# must fail on its own layer alone.
eco1-xor-bad: $(call built,$(XOR_NEW))
	@mkdir -p $(XOR_BAD)
	$(PYTHON_EXE) tests/gds_xor/plant_xor_faults.py --changed $(XOR_NEW) --top $(TOP) \
	    --moved $(XOR_BAD)/metal1_moved.gds --removed $(XOR_BAD)/activ_fill_removed.gds
	@$(XOR_RUN) $(XOR_NEW) $(XOR_NEW) $(TOP) --tsv $(XOR_BAD)/clean.tsv > $(XOR_BAD)/clean.log 2>&1 || \
	    { cat $(XOR_BAD)/clean.log; echo "eco1-xor-bad: the XOR failed the unchanged GDS"; exit 1; }
	@grep '^GDS_XOR' $(XOR_BAD)/clean.log | sed 's/^/clean: /'
	@for case in metal1_moved:Metal1.drawing activ_fill_removed:Activ.filler; do \
	    name=$${case%%:*}; layer=$${case#*:}; log=$(XOR_BAD)/$$name.log; \
	    status=0; \
	    $(XOR_RUN) $(XOR_NEW) $(XOR_BAD)/$$name.gds $(TOP) --tsv $(XOR_BAD)/$$name.tsv > $$log 2>&1 || status=$$?; \
	    if [ $$status -ne 1 ]; then \
	        cat $$log; echo "eco1-xor-bad: $$name ended with $$status, not with its findings"; exit 1; \
	    fi; \
	    if [ "$$(grep -c '^FAIL ' $$log)" -ne 1 ] || ! grep -q "^FAIL  $$layer " $$log; then \
	        cat $$log; echo "eco1-xor-bad: $$name was not reported on $$layer alone"; exit 1; \
	    fi; \
	    grep '^GDS_XOR' $$log | sed "s/^/$$name: /"; \
	done
	@rm -f $(XOR_BAD)/*.gds
	@echo "eco1-xor-bad: the XOR failed as it must"
