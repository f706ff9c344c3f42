#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_eco1_bad_input.sh
# ECO testbench against two faulty copies of the RTL
# ---------------------------------------------------------------------------
# Every acq_valid test of the ECO's bench must fail on the released RTL,
# where acq_valid is not held after a core reset, and on the ECO's RTL with
# coef_set_active set one edge early or late (settling stage 2 or 4 in
# place of 3).
set -u
cd "$(dirname "$0")/.."
make eco1-source >/dev/null || exit 1

tests="valid_power_up valid_record_armed valid_cancel valid_reset_record
       valid_reset_settling valid_host_reset valid_estimator valid_swap_now_alone"
status=0

for fault in released early_flag late_flag; do
    dir=build/eco1_bad/$fault
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r build/eco1/src "$dir/src"

    # Faulty copy
    case $fault in
        released)
            cp rtl/*.sv "$dir/src/rtl/"
            ;;
        early_flag|late_flag)
            stage=$([ $fault = early_flag ] && echo 2 || echo 4)
            sed -i "s/end else if (settling\[3\]) begin/end else if (settling[$stage]) begin/" "$dir/src/rtl/swap_ctrl.sv"
            if ! grep -q "else if (settling\[$stage\]) begin" "$dir/src/rtl/swap_ctrl.sv"; then
                echo "FAIL  $fault: settling[3] not found in swap_ctrl.sv"
                status=1
                continue
            fi
            ;;
    esac

    # Configuration of the ECO level, pointed at the copy
    sed "s#build/eco1/src/#$dir/src/#" designs/imc_top_eco1.json >"$dir/imc_top_eco1_$fault.json"
    sed "s#designs/imc_top_eco1.json#$dir/imc_top_eco1_$fault.json#" signoff/imc_top_eco1.toml >"$dir/imc_top_eco1_$fault.toml"
    signoff run "$dir/imc_top_eco1_$fault.toml" --only bench --out "$dir/signoff" >"$dir/signoff.log" 2>&1

    log=$(ls "$dir"/signoff/bench/run.test=valid_power_up*.log 2>/dev/null | head -n 1)
    if [ -z "$log" ]; then
        echo "FAIL  $fault: no log of the acq_valid run, see $dir/signoff.log"
        status=1
        continue
    fi
    for test in $tests; do
        line=$(grep -E "test $test: [0-9]+ failures" "$log")
        if echo "$line" | grep -qE ": [1-9][0-9]* failures"; then
            echo "PASS  $fault: $test fails (${line##*: })"
        else
            echo "FAIL  $fault: $test ${line:+passes}${line:-did not run}"
            status=1
        fi
    done
done
exit $status
