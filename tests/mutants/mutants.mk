# ==============================================================================
# mutants.mk : the project's own mutants, each run on one bench case
# ==============================================================================

# Included by the Makefile after tb/bench.mk. The sign-off command draws its own
# mutants, and its draw does not reach some logic: the three saturation
# compares of ERROR_COUNT, for one. Each list in tests/mutants names the RTL
# file it edits (@file) and the bench case that must fail on each mutant
# (@test), then one mutant a line: a name and a sed edit that must change
# exactly one line. The unmutated copy runs first and must pass. A run counts
# only once the bench has printed its verdict, so a mutant that does not
# compile, crashes or times out fails the check rather than counting as killed.

.PHONY: own-mutants own-mutants-bad

MUTANT_LISTS    ?= $(filter-out %_bad.txt,$(sort $(wildcard tests/mutants/*.txt)))
MUTANT_DIR      ?= build/mutants
MUTANT_BAD_DIR  := build/mutants_bad

# Each run simulates on one thread and at most four run at once, so the check
# keeps to four threads whatever THREADS is.
MUTANT_JOBS     := 4
MUTANT_TIMEOUT  := 300
MUTANT_SOURCES   = $(shell python3 -c 'import json; design = json.load(open("design.json")); \
                       print(" ".join(design["files"] + design["bench"]["files"]))')

# One list: $(1) the list, $(2) its folder. Runs go through make -j, one rule a mutant, in a make file written
# for the list.
define MUTANT_LIST_RUN
list=$(1); folder=$(2); \
file=$$(awk '$$1 == "@file" { print $$2 }' $$list); \
test=$$(awk '$$1 == "@test" { print $$2 }' $$list); \
[ -n "$$file" ] && [ -f "$$file" ] && [ -n "$$test" ] || { echo "own-mutants: $$list names no file or no test"; exit 1; }; \
names=$$(awk '!/^#/ && !/^@/ && NF { print $$1 }' $$list); \
[ -n "$$names" ] || { echo "own-mutants: $$list lists no mutant"; exit 1; }; \
[ "$$(echo $$names | tr ' ' '\n' | sort | uniq -d)" = "" ] || { echo "own-mutants: $$list names a mutant twice"; exit 1; }; \
rm -rf $$folder && mkdir -p $$folder || exit 1; \
{ echo "all: $$(for name in unmutated $$names; do printf '%s ' $$folder/$$name/exit_status; done)"; \
  for name in unmutated $$names; do \
      echo "$$folder/$$name/exit_status:"; \
      printf '\t@sh %s %s %s %s %s\n' $(CURDIR)/tests/mutants/run_one.sh $$list $$name $$folder/$$name $$test; \
  done; } > $$folder/runs.mk; \
MUTANT_SIM="$(SIM_RUN) +define+FUNCTIONAL --timescale 1ns/1ps $(addprefix -v ,$(BENCH_MODELS)) --top myrtle_vfi_tb $(BENCH_PERIOD)" \
MUTANT_SOURCES="$(MUTANT_SOURCES)" MUTANT_FILE=$$file MUTANT_TIMEOUT=$(MUTANT_TIMEOUT) \
    $(MAKE) --no-print-directory -s -j $(MUTANT_JOBS) -f $$folder/runs.mk all || echo "own-mutants: some runs could not start"; \
python3 tests/mutants/verdict.py $$list $$folder
endef

own-mutants:
	$(if $(SIM_RUN),,$(error SIM_RUN, the simulator's command, is not set))
	$(if $(MUTANT_LISTS),,$(error tests/mutants holds no list))
	@failed=0; \
	for list in $(MUTANT_LISTS); do \
	    ( $(call MUTANT_LIST_RUN,$$list,$(MUTANT_DIR)/$$(basename $$list .txt)) ) || failed=1; \
	done; \
	exit $$failed

# The lists ending in _bad.txt, which the check must reject: an edit that matches no line and one that changes no
# behaviour. Each such list must fail with the outcome its '@expect' lines give.
own-mutants-bad:
	@mkdir -p $(MUTANT_BAD_DIR)
	@failed=0; \
	for list in $(sort $(wildcard tests/mutants/*_bad.txt)); do \
	    folder=$(MUTANT_BAD_DIR)/$$(basename $$list .txt); \
	    if ( $(call MUTANT_LIST_RUN,$$list,$$folder) ) > $$folder.log 2>&1; then \
	        cat $$folder.log; echo "own-mutants-bad: $$list passed, and must fail"; failed=1; continue; \
	    fi; \
	    sed 's/^/bad: /' $$folder.log; \
	    python3 tests/mutants/verdict.py --expect $$list $$folder > /dev/null || \
	        { echo "own-mutants-bad: $$list failed for another reason"; failed=1; continue; }; \
	    echo "own-mutants-bad: $$list failed as it must"; \
	done; \
	exit $$failed
