#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_all.sh
# Runs the project's own checks on a routed level
# ---------------------------------------------------------------------------
# run_all.sh LEVEL. Each check's log goes to build/checks/LEVEL/, and the
# last line counts the checks that passed and failed.
set -u
cd "$(dirname "$0")/.."

level=${1:-}
source checks/levels.sh
if ! level_settings "$level"; then
    echo "run_all.sh: unknown level '$level'"
    echo "0 passed, 1 failed"
    exit 1
fi
design=$level_design

out=build/checks/$level
mkdir -p "$out"
results=build/flow/imc_lane/results/asap7/imc_lane/base
final=build/flow/$design/results/asap7/$design/$level_variant/6_final.odb
echo "level $level: $final"
passed=0
failed=0

check() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  ($((SECONDS - start)) s), $(tail -n 1 "$out/$name.log")"
    fi
}

# ---------------------------------------------------------------------------
# Floorplan, utilization and Vt mix
# ---------------------------------------------------------------------------
check floorplan openroad -python -exit checks/floorplan.py --level "$design" --odb "$final"

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------
# At the top every spare flop must stay on its chain, the one that an ECO
# uses too.
if [ "$design" = imc_lane ]; then
    check scan_shift python3 checks/scan_shift.py imc_lane "$final" \
        --config flow/imc_lane/config.mk --work "$out/scan_shift"
else
    check scan_shift python3 checks/scan_shift.py imc_top "$final" "$results/6_final.odb" \
        --config flow/imc_top/config.mk --work "$out/scan_shift" --timeout 7200 \
        --spare-flops 'spare_*_flop_*'
fi

# ---------------------------------------------------------------------------
# Clock trees, Gray pointers and flat timing at both corners
# ---------------------------------------------------------------------------
export CHECK_OUT=$out/sta
for corner in slow fast; do
    check clock_tree_$corner   bash checks/run_sta.sh clock_tree   "$level" "$corner"
    check gray_pointer_$corner bash checks/run_sta.sh gray_pointer "$level" "$corner"
    for mode in func shift; do
        check flat_timing_${corner}_$mode bash checks/run_sta.sh flat_timing "$level" "$corner" "$mode"
    done
done

# ---------------------------------------------------------------------------
# Four-state reset simulation of the RTL
# ---------------------------------------------------------------------------
check reset_x bash checks/reset_x.sh --level "$level" --out "$out/reset_x"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
