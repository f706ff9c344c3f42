#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_ci_place.sh
# Places the lane partition and checks the placed database
# ---------------------------------------------------------------------------
# The partition is built from scratch in build/ci/place, never in
# build/flow, which holds the release databases. CI_PLACE_FROM=check reuses
# the last placement and runs only the checks.
set -u
cd "$(dirname "$0")/.."

project=$(pwd)
level=imc_lane
work=$project/build/ci/place
results=$work/results/asap7/$level/base
config=$project/flow/$level/config.mk
sdc=$project/constraints/$level.sdc
placed=$results/3_place.odb
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
    echo "FAIL  $*"
    exit 1
}

# Thread count and cell exclusions as flow.mk passes them to ORFS
settings=$(make --no-print-directory -s -f flow/flow.mk \
    --eval 'ci-settings: ; @echo "$(FLOW_CORES)|$(FLOW_DONT_USE)"' ci-settings) \
    || fail "cannot read the flow settings from flow/flow.mk"
cores=${settings%%|*}
dont_use=${settings#*|}
[ -n "$cores" ] && [ -n "$dont_use" ] || fail "flow/flow.mk gives no FLOW_CORES or FLOW_DONT_USE"

orfs() {
    make --no-print-directory -C "$FLOW_HOME" \
        DESIGN_CONFIG="$config" \
        WORK_HOME="$work" \
        NUM_CORES="$cores" \
        DONT_USE_CELLS="$dont_use" \
        "$@"
}

stage() {
    local name=$1
    shift
    local start=$SECONDS
    orfs "$@" >>"$work/$name.log" 2>&1 || fail "$level $name, see $work/$name.log"
    echo "$level $name: done in $((SECONDS - start)) s"
}

# ---------------------------------------------------------------------------
# Synthesis to placement
# ---------------------------------------------------------------------------
# The floorplan is run in two parts, as stage.sh does, so that every step
# after the scan swap reads the committed constraints again.
if [ "${CI_PLACE_FROM:-flow}" != check ]; then
    rm -rf "$work"
    mkdir -p "$work"
    echo "$level: $cores threads, work folder ${work#$project/}"

    stage synth do-yosys-canonicalize do-yosys do-1_synth

    cp "$sdc" "$results/1_synth.sdc"
    stage floorplan do-2_1_floorplan
    cp "$sdc" "$results/2_1_floorplan.sdc"
    stage grid do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
        do-2_floorplan do-2_floorplan.sdc

    stage place do-place
fi
[ -f "$placed" ] || fail "no placed database ${placed#$project/}"

# ---------------------------------------------------------------------------
# Checks of the placed database
# ---------------------------------------------------------------------------
status=0

# Constraints, legality and supplies
PLACEMENT_OUT=$project/build/ci/place_check bash checks/run_placement.sh "$level" "$placed" || status=1

# Early sign-off
signoff run -j 4 signoff/$level.toml --early "$placed" --out build/ci/signoff_early_place \
    >build/ci/signoff_early_place.log 2>&1
result=$?
verdict=$(grep -E '^SIGNOFF ' build/ci/signoff_early_place.log | tail -n 1)
echo "$level early sign-off: ${verdict:-no verdict} (exit $result)"
if [ $result -ne 0 ] || [ -z "$verdict" ]; then
    grep -E '^(FAIL|ERROR)|^ +fail' build/ci/signoff_early_place.log | head -n 20
    status=1
fi

# Floorplan and scan targets
if openroad -python -exit checks/floorplan.py --level "$level" --placed --odb "$placed" \
    >build/ci/floorplan_place.log 2>&1; then
    sed -n '/^floorplan.py:/,$p' build/ci/floorplan_place.log
else
    tail -n 40 build/ci/floorplan_place.log
    status=1
fi

exit $status
