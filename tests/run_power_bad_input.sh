#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_power_bad_input.sh
# Power report against three faulty inputs
# ---------------------------------------------------------------------------
# Each case must end in POWER FAIL for its own reason: a build folder
# without the top's SPEF, a small design whose activity leaves most pins
# unannotated, and an instance table with a line that is not a row.
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/power_bad_input
out=build/power_bad_input
rm -rf "$out"
mkdir -p "$out"
status=0

expect_fail() {
    local name=$1 reason=$2
    shift 2
    "$@" > "$out/$name.log" 2>&1
    local result=$?
    if [ "$result" -ne 0 ] && [ "$(tail -n 1 "$out/$name.log")" = "POWER FAIL" ] \
        && grep -q -- "$reason" "$out/$name.log"; then
        echo "PASS  $name: $(grep -m 1 -- "$reason" "$out/$name.log")"
    else
        echo "FAIL  $name: status $result, no '$reason' in $out/$name.log"
        status=1
    fi
}

# ---------------------------------------------------------------------------
# Build folder without the top's SPEF
# ---------------------------------------------------------------------------
top=$out/build/flow/imc_top/results/asap7/imc_top/eco
mkdir -p "$top"
cp $cases/gate.v "$top/6_final.v"
expect_fail missing_spef "input $top/6_final.spef is missing" \
    env POWER_OUT="$out/missing_spef" bash checks/power_report.sh "$out/build" eco

# ---------------------------------------------------------------------------
# Activity of the clock port alone
# ---------------------------------------------------------------------------
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out/unannotated"
expect_fail unannotated "unannotated, more than 5 %" \
    env POWER_LEVEL=gate POWER_OUT="$out/unannotated" POWER_ACTIVITY=$cases/partial.saif \
    POWER_NETLIST=$cases/gate.v POWER_SPEF=$cases/gate.spef POWER_SDC=$cases/gate.sdc \
    POWER_MAX_UNANNOTATED_PCT=5 POWER_SCOPE=bench/dut \
    POWER_LIBERTY="$liberty/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $liberty/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz $liberty/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz" \
    sta -no_init -no_splash -exit checks/power_report.tcl

# ---------------------------------------------------------------------------
# Instance table with a stray line
# ---------------------------------------------------------------------------
expect_fail unparsed "unparsed line 'Warning: clock core_clk not found'" \
    python3 checks/power_table.py --top $cases/table \
    --partition-report none --limits none --activity none --out "$out/unparsed.txt"

exit $status
