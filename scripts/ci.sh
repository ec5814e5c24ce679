#!/usr/bin/env bash
# ==============================================================================
# ci.sh : the landing checks, one make target a step
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(
    model-check
    four-state
    signoff-function
    own-mutants
    own-mutants-bad
    bench-seeds
    bench-seeds-bad
    formal-tap
    formal-tap-bad
    formal-mbist
    formal-mbist-bad
    formal-vote-width
    formal-vote-width-bad
    ci-flow
    scan-sim
    scan-sim-bad
    equiv
    equiv-bad
    fill-layers-bad
    check-dropin-bad
    signoff-early
)

mkdir -p build/ci
passed=0
failed=0
failures=()

for step in "${steps[@]}"; do
    start=$(date +%s)
    if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures+=("$step")
        tail -n 30 "build/ci/$step.log"
    fi
    echo "$result $step $(( $(date +%s) - start )) s"
done

# Figures of the function checks
[ -f build/ci/signoff-function.log ] && grep -E "SIGNOFF|FIGURE|bench_|mutants" build/ci/signoff-function.log | head -n 20

[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
