#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci_summary.sh
# Counts the CI steps' results in the order given
# ---------------------------------------------------------------------------
# ci_summary.sh RESULTS LOGS NAME... reads RESULTS/NAME, a line "pass
# SECONDS" or "fail SECONDS" that tests/run_ci.sh writes for each step,
# prints one line for each step, the last lines of a failed step's log
# LOGS/NAME.log, and "N passed, N failed". A step without a result file,
# or with a line that is neither, counts as failed. Exit status 0 only if
# every step passed and at least one was named.
set -u
results=$1
logs=$2
shift 2

passed=0
failed=0
failures=""
for name in "$@"; do
    status=missing
    seconds=0
    if [ -f "$results/$name" ]; then
        read -r status seconds <"$results/$name" || status=unreadable
    fi
    case $status in
        pass)
            passed=$((passed + 1))
            echo "PASS  $name  ($seconds s)"
            ;;
        fail)
            failed=$((failed + 1))
            failures="$failures $name"
            echo "FAIL  $name  ($seconds s), last lines of $logs/$name.log:"
            tail -n 25 "$logs/$name.log" 2>/dev/null | sed 's/^/    /'
            ;;
        missing)
            failed=$((failed + 1))
            failures="$failures $name"
            echo "FAIL  $name: no result, its lane stopped before the step ended"
            ;;
        *)
            failed=$((failed + 1))
            failures="$failures $name"
            echo "FAIL  $name: unreadable result '$status'"
            ;;
    esac
done

echo
[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
