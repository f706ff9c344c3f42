#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_ci.sh
# Runs every CI step and counts the results
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# Sign-off verdict must be PASS, OPEN or PARTIAL with exit status 0
signoff_step() {
    local config=$1
    local out=$2
    shift 2
    signoff run "$config" --out "$out" "$@"
}

# The ECO level is judged on a patched copy of the released sources
eco1_step() {
    make eco1-source && signoff_step "$@"
}

step model        python3 -m pytest -q tests/test_model.py
step deskew       bash tests/run_deskew.sh
step deskew_cases bash tests/run_deskew_cases.sh
step bench_top    signoff_step signoff/imc_top.toml  build/ci/signoff_top  --only lock,design,bench,coverage,mutants
step bench_top_eco1 eco1_step signoff/imc_top_eco1.toml build/ci/signoff_top_eco1 --only lock,design,bench,coverage,mutants
step bench_lane   signoff_step signoff/imc_lane.toml build/ci/signoff_lane --only lock,design,bench,coverage,mutants
step early        bash tests/run_early.sh
step place        bash tests/run_ci_place.sh
step place_cases  python3 -m pytest -q tests/test_placement.py
step reset_x      bash checks/reset_x.sh
step checks       python3 -m pytest -q tests/test_floorplan.py tests/test_reset_x.py tests/test_scan_shift.py \
                  tests/test_sta_checks.py tests/test_spef_stitch.py tests/test_handoff_sdc.py \
                  tests/test_manifest.py

echo
[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
