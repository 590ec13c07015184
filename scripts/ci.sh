#!/bin/bash
# the checks that every landing must pass; one line per step, then the totals
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s)"
        tail -25 "$log_dir/$name.log" | sed 's/^/      /'
    fi
}

# a signoff run passes on PARTIAL, OPEN or PASS, and fails on FAIL or ERROR
signoff_step() {
    local name=$1
    shift
    step "$name" bash -c 'signoff run "$@" -j '"$jobs"' | tee /dev/stderr | tail -1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"' _ "$@"
}

step model_tests python3 -m pytest -q tests/test_model.py tests/test_top_model.py tests/test_generated_cases.py
step withdrawn_check_rejects_bad make --no-print-directory check-withdrawn-bad
step lock signoff lock
signoff_step pipe_function signoff/lisp_pipe.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_lisp_pipe
signoff_step engine_function signoff/lisp_engine.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_lisp_engine
step pipe_global_place make --no-print-directory ci-place
step pipe_ci_checks_reject_faults make --no-print-directory ci-place-bad
step pipe_floorplan_check make --no-print-directory check-floorplan-ci
step floorplan_check_rejects_bad make --no-print-directory check-floorplan-bad
signoff_step pipe_early signoff/lisp_pipe.toml --early build/lisp_pipe/3_1_global_place.odb
step engine_synth make --no-print-directory lisp_engine-synth
signoff_step engine_early signoff/lisp_engine.toml --early build/lisp_engine/1_synth.v
# pass-through stages, SLVT share, four-state reset and flat timing scripts, on the netlists built above
step own_checks python3 -m pytest -q tests/test_checks.py

echo
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
