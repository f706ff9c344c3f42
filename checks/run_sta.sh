#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_sta.sh
# Runs one timing check of a level in sta
# ---------------------------------------------------------------------------
# run_sta.sh CHECK LEVEL CORNER [MODE], for example
#   bash checks/run_sta.sh gray_pointer imc_top slow func
# Reports go to CHECK_OUT (build/checks by default). The level's finished
# database is the variant that checks/levels.sh gives it. The flow's
# netlists, SPEF, constraints and Liberty can be replaced by the CHECK_*
# variables read below.
set -uo pipefail

check=${1:-}
level=${2:-}
corner=${3:-}
mode=${4:-func}
name=$(tr '[:lower:]' '[:upper:]' <<<"$check")

fail() {
    echo "run_sta.sh: $*" >&2
    echo "${name:-CHECK} FAIL"
    exit 1
}

project=$(cd "$(dirname "$0")/.." && pwd)
source "$project/checks/levels.sh"

case $check in clock_tree|gray_pointer|flat_timing|flat_reference) ;; *) fail "unknown check '$check'" ;; esac
level_settings "$level" || fail "unknown level '$level'"
case $corner in slow|fast) ;; *) fail "unknown corner '$corner'" ;; esac
case $mode in func|shift) ;; *) fail "unknown mode '$mode'" ;; esac
design=$level_design

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
results=$project/build/flow

# ---------------------------------------------------------------------------
# Liberty of the corner
# ---------------------------------------------------------------------------
# The cell lists come from the platform through the partition's config.mk,
# so that the Vt flavours match the flow's. The SRAM views exist at one
# corner only and serve both.
orfs_print() {
    make --no-print-directory -C "$FLOW_HOME" \
        DESIGN_CONFIG="$project/flow/$1/config.mk" \
        WORK_HOME="$project/build/checks/orfs" \
        "print-$2" 2>/dev/null | sed -n "s/^$2: //p"
}

if [ -z "${CHECK_LIBERTY:-}" ]; then
    [ -d "$FLOW_HOME" ] || fail "FLOW_HOME $FLOW_HOME not found"
    if [ "$corner" = slow ]; then
        CHECK_LIBERTY=$(orfs_print imc_lane WC_NLDM_LIB_FILES)
    else
        CHECK_LIBERTY=$(orfs_print imc_lane BC_NLDM_LIB_FILES)
    fi
    [ -n "$CHECK_LIBERTY" ] || fail "no Liberty for corner $corner from the platform"
    if [ "$design" = imc_top ]; then
        sram_libs=$(orfs_print imc_top SRAM_LIBS)
        [ -n "$sram_libs" ] || fail "no SRAM Liberty from flow/imc_top/config.mk"
        CHECK_LIBERTY="$CHECK_LIBERTY $sram_libs"
    fi
fi

# ---------------------------------------------------------------------------
# Design files
# ---------------------------------------------------------------------------
lane_base=$results/imc_lane/results/asap7/imc_lane/base
top_variant=eco
[ "$design" = imc_top ] && top_variant=$level_variant
top_base=$results/imc_top/results/asap7/imc_top/$top_variant
export CHECK_LANE_NETLIST=${CHECK_LANE_NETLIST:-$lane_base/6_final.v}
export CHECK_LANE_SPEF=${CHECK_LANE_SPEF:-$lane_base/6_final.spef}
export CHECK_LANE_SDC=${CHECK_LANE_SDC:-$project/constraints/imc_lane.sdc}
export CHECK_TOP_NETLIST=${CHECK_TOP_NETLIST:-$top_base/6_final.v}
export CHECK_TOP_SPEF=${CHECK_TOP_SPEF:-$top_base/6_final.spef}
export CHECK_TOP_SDC=${CHECK_TOP_SDC:-$project/constraints/imc_top.sdc}
export CHECK_LIMITS=${CHECK_LIMITS:-}
export CHECK_LIBERTY
export CHECK_LEVEL=$design
export CHECK_CORNER=$corner
export SIGNOFF_MODE=$mode

# The constraints are read as sign-off reads them, not as the flow does
unset FLOW_SCAN_FREE SDC_VIEWS

out=${CHECK_OUT:-$project/build/checks}
mkdir -p "$out" || fail "cannot create $out"
stem=$out/${check}_${level}_${mode}_${corner}
export CHECK_REPORT=$stem.rpt
rm -f "$CHECK_REPORT"

# ---------------------------------------------------------------------------
# Flat parasitics of the top
# ---------------------------------------------------------------------------
# Written once for each pair of SPEF files, named by their hash
if [ "$design" = imc_top ] && [ -z "${CHECK_FLAT_SPEF:-}" ]; then
    key=$(cat "$CHECK_TOP_SPEF" "$CHECK_LANE_SPEF" | sha256sum | cut -c1-16) \
        || fail "cannot read the SPEF files"
    CHECK_FLAT_SPEF=$out/flat_$key.spef
    if [ ! -s "$CHECK_FLAT_SPEF" ]; then
        rm -f "$out"/flat_*.spef
        python3 "$project/checks/spef_stitch.py" --top "$CHECK_TOP_SPEF" --lane "$CHECK_LANE_SPEF" \
            --copies u_lane0,u_lane1,u_lane2,u_lane3,u_lane4,u_lane5,u_lane6,u_lane7 \
            --out "$CHECK_FLAT_SPEF.part" && mv "$CHECK_FLAT_SPEF.part" "$CHECK_FLAT_SPEF" \
            || fail "cannot write the flat SPEF"
    fi
fi
export CHECK_FLAT_SPEF=${CHECK_FLAT_SPEF:-}

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
# From the project root, as sign-off reads the constraints
cd "$project" || fail "cannot enter $project"
timeout "${CHECK_TIMEOUT:-3600}" sta -no_init -no_splash -exit -threads 4 \
    "$project/checks/$check.tcl" >"$stem.log" 2>&1
status=$?
grep -v '^Warning' "$stem.log" | tail -n 200

last=$(tail -n 1 "$stem.log")
if [ "$status" -ne 0 ] || [ "$last" != "$name PASS" ]; then
    [ "$status" -eq 124 ] && echo "run_sta.sh: sta timed out" >&2
    [ "$last" = "$name FAIL" ] || echo "$name FAIL"
    exit 1
fi
