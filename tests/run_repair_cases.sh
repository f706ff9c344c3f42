#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_repair_cases.sh
# Repair tests on release 1.3's code, each must fail
# ---------------------------------------------------------------------------
# Each folder tests/cases/repair_<test>/ holds patches against rtl/ that put
# back release 1.3's code for one defect. Test <test> of run_repairs.sh must
# reach a failing verdict on that RTL.
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/repair_cases
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

for case_dir in tests/cases/repair_*/; do
    name=$(basename "$case_dir")
    test=${name#repair_}
    rtl=$work/$name/rtl
    mkdir -p "$rtl"
    cp rtl/*.sv "$rtl/"
    if ! (cd "$work/$name" && cat "$OLDPWD/$case_dir"/*.patch | patch -s -p0); then
        echo "FAIL  $name: patch does not apply"
        failed=$((failed + 1))
        continue
    fi
    bash tests/run_repairs.sh --rtl "$rtl" --out "$work/$name/sim" --test "$test" > "$work/$name.log" 2>&1
    status=$?
    verdict=$(grep -E "^BENCH FAIL" "$work/$name/sim/$test.log" 2>/dev/null | tail -n 1)
    if [ "$status" -eq 0 ]; then
        echo "FAIL  $name: test $test passed on release 1.3's code"
        failed=$((failed + 1))
    elif [ -n "$verdict" ] && grep -q "^FAIL $test: " "$work/$name.log"; then
        echo "PASS  $name: $(grep -m 1 "^FAIL $test: " "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: test $test did not run to a verdict, log in $work/$name.log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
