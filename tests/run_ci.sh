#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_ci.sh
# Runs every CI step and counts the results
# ---------------------------------------------------------------------------
# The steps run in four lanes side by side, each lane's steps one after
# another, since a later step of a lane reads what an earlier one wrote
# (place_cases reads the placement of place). Each step's thread count is
# pinned (CI_JOBS for the benches, 4 by default), so that a step's results
# do not depend on the machine's load. The results are printed in the
# order of the list below once every lane has ended.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
results=build/ci/results
rm -rf "$results"
mkdir -p "$results"
jobs=${CI_JOBS:-4}

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    local status
    if "$@" >"$log" 2>&1; then
        status=pass
    else
        status=fail
    fi
    echo "$status $((SECONDS - start))" >"$results/$name"
}

# Sign-off verdict must be PASS, OPEN or PARTIAL with exit status 0
signoff_step() {
    local config=$1
    local out=$2
    shift 2
    signoff run -j "$jobs" "$config" --out "$out" "$@"
}

# Lane 1: model, deskew simulation, the SRAM clock edge check and the
# repair tests with their known-bad cases
(
    step model        python3 -m pytest -q tests/test_model.py tests/test_model_valid.py
    step deskew       bash tests/run_deskew.sh
    step deskew_cases bash tests/run_deskew_cases.sh
    step sram_edges   env WORKLOAD_JOBS="$jobs" bash checks/sram_edges.sh --out build/ci/sram_edges
    step repairs      bash tests/run_repairs.sh --out build/ci/repairs
    step repair_cases bash tests/run_repair_cases.sh
) &
# Lane 2: the top's bench
(
    step bench_top    signoff_step signoff/imc_top.toml  build/ci/signoff_top  --only lock,design,bench,coverage,mutants
) &
# Lane 3: the partition's bench, early sign-off and the project's own checks
(
    step bench_lane   signoff_step signoff/imc_lane.toml build/ci/signoff_lane --only lock,design,bench,coverage,mutants
    step early        bash tests/run_early.sh
    step reset_x      bash checks/reset_x.sh
    step power_cases  bash tests/run_power_bad_input.sh
    step checks       python3 -m pytest -q tests/test_floorplan.py tests/test_reset_x.py tests/test_scan_shift.py \
                      tests/test_sta_checks.py tests/test_spef_stitch.py tests/test_handoff_sdc.py \
                      tests/test_manifest.py tests/test_targets.py tests/test_ci_summary.py \
                      tests/test_register_loads.py
) &
# Lane 4: the partition placed afresh, and the SRAM clock edge check on a
# copy of the RTL with a gate's enable tied high
(
    step place        bash tests/run_ci_place.sh
    step place_cases  python3 -m pytest -q tests/test_placement.py
    step sram_edges_cases env WORKLOAD_JOBS="$jobs" python3 -m pytest -q tests/test_sram_edges.py
) &
wait

bash tests/ci_summary.sh "$results" build/ci \
    model deskew deskew_cases sram_edges repairs repair_cases bench_top bench_lane early reset_x power_cases checks place place_cases \
    sram_edges_cases
