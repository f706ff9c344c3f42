#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_repairs.sh
# Repair tests of the partition and the top, Verilator
# ---------------------------------------------------------------------------
# Usage: tests/run_repairs.sh [--rtl DIR] [--out DIR] [--test NAME]
# Prints PASS or FAIL for every test and exits 0 only if all of them pass.
# A build that fails, a crash, a time-out or a run without a verdict line
# fails the test.
set -uo pipefail

rtl=rtl
out=build/repairs
only=
while [ $# -gt 0 ]; do
    case $1 in
        --rtl)  rtl=${2:?}; shift 2 ;;
        --out)  out=${2:?}; shift 2 ;;
        --test) only=${2:?}; shift 2 ;;
        *)      echo "usage: $0 [--rtl DIR] [--out DIR] [--test NAME]"; exit 2 ;;
    esac
done

# Paths given by the caller are taken from the caller's folder
rtl=$(realpath -m "$rtl")
out=$(realpath -m "$out")
cd "$(dirname "$0")/.."
mkdir -p "$out"

# Test, bench and plusargs, one line each
tests="taps6         imc_lane_taps_tb   +test=taps6 +seed=1
block_end     imc_top_repair_tb  +test=block_end +seed=1
est_busy      imc_top_repair_tb  +test=est_busy +seed=1
cancel_window imc_top_repair_tb  +test=cancel_window +seed=1
decim_pair    imc_top_repair_tb  +test=decim_pair +seed=1
taps6_top     imc_top_taps6_tb   +test=taps6_top +seed=1"

if [ -n "$only" ] && ! echo "$tests" | awk '{print $1}' | grep -qx "$only"; then
    echo "FAIL $only: no such test"
    echo "0 passed, 1 failed"
    exit 1
fi

bench_sources() {
    case $1 in
        imc_lane_taps_tb)                   echo tb/imc_lane_taps_tb.sv ;;
        imc_top_repair_tb|imc_top_taps6_tb) echo tb/imc_tb_pkg.sv tb/lane_source.sv tb/ahb_master.sv tb/acq_checker.sv tb/imc_top_repair_tb.sv ;;
    esac
}

# imc_top_taps6_tb is the top's repair bench built at TAPS 6
bench_options() {
    case $1 in
        imc_top_taps6_tb) echo --top-module imc_top_repair_tb -o V$1 -GTAPS=6 ;;
        *)                echo --top-module $1 ;;
    esac
}

# Build every bench that a selected test needs, once
models="tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v tests/models/ICGx1_ASAP7_75t_R.v"
declare -A built
for bench in $(echo "$tests" | awk -v only="$only" 'only == "" || $1 == only {print $2}' | sort -u); do
    built[$bench]=0
    design=$(ls "$rtl"/*.sv 2>/dev/null) || { echo "no RTL in $rtl" > "$out/$bench.build.log"; continue; }

    # The top does not pass TAPS to its hardened partitions, so the 6-tap
    # top takes a copy of the partition whose own default is 6
    if [ "$bench" = imc_top_taps6_tb ]; then
        mkdir -p "$out/$bench.rtl"
        sed 's/^  parameter int TAPS = 8$/  parameter int TAPS = 6/' "$rtl/imc_lane.sv" > "$out/$bench.rtl/imc_lane.sv"
        if [ "$(grep -c '^  parameter int TAPS = 6$' "$out/$bench.rtl/imc_lane.sv")" != 1 ]; then
            echo "no single TAPS default of 8 in $rtl/imc_lane.sv" > "$out/$bench.build.log"
            continue
        fi
        design="$(echo "$design" | grep -v '/imc_lane\.sv$') $out/$bench.rtl/imc_lane.sv"
    fi

    if verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
        $(bench_options "$bench") -Mdir "$out/$bench" \
        $models $design $(bench_sources "$bench") > "$out/$bench.build.log" 2>&1; then
        built[$bench]=1
    fi
done

# Run each test for at most 60 s
passed=0
failed=0
while read -r name bench plusargs; do
    [ -n "$only" ] && [ "$name" != "$only" ] && continue
    log=$out/$name.log
    if [ "${built[$bench]}" != 1 ]; then
        echo "FAIL $name: $bench did not build, log in $out/$bench.build.log"
        failed=$((failed + 1))
        continue
    fi
    status=0
    timeout 60 "$out/$bench/V$bench" $plusargs > "$log" 2>&1 || status=$?
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
    if [ "$status" -eq 124 ]; then
        echo "FAIL $name: time-out after 60 s, log in $log"
        failed=$((failed + 1))
    elif [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    elif [ "${verdict%% *}" = BENCH ] && [ "$verdict" != "BENCH PASS" ]; then
        echo "FAIL $name: ${verdict#BENCH FAIL }"
        failed=$((failed + 1))
    elif [ "$verdict" = "BENCH PASS" ]; then
        echo "FAIL $name: exit status $status after BENCH PASS, log in $log"
        failed=$((failed + 1))
    else
        echo "FAIL $name: no verdict line (exit status $status), log in $log"
        failed=$((failed + 1))
    fi
done <<< "$tests"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
