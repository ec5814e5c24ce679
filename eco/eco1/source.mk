# ==============================================================================
# source.mk : patched sources and function checks of eco1
# ==============================================================================

# Included by the Makefile after tb/bench.mk. The RTL, model and bench of
# release 1.3 stay as they are, and the patches of eco1 are applied to a copy.

ECO1_DIR       := build/eco1
ECO1_CONFIG    := signoff/myrtle_vfi_eco1.toml
ECO1_PATCHES   := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED    := rtl tb model tests/cases
ECO1_PLUSARGS  := +test=saturate
ECO1_STAMP     := $(ECO1_DIR)/source.sha256
ECO1_BAD_DIR   := $(ECO1_DIR)/bench_bad

.PHONY: eco1-source eco1-model eco1-function eco1-ci eco1-bench-bad eco1-mutants eco1-mutants-bad

# ---- Patched copy ------------------------------------------------------------
# signoff reads the paths of a design description from the project's root, so
# the copy's description names build/eco1/... The bench opens tests/cases from
# the root, so its data stays there, and eco1-model shows that the patched
# model generates those cases unchanged.
ECO1_DESIGN = import json, sys; \
    root, plusargs = sys.argv[1] + "/", sys.argv[2:]; \
    design = json.load(open("design.json")); \
    bench = design["bench"]; \
    design.update({key: [root + name for name in design[key]] for key in ("files", "inc")}); \
    bench.update({key: [root + name for name in bench[key]] for key in ("files", "inc")}); \
    design["model"] = root + design["model"]; \
    bench["plusargs"] += [arg for arg in plusargs if arg not in bench["plusargs"]]; \
    json.dump(design, open(root + "design.json", "w"), indent=2)

# The copy is made again only when the content of its sources, the patches or
# this file changes. Patches must apply exactly, without fuzz.
eco1-source:
	@hash=$$( { find $(ECO1_COPIED) -type f -not -path '*/__pycache__/*' -print0 | sort -z | xargs -0 sha256sum; \
	            sha256sum design.json $(ECO1_PATCHES) eco/eco1/source.mk; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(ECO1_DIR)/design.json ] && [ "$$(cat $(ECO1_STAMP) 2>/dev/null)" = "$$hash" ]; then \
	    echo "eco1-source: inputs unchanged"; \
	    exit 0; \
	fi; \
	rm -rf $(ECO1_STAMP) $(addprefix $(ECO1_DIR)/,rtl tb model tests design.json); \
	mkdir -p $(ECO1_DIR)/tests && \
	cp -r rtl tb model $(ECO1_DIR)/ && \
	cp -r tests/cases $(ECO1_DIR)/tests/ && \
	find $(ECO1_DIR)/model -name __pycache__ -prune -exec rm -rf {} + || exit 1; \
	for patch in $(ECO1_PATCHES); do \
	    patch -p1 -F 0 --batch --no-backup-if-mismatch -d $(ECO1_DIR) -i $(CURDIR)/$$patch \
	        | sed "s|^|eco1-source: $$patch: |" ; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || { echo "eco1-source: $$patch does not apply"; exit 1; }; \
	done; \
	python3 -c '$(ECO1_DESIGN)' $(ECO1_DIR) $(ECO1_PLUSARGS) || exit 1; \
	echo "$$hash" > $(ECO1_STAMP); \
	echo "eco1-source: $(ECO1_DIR) holds the sources of release 1.4"

# The copy's design description, for targets that name it as a prerequisite
$(ECO1_DIR)/design.json: eco1-source ;

# ---- Model -------------------------------------------------------------------
eco1-model: eco1-source
	cd $(ECO1_DIR) && python3 model/gen_cases.py --check
	cd $(ECO1_DIR) && python3 -m pytest -q -p no:cacheprovider model

# ---- Sign-off function groups ------------------------------------------------
eco1-function: eco1-source
	signoff run $(ECO1_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(ECO1_DIR)/signoff_function

# Coverage and mutants are left to eco1-function, outside CI
eco1-ci: eco1-source
	signoff run $(ECO1_CONFIG) -j $(THREADS) --only lock,design,bench --out $(ECO1_DIR)/signoff_ci

# ---- Bench against release 1.3 -----------------------------------------------
# Run saturate of the patched bench on the wrapping counters of rtl/, which
# passes only when the bench fails. The flag counter is the first to pass 255,
# and its read after four more events finds it wrapped to 3.
ECO1_BAD_SOURCES = $(shell python3 -c 'import json; design = json.load(open("design.json")); \
                       print(" ".join(design["files"] + ["$(ECO1_DIR)/" + name for name in design["bench"]["files"]]))')
ECO1_BAD_SAYS  := APB: ERROR_COUNT at 106 count, 153 phase and 259 flag errors at 0x014 read 0x0003996a, \
                  expected 0x00ff996a
ECO1_BAD_LOG   := $(ECO1_BAD_DIR)/saturate.log

eco1-bench-bad: eco1-source
	$(if $(SIM_RUN),,$(error SIM_RUN, the simulator's command, is not set))
	@mkdir -p $(ECO1_BAD_DIR)
	@$(SIM_RUN) +define+FUNCTIONAL --timescale 1ns/1ps $(addprefix -v ,$(BENCH_MODELS)) $(ECO1_BAD_SOURCES) \
	    --top myrtle_vfi_tb +test=saturate $(BENCH_PERIOD) > $(ECO1_BAD_LOG) 2>&1; \
	last=$$(grep -v '^- ' $(ECO1_BAD_LOG) | tail -n 1); \
	if [ "$$last" != "BENCH FAIL" ]; then \
	    tail -n 20 $(ECO1_BAD_LOG); echo "eco1-bench-bad: the run ended on '$$last', not BENCH FAIL"; exit 1; \
	fi
	@grep -qF '$(ECO1_BAD_SAYS)' $(ECO1_BAD_LOG) || \
	    { grep -F 'APB:' $(ECO1_BAD_LOG) | head -n 5; echo "eco1-bench-bad: the bench failed for another reason"; exit 1; }
	@grep -E '(APB|OUT|WATCHDOG|RESET):|^test saturate' $(ECO1_BAD_LOG) | sed 's/^.*sv:[0-9]*: //; s/^/bad: /'
	@echo "eco1-bench-bad: the bench failed as it must"

# ---- Saturation compare mutants ----------------------------------------------
# The sign-off draw on the patched RTL holds no mutant of the three saturation
# compares, so these are made here by sed edits of a copy of the patched RTL,
# and run saturate must fail on each. The unmutated copy runs first and must
# pass. A run counts only once the bench has printed its verdict, so a mutant
# that does not compile, crashes or times out fails the check rather than
# counting as killed.
ECO1_MUTANT_DIR      := $(ECO1_DIR)/mutants
ECO1_MUTANT_EDITS    := eco/eco1/mutants/saturation.txt
ECO1_MUTANT_FILE     := rtl/apb_regs.sv

# Each run simulates on one thread and at most four run at once, so the check
# keeps to four threads whatever THREADS is.
ECO1_MUTANT_JOBS     := 4
ECO1_MUTANT_TIMEOUT  := 300
ECO1_MUTANT_NAMES     = $(shell awk '!/^#/ && NF { print $$1 }' $(ECO1_MUTANT_EDITS))
ECO1_MUTANT_RUNS      = $(addprefix eco1-mutant-run-,$(ECO1_MUTANT_NAMES))
ECO1_MUTANT_SOURCES   = $(patsubst rtl/%,$(ECO1_MUTANT_DIR)/$(1)/rtl/%,$(ECO1_BAD_SOURCES))

.PHONY: eco1-mutant-run-unmutated $(ECO1_MUTANT_RUNS)

# One run in its own folder. The edit must change exactly one line, and a
# mutant whose edit does not is left without a run.
eco1-mutant-run-unmutated $(ECO1_MUTANT_RUNS): eco1-mutant-run-%:
	@folder=$(ECO1_MUTANT_DIR)/$*; \
	rm -rf $$folder && mkdir -p $$folder && cp -r $(ECO1_DIR)/rtl $$folder/ || exit 1; \
	if [ "$*" != unmutated ]; then \
	    edit=$$(awk '$$1 == "$*" { sub(/^[^ \t]+[ \t]+/, ""); print }' $(ECO1_MUTANT_EDITS)); \
	    sed -i -e "$$edit" $$folder/$(ECO1_MUTANT_FILE); \
	    diff $(ECO1_DIR)/$(ECO1_MUTANT_FILE) $$folder/$(ECO1_MUTANT_FILE) > $$folder/edit.diff; \
	    [ "$$(grep -c '^>' $$folder/edit.diff)" -eq 1 ] || exit 0; \
	fi; \
	timeout $(ECO1_MUTANT_TIMEOUT) $(SIM_RUN) +define+FUNCTIONAL --timescale 1ns/1ps $(addprefix -v ,$(BENCH_MODELS)) \
	    $(call ECO1_MUTANT_SOURCES,$*) --top myrtle_vfi_tb +test=saturate $(BENCH_PERIOD) > $$folder/saturate.log 2>&1; \
	echo $$? > $$folder/exit_status

# Outcome of the run that the shell variable name gives: pass, fail or none,
# with a detail line. A failure is BENCH FAIL, a nonzero exit or any message
# with a source line.
define ECO1_MUTANT_OUTCOME
folder=$(ECO1_MUTANT_DIR)/$$name; \
changed=$$(grep -c '^>' $$folder/edit.diff 2>/dev/null); \
if [ "$$name" != unmutated ] && [ "$$changed" != 1 ]; then \
    outcome=none; \
    detail="not applied, the edit changes $${changed:-no} lines of $(ECO1_MUTANT_FILE), not one"; \
elif [ ! -f $$folder/exit_status ]; then \
    outcome=none; \
    detail="did not run"; \
else \
    status=$$(cat $$folder/exit_status); \
    last=$$(grep -v '^- ' $$folder/saturate.log | tail -n 1); \
    first=$$(grep -m 1 -E '\.sv:[0-9]+: ' $$folder/saturate.log | sed 's/^.*\.sv:[0-9]*: //'); \
    if [ "$$last" != "BENCH PASS" ] && [ "$$last" != "BENCH FAIL" ]; then \
        outcome=none; \
        detail="no verdict, exit $$status, last line '$$last'"; \
    elif [ "$$last" = "BENCH FAIL" ] || [ "$$status" -ne 0 ] || [ -n "$$first" ]; then \
        outcome=fail; \
        detail="$${first:-$$last, exit $$status}"; \
    else \
        outcome=pass; \
        detail=$$(grep -m 1 '^test saturate: ' $$folder/saturate.log); \
    fi; \
fi
endef

eco1-mutants: eco1-source
	$(if $(SIM_RUN),,$(error SIM_RUN, the simulator's command, is not set))
	$(if $(ECO1_MUTANT_NAMES),,$(error $(ECO1_MUTANT_EDITS) lists no mutant))
	$(if $(filter $(words $(ECO1_MUTANT_NAMES)),$(words $(sort $(ECO1_MUTANT_NAMES)))),,\
	    $(error $(ECO1_MUTANT_EDITS) names a mutant twice))
	@mkdir -p $(ECO1_MUTANT_DIR)
	@$(MAKE) --no-print-directory THREADS=1 eco1-mutant-run-unmutated
	@name=unmutated; \
	$(ECO1_MUTANT_OUTCOME); \
	printf 'eco1-mutants: %-18s %s: %s\n' unmutated "$$outcome" "$$detail"; \
	[ "$$outcome" = pass ] || { echo "ECO1_MUTANTS FAIL: the unmutated copy does not pass"; exit 1; }
	@$(MAKE) --no-print-directory -j $(ECO1_MUTANT_JOBS) THREADS=1 $(ECO1_MUTANT_RUNS) || \
	    echo "eco1-mutants: some runs could not start"
	@killed=0; \
	total=0; \
	for name in $(ECO1_MUTANT_NAMES); do \
	    $(ECO1_MUTANT_OUTCOME); \
	    case $$outcome in \
	        fail) result=killed; killed=$$((killed + 1)) ;; \
	        pass) result=survived ;; \
	        *)    result=failed ;; \
	    esac; \
	    total=$$((total + 1)); \
	    printf 'eco1-mutants: %-18s %s: %s\n' $$name $$result "$$detail"; \
	done; \
	if [ $$killed -eq $$total ]; then \
	    echo "ECO1_MUTANTS PASS: $$killed of $$total killed"; \
	else \
	    echo "ECO1_MUTANTS FAIL: $$killed of $$total killed"; \
	    exit 1; \
	fi

# The edits of saturation_bad.txt, which the check must reject: one that
# matches no line and one that changes no behaviour
ECO1_MUTANT_BAD_DIR  := $(ECO1_MUTANT_DIR)/bad
ECO1_MUTANT_BAD_LOG  := $(ECO1_MUTANT_DIR)/bad.log

eco1-mutants-bad: eco1-source
	@mkdir -p $(ECO1_MUTANT_DIR)
	@if $(MAKE) --no-print-directory eco1-mutants ECO1_MUTANT_EDITS=eco/eco1/mutants/saturation_bad.txt \
	        ECO1_MUTANT_DIR=$(ECO1_MUTANT_BAD_DIR) > $(ECO1_MUTANT_BAD_LOG) 2>&1; then \
	    cat $(ECO1_MUTANT_BAD_LOG); echo "eco1-mutants-bad: the check passed mutants it must reject"; exit 1; \
	fi
	@grep '^eco1-mutants: \|^ECO1_MUTANTS ' $(ECO1_MUTANT_BAD_LOG) | sed 's/^/bad: /'
	@grep -q '^eco1-mutants: count_unmatched  *failed: not applied' $(ECO1_MUTANT_BAD_LOG) && \
	 grep -q '^eco1-mutants: count_decimal  *survived: ' $(ECO1_MUTANT_BAD_LOG) && \
	 grep -q '^ECO1_MUTANTS FAIL: 0 of 2 killed' $(ECO1_MUTANT_BAD_LOG) || \
	    { echo "eco1-mutants-bad: the check failed for another reason"; exit 1; }
	@echo "eco1-mutants-bad: the check failed as it must"
