#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_valid_bad_input.sh
# Top testbench's acq_valid run on three faulty RTL copies
# ---------------------------------------------------------------------------
# Every acq_valid test of the top's bench must fail where acq_valid follows
# the lane alignment alone, as it did before release 1.2, and where
# coef_set_active is set one edge early or late (settling stage 2 or 4 in
# place of 3).
set -u
cd "$(dirname "$0")/.."

run="+test=valid_power_up,valid_record_armed,valid_cancel,valid_reset_record,valid_reset_settling,valid_host_reset,valid_estimator,valid_swap_now_alone +seed=12"
tests=$(sed -E 's/^\+test=([^ ]+) .*/\1/; s/,/ /g' <<<"$run")
status=0

for fault in ungated early_flag late_flag; do
    dir=build/valid_bad_input/$fault
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r rtl "$dir/rtl"

    # Faulty copy
    case $fault in
        ungated)
            file=$dir/rtl/acq_out.sv
            sed -i "s/acq_valid <= &out_valid & coef_set_active;/acq_valid <= \&out_valid;/" "$file"
            found="acq_valid <= &out_valid;"
            ;;
        early_flag|late_flag)
            stage=$([ $fault = early_flag ] && echo 2 || echo 4)
            file=$dir/rtl/swap_ctrl.sv
            sed -i "s/end else if (settling\[3\]) begin/end else if (settling[$stage]) begin/" "$file"
            found="end else if (settling[$stage]) begin"
            ;;
    esac
    if ! grep -qF "$found" "$file"; then
        echo "FAIL  $fault: the line to change was not found in $(basename "$file")"
        status=1
        continue
    fi

    # The top's configuration, pointed at the copy and given the acq_valid run alone
    python3 - "$dir" "$run" <<'PYTHON' || { echo "FAIL  $fault: no design file for the copy"; status=1; continue; }
import json
import sys

folder, run = sys.argv[1:]
with open("designs/imc_top.json") as handle:
    design = json.load(handle)
if run not in design["bench"]["plusargs"]:
    sys.exit(f"run '{run}' is not in designs/imc_top.json")
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["plusargs"] = [run]
with open(f"{folder}/imc_top.json", "w") as handle:
    json.dump(design, handle, indent=2)
PYTHON
    sed "s#^design *= *\"designs/imc_top.json\"#design = \"$dir/imc_top.json\"#" signoff/imc_top.toml >"$dir/imc_top_$fault.toml"
    signoff run -j "${CI_JOBS:-4}" "$dir/imc_top_$fault.toml" --only bench --out "$dir/signoff" >"$dir/signoff.log" 2>&1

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
