# ==============================================================================
# dropin.mk : views against release 1.4 and the bad cases
# ==============================================================================

# DROPIN_VIEWS is the committed views by default. DROPIN_VIEWS=$(VIEWS_DIR) checks the last build before
# views-update. Both models are read at the point of the timing model check.
DROPIN_RELEASE ?= views/release_1.4
DROPIN_VIEWS   ?= views
DROPIN_DIR     := build/dropin
DROPIN_BAD     := $(DROPIN_DIR)/bad
DROPIN_RULES    = --slew $(MODEL_SLEW) --load $(MODEL_LOAD)

.PHONY: check-dropin check-dropin-bad

# ---- Check --------------------------------------------------------------------
check-dropin:
	@mkdir -p $(DROPIN_DIR)
	set -o pipefail; python3 scripts/check_dropin.py --release $(DROPIN_RELEASE) --views $(DROPIN_VIEWS) \
	    $(DROPIN_RULES) | tee $(DROPIN_DIR)/check_dropin.txt

# ---- Bad cases ----------------------------------------------------------------
# Copies of the release views made at run time: a plain copy, which must pass, out_valid moved 0.48 um along the
# east edge, the slow clk insertion made 0.2 ns late, and the slow clock-to-output arcs of out_valid made 0.15 ns
# late. Each bad copy must fail on its planted fault alone.
define DROPIN_BAD_CASE
if python3 scripts/check_dropin.py --release $(DROPIN_RELEASE) --views $(DROPIN_BAD)/$(1) $(DROPIN_RULES) \
    > $(DROPIN_BAD)/$(1).log 2>&1; then \
    echo "check-dropin-bad: the check passed $(1)"; exit 1; \
fi; \
if ! grep -Eq '$(2)' $(DROPIN_BAD)/$(1).log || ! grep -qx 'DROPIN FAIL ($(3) faults)' $(DROPIN_BAD)/$(1).log; then \
    grep '^FAIL' $(DROPIN_BAD)/$(1).log; echo "check-dropin-bad: $(1) failed for another reason"; exit 1; \
fi; \
grep -E '^(FAIL|DROPIN)' $(DROPIN_BAD)/$(1).log | sed 's/^/$(1): /'
endef

check-dropin-bad:
	@rm -rf $(DROPIN_BAD) && mkdir -p $(DROPIN_BAD)
	python3 tests/dropin/make_bad_views.py --release $(DROPIN_RELEASE) --out $(DROPIN_BAD)
	@python3 scripts/check_dropin.py --release $(DROPIN_RELEASE) --views $(DROPIN_BAD)/copy $(DROPIN_RULES) \
	    > $(DROPIN_BAD)/copy.log 2>&1 || { tail -n 20 $(DROPIN_BAD)/copy.log; echo "check-dropin-bad: the plain copy failed"; exit 1; }
	@grep -x 'DROPIN PASS (0 faults)' $(DROPIN_BAD)/copy.log | sed 's/^/copy: /'
	@$(call DROPIN_BAD_CASE,pin_moved,^FAIL pin out_valid moved by \(0. 0.48\) um,1)
	@$(call DROPIN_BAD_CASE,clock_late,^FAIL slow: clk (min|max)_tree (rise|fall) insertion moved by (199|200)\.[0-9] ps,4)
	@$(call DROPIN_BAD_CASE,output_late,^FAIL slow: out_valid (early|late)_rising (rise|fall) from clk moved by 150\.0 ps,4)
	@echo "check-dropin-bad: the check failed as it must"
