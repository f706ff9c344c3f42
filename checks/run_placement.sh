#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_placement.sh
# Runs the placement check of a level in each mode
# ---------------------------------------------------------------------------
# run_placement.sh LEVEL ODB [SDC], for example
#   bash checks/run_placement.sh imc_lane build/ci/place/results/asap7/imc_lane/base/3_place.odb
# Logs go to PLACEMENT_OUT (build/checks/placement by default). The
# constraints are read in func and shift, or in the modes of
# PLACEMENT_MODES; endpoints, placement and supplies are judged in func.
set -uo pipefail

level=${1:-}
odb=${2:-}
project=$(cd "$(dirname "$0")/.." && pwd)
sdc=${3:-$project/constraints/$level.sdc}

fail() {
    echo "run_placement.sh: $*" >&2
    echo "PLACEMENT FAIL"
    exit 1
}

case $level in imc_lane|imc_top) ;; *) fail "unknown level '$level'" ;; esac
[ -f "$odb" ] || fail "no database '$odb'"
[ -f "$sdc" ] || fail "no constraints '$sdc'"

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
[ -d "$FLOW_HOME" ] || fail "FLOW_HOME $FLOW_HOME not found"
out=${PLACEMENT_OUT:-$project/build/checks/placement}
mkdir -p "$out" || fail "cannot create $out"

# Slow corner Liberty, as the level's config.mk gives it to the flow
liberty=$(make --no-print-directory -C "$FLOW_HOME" \
    DESIGN_CONFIG="$project/flow/$level/config.mk" \
    WORK_HOME="$out/orfs" \
    print-SLOW_LIB_FILES 2>/dev/null | sed -n 's/^SLOW_LIB_FILES: //p')
[ -n "$liberty" ] || fail "no SLOW_LIB_FILES from flow/$level/config.mk"

export PLACEMENT_LEVEL=$level
export PLACEMENT_ODB=$(realpath "$odb")
export PLACEMENT_SDC=$(realpath "$sdc")
export PLACEMENT_LIBERTY=$liberty
export PLACEMENT_UNCONSTRAINED=${PLACEMENT_UNCONSTRAINED:-$project/checks/unconstrained_endpoints.txt}

# ---------------------------------------------------------------------------
# One session for each mode, from the project root
# ---------------------------------------------------------------------------
cd "$project" || fail "cannot enter $project"
status=0
for mode in ${PLACEMENT_MODES:-func shift}; do
    log=$out/placement_${level}_$mode.log
    PLACEMENT_MODE=$mode timeout "${PLACEMENT_TIMEOUT:-900}" \
        openroad -no_splash -exit -threads 4 "$project/checks/placement.tcl" >"$log" 2>&1
    result=$?
    sed -n '/^placement.tcl:/,$p' "$log"
    last=$(tail -n 1 "$log")
    if [ "$result" -ne 0 ] || [ "$last" != "PLACEMENT PASS" ]; then
        [ "$result" -eq 124 ] && echo "run_placement.sh: $mode session timed out" >&2
        status=1
    fi
done

echo "PLACEMENT $([ "$status" -eq 0 ] && echo PASS || echo FAIL)"
exit $status
