#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# standalone.sh
# Writes a level's stand-alone SDC for each mode
# ---------------------------------------------------------------------------
# standalone.sh LEVEL [OUT] writes OUT/DESIGN_func.sdc and
# DESIGN_shift.sdc, by default into build/handoff/DESIGN, from the
# committed constraints and the finished database of the level
# (checks/levels.sh gives its design and variant). The Liberty is that of
# sign-off's sessions, so sign-off must have timed the level.
# STANDALONE_NETLIST, _SPEF, _LIBERTY_slow/_typical/_fast, _SDC and _WORK
# replace the build's files, for the tests.
set -euo pipefail
cd "$(dirname "$0")/.."
project=$(pwd)
source checks/levels.sh
signoff_level=${1:-}
level_settings "$signoff_level" || { echo "standalone.sh: unknown level '$signoff_level'" >&2; exit 1; }
level=$level_design
out=${2:-build/handoff/$level}
work=${STANDALONE_WORK:-build/standalone/$signoff_level}
mkdir -p "$out" "$work"

results=build/flow/$level/results/asap7/$level/$level_variant

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# The routed database in openroad, as sign-off times it, or a netlist in sta
if [ -n "${STANDALONE_NETLIST:-}" ]; then
    tool=(sta -no_init -no_splash -exit)
    database=$STANDALONE_NETLIST
    unset STANDALONE_ODB
else
    tool=(openroad -no_init -no_splash -exit)
    database=$results/6_final.odb
    export STANDALONE_ODB=$database
fi
spef=${STANDALONE_SPEF:-$results/6_final.spef}
sdc=${STANDALONE_SDC:-constraints/$level.sdc}
for file in "$database" "$spef" "$sdc"; do
    [ -s "$file" ] || { echo "standalone.sh: $file is missing" >&2; exit 1; }
done

# Liberty of a mode and corner as sign-off's session read it
source checks/liberty.sh
liberty() {
    local name=STANDALONE_LIBERTY_$2
    if [ -n "${!name:-}" ]; then
        echo "${!name}"
    else
        signoff_liberty "$signoff_level" "$1" "$2"
    fi
}

# ---------------------------------------------------------------------------
# Build the files came from
# ---------------------------------------------------------------------------
if commit=$(git rev-parse HEAD 2>/dev/null); then
    git diff --quiet HEAD -- constraints flow || commit="$commit, with uncommitted changes to constraints/ or flow/"
else
    commit="unknown, not a git checkout"
fi
stamp() {
    echo "{$1} {} {written $(date -u -r "$1" '+%Y-%m-%d %H:%M UTC'), sha256 $(sha256sum "$1" | cut -d' ' -f1)}"
}
export STANDALONE_PROVENANCE="commit {$commit} constraints {$sdc} {} {sha256 $(sha256sum "$sdc" | cut -d' ' -f1)} database $(stamp "$database") parasitics $(stamp "$spef")"

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------
# One session per corner, as sign-off reads each mode, so that each finds
# the reference pins with that corner alone loaded. The three corners of
# a step run side by side.
unset FLOW_SCAN_FREE SDC_VIEWS
export STANDALONE_LEVEL=$level STANDALONE_SDC=$sdc STANDALONE_SPEF=$spef

declare -A libraries
for mode in func shift; do
    for corner in slow typical fast; do
        libraries[$mode,$corner]=$(liberty $mode $corner)
    done
done

corners() {
    local step=$1 mode=$2 mark=$3 corner status=0
    local pids=()
    for corner in slow typical fast; do
        STANDALONE_STEP=$step SIGNOFF_MODE=$mode STANDALONE_CORNER=$corner \
            STANDALONE_LIBERTY="${libraries[$mode,$corner]}" \
            STANDALONE_MEASURED_FILE=$work/${mode}_$corner.txt \
            STANDALONE_ENDPOINTS=$work/${mode}_$corner.endpoints \
            "${tool[@]}" constraints/standalone.tcl >"$work/${step}_${mode}_$corner.log" 2>&1 &
        pids+=($!)
    done
    for index in 0 1 2; do
        wait "${pids[$index]}" || status=1
    done
    for corner in slow typical fast; do
        log=$work/${step}_${mode}_$corner.log
        if ! grep -q "^standalone.tcl: .*$mark\$" "$log"; then
            echo "standalone.sh: $step of $mode at $corner failed, last lines of $log:" >&2
            tail -n 20 "$log" >&2
            status=1
        fi
    done
    return $status
}

declare -A titles=([imc_lane]="Lane partition constraints" [imc_top]="Top level constraints")
refused=0
for mode in func shift; do
    file=$out/${level}_$mode.sdc
    rm -f "$file" "$file.unverified"
    corners measure "$mode" measured

    export STANDALONE_MEASURED="slow $work/${mode}_slow.txt typical $work/${mode}_typical.txt fast $work/${mode}_fast.txt"
    STANDALONE_STEP=write SIGNOFF_MODE=$mode STANDALONE_OUT=$file STANDALONE_SDC_NAME=$sdc \
        STANDALONE_TITLE="${titles[$level]}, $mode mode, stand-alone" \
        "${tool[@]}" constraints/standalone.tcl

    export STANDALONE_OUT=$file
    if ! corners verify "$mode" verified; then
        mv "$file" "$file.unverified"
        refused=1
        continue
    fi
    grep -h '^standalone.tcl: [a-z]* *\(setup\|hold\)' "$work"/verify_"$mode"_*.log | sed "s/^standalone.tcl: /$mode /"
done
exit $refused
