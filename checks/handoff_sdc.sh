#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# handoff_sdc.sh
# Reads a level's hand-off SDC back at SS and FF
# ---------------------------------------------------------------------------
# handoff_sdc.sh LEVEL times each stand-alone SDC in build/handoff/DESIGN
# (checks/levels.sh) with the hand-off netlist and SPEF, the Liberty of
# sign-off's session and at the top the partition's hand-off view, and
# compares worst setup and hold with the sign-off report of the level, and
# the worst paths of each path group with those that sign-off listed.
# CHECK_HANDOFF, CHECK_LANE_HANDOFF, CHECK_SIGNOFF_REPORT,
# CHECK_SIGNOFF_TIMING and CHECK_LIBERTY_slow/_fast replace the inputs.
set -uo pipefail
cd "$(dirname "$0")/.."
source checks/levels.sh

fail() {
    echo "handoff_sdc.sh: $*" >&2
    echo "HANDOFF_SDC FAIL"
    exit 1
}

level=${1:-}
level_settings "$level" || fail "unknown level '$level'"
design=$level_design
handoff=${CHECK_HANDOFF:-build/handoff/$design}
lane_handoff=${CHECK_LANE_HANDOFF:-build/handoff/imc_lane}
export CHECK_SIGNOFF_REPORT=${CHECK_SIGNOFF_REPORT:-build/signoff/$level/report.json}
export CHECK_SIGNOFF_TIMING=${CHECK_SIGNOFF_TIMING:-build/signoff/$level/timing}
export CHECK_NETLIST=$handoff/$design.v
export CHECK_SPEF=$handoff/$design.spef
export CHECK_LEVEL=$design
out=${CHECK_OUT:-build/checks/$level/handoff_sdc}
mkdir -p "$out" || fail "cannot create $out"

# The file alone says the mode
unset SIGNOFF_MODE FLOW_SCAN_FREE SDC_VIEWS

source checks/liberty.sh
failures=0
rows=""
groups=""
for mode in func shift; do
    for corner in slow fast; do
        # Sign-off's Liberty, with the partition's view taken from the
        # hand-off once it is seen to be the file that sign-off read
        name=CHECK_LIBERTY_$corner
        if [ -n "${!name:-}" ]; then
            libraries=${!name}
        else
            libraries=""
            for file in $(signoff_liberty "$level" "$mode" "$corner") ; do
                if [ "$(basename "$file")" = "imc_lane_$corner.lib" ]; then
                    cmp -s "$file" "$lane_handoff/imc_lane_func_$corner.lib" \
                        || fail "$lane_handoff/imc_lane_func_$corner.lib is not the view that sign-off read ($file)"
                    file=$lane_handoff/imc_lane_func_$corner.lib
                fi
                libraries="$libraries $file"
            done
            [ -n "$libraries" ] || fail "no Liberty of sign-off's $mode $corner session"
        fi
        stem=$out/${level}_${mode}_$corner
        CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_LIBERTY=$libraries \
            CHECK_SDC=$handoff/${design}_$mode.sdc CHECK_REPORT=$stem.rpt \
            timeout "${CHECK_TIMEOUT:-1800}" sta -no_init -no_splash -exit -threads 4 \
            checks/handoff_sdc.tcl >"$stem.log" 2>&1
        status=$?
        last=$(tail -n 1 "$stem.log")
        if [ "$status" -ne 0 ] || [ "$last" != "HANDOFF_SDC PASS" ]; then
            failures=$((failures + 1))
            echo "$mode $corner: failed, last lines of $stem.log:"
            grep -v '^Warning' "$stem.log" | tail -n 12 | sed 's/^/    /'
        fi
        rows="$rows$(grep -E "^$level +$mode " "$stem.log")"$'\n'
        groups="$groups$mode $corner"$'\n'"$(grep '^  ' "$stem.log")"$'\n'
    done
done

printf '%-12s %-6s %-6s %-6s %10s %10s %11s %10s  %s\n' \
    level mode corner check generated sign-off difference tolerance result
printf '%s' "$rows" | sed '/^$/d'
echo
echo "Worst paths of each path group against sign-off's lists, in ps:"
printf '%s' "$groups" | sed '/^$/d'
if [ "$failures" -ne 0 ]; then
    echo "HANDOFF_SDC FAIL"
    exit 1
fi
echo "HANDOFF_SDC PASS"
