#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# power_report.sh
# Workload power of the top from its final netlist
# ---------------------------------------------------------------------------
# power_report.sh BUILD VARIANT [BENCH [RTL]], for example
#   bash checks/power_report.sh build eco
#   bash checks/power_report.sh /var/cache/gummite/r15_build eco1 \
#       /var/cache/gummite/r15_build/eco1/src/tb /var/cache/gummite/r15_build/eco1/src/rtl
# BUILD is a build folder (the flow's databases under flow/, the
# partition's sign-off report under signoff/), VARIANT the top's database
# variant, BENCH the bench folder and RTL the partition's RTL folder (tb/
# and rtl/ by default). Results go to POWER_OUT (build/power/VARIANT by
# default). POWER_COMPARE may name a sign-off report.json of the top to
# reconcile with, and POWER_COMPARE_INSTANCES its instance list. Exit
# status 0 only on POWER PASS.
set -uo pipefail

fail() {
    echo "power_report.sh: $*" >&2
    echo "POWER FAIL"
    exit 1
}

project=$(cd "$(dirname "$0")/.." && pwd)
cd "$project" || fail "cannot enter $project"

[ $# -ge 2 ] && [ $# -le 4 ] || fail "usage: power_report.sh BUILD VARIANT [BENCH [RTL]]"
build=$1
variant=$2
bench=${3:-tb}
rtl=${4:-rtl}
out=${POWER_OUT:-build/power/$variant}
start=$SECONDS

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
top=$build/flow/imc_top/results/asap7/imc_top/$variant
partition_report=$build/signoff/imc_lane/report.json
lane_view=$build/flow/imc_lane/views/imc_lane_typical.lib
top_sdc=${POWER_TOP_SDC:-constraints/imc_top.sdc}
limits=signoff/imc_top.limits.toml

for file in "$top/6_final.v" "$top/6_final.spef" "$partition_report" "$lane_view" "$top_sdc" "$limits" \
            designs/imc_lane.json checks/power_dump_tb.sv tests/models/fakeram_256x128.v \
            tests/models/fakeram_256x64.v; do
    [ -s "$file" ] || fail "input $file is missing"
done
sources=
for file in imc_tb_pkg lane_source ahb_master acq_checker imc_top_tb; do
    [ -s "$bench/$file.sv" ] || fail "bench file $bench/$file.sv is missing"
    sources="$sources $bench/$file.sv"
done

# The partition's files in the order of its design description
partition_rtl=
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/imc_lane.json); do
    [ -s "$rtl/${file#rtl/}" ] || fail "partition file $rtl/${file#rtl/} is missing"
    partition_rtl="$partition_rtl $rtl/${file#rtl/}"
done
for file in ${POWER_COMPARE:-} ${POWER_COMPARE_INSTANCES:-}; do
    [ -s "$file" ] || fail "input $file is missing"
done
for tool in verilator sta python3; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done

mkdir -p "$out/sim" "$out/top" || fail "cannot create $out"
activity=$(realpath "$out")/activity.saif
{
    echo "build $build, top variant $variant, bench $bench, partition RTL $rtl"
    echo "checkout $(git rev-parse HEAD 2>/dev/null || echo none)"
    for file in "$top/6_final.v" "$top/6_final.spef"; do
        echo "$file sha256 $(sha256sum "$file" | cut -c1-16)"
    done
} > "$out/inputs.txt"
cat "$out/inputs.txt"

# ---------------------------------------------------------------------------
# Liberty at the typical corner
# ---------------------------------------------------------------------------
# The cell lists come from the platform through the partition's config.mk,
# so that the Vt flavours match the flow's.
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
orfs_print() {
    make --no-print-directory -C "$FLOW_HOME" \
        DESIGN_CONFIG="$project/flow/$1/config.mk" \
        WORK_HOME="$project/build/power/orfs" \
        "print-$2" 2>/dev/null | sed -n "s/^$2: //p"
}
cells_liberty=$(orfs_print imc_lane TC_NLDM_LIB_FILES)
sram_liberty=$(orfs_print imc_top SRAM_LIBS)
[ -n "$cells_liberty" ] || fail "no typical Liberty from the platform"
[ -n "$sram_liberty" ] || fail "no SRAM Liberty from flow/imc_top/config.mk"

# sta leaves the outputs of the SRAMs and partitions without activity while
# they have clock-to-output arcs, and with them every cell that only they
# drive, so their views are read without timing groups (power_liberty.py).
mkdir -p "$out/lib" || fail "cannot create $out/lib"
macro_liberty=
for library in $sram_liberty "$lane_view"; do
    copy=$out/lib/$(basename "$library" .gz)
    python3 checks/power_liberty.py "$library" "$copy" || fail "cannot copy $library"
    macro_liberty="$macro_liberty $(realpath "$copy")"
done

# ---------------------------------------------------------------------------
# Workload on the top's final netlist
# ---------------------------------------------------------------------------
# The partitions run as their RTL, as a hardened block does in the
# sign-off's own simulation, and their power is their own run's. A traced
# model with their netlists has three times as many C++ files.
source tests/netlist_cells.sh
netlist_cells "$out/sim" || fail "cannot write the cell models"

# sta reads a SAIF file with one top instance, so the bench's package,
# which Verilator dumps as a second, is not traced.
{
    echo '`verilator_config'
    echo "tracing_off -file \"$bench/imc_tb_pkg.sv\""
} > "$out/sim/trace.vlt"

# The bench's main initial block, with its tasks inlined, compiles to one
# function of about 470,000 lines. At the default -Os that alone took over
# an hour, so the model is compiled at -O0 (about five minutes in all).
verilator --binary --timing -j 4 --trace-saif --trace-underscore -MAKEFLAGS OPT_FAST=-O0 \
    -Wno-fatal -Wno-lint -Wno-style --top-module power_dump_tb -Mdir "$out/sim/obj" "$out/sim/trace.vlt" \
    $netlist_models $partition_rtl "$top/6_final.v" $sources checks/power_dump_tb.sv \
    > "$out/sim/build.log" 2>&1 || { tail -n 20 "$out/sim/build.log"; fail "simulation build failed"; }

# The sign-off's workload is the bench's first run at the SDC's core period
rm -f "$activity"
timeout "${POWER_SIM_LIMIT:-3600}" "$out/sim/obj/Vpower_dump_tb" +test=workload +seed=1 +period_ns=1.0 \
    +dump="$activity" > "$out/sim/run.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "the workload timed out"
grep -E "^FIGURE|^estimator|BENCH" "$out/sim/run.log"
[ "$status" -eq 0 ] && [ "$(grep -E 'BENCH (PASS|FAIL)' "$out/sim/run.log" | tail -n 1)" = "BENCH PASS" ] \
    || fail "the workload did not pass (status $status), log in $out/sim/run.log"
[ -s "$activity" ] || fail "the workload wrote no activity"
echo "simulation done after $((SECONDS - start)) s"

# ---------------------------------------------------------------------------
# Power in sta
# ---------------------------------------------------------------------------
export POWER_ACTIVITY=$activity POWER_SCOPE=power_dump_tb/bench/dut
export POWER_MAX_UNANNOTATED_PCT=${POWER_MAX_UNANNOTATED_PCT:-5}
export POWER_LEVEL=imc_top POWER_OUT=$out/top POWER_NETLIST=$top/6_final.v POWER_SPEF=$top/6_final.spef
export POWER_SDC=$top_sdc POWER_LIBERTY="$cells_liberty $macro_liberty"
export SIGNOFF_MODE=func
unset FLOW_SCAN_FREE SDC_VIEWS

timeout "${POWER_STA_LIMIT:-3600}" sta -no_init -no_splash -exit -threads 4 \
    checks/power_report.tcl > "$out/top/sta.log" 2>&1
status=$?
grep -E "pins, .* unannotated|^drivers without|^ERROR" "$out/top/sta.log"
[ "$status" -eq 0 ] && [ "$(tail -n 1 "$out/top/sta.log")" = "POWER PASS" ] \
    || fail "sta failed (status $status), log in $out/top/sta.log"
echo "sta done after $((SECONDS - start)) s"

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
python3 checks/power_table.py --top "$out/top" \
    --partition-report "$partition_report" --limits "$limits" --activity "$activity" \
    ${POWER_COMPARE:+--compare "$POWER_COMPARE"} \
    ${POWER_COMPARE_INSTANCES:+--compare-instances "$POWER_COMPARE_INSTANCES"} \
    --out "$out/tables.txt" --units-out "$out/units.tsv" || fail "the tables could not be made"
echo "run time $((SECONDS - start)) s"
echo "POWER PASS"
