#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# reset_x.sh
# Four-state reset simulation of both levels, Icarus
# ---------------------------------------------------------------------------
# checks/reset_x.sh [--level imc_lane|imc_top] [--rtl DIR] [--out DIR].
# Without --level both levels run. The RTL is rtl/, or DIR's with --rtl.
# The last line is RESET X PASS or RESET X FAIL, and the exit status is 0
# only on PASS.
set -uo pipefail
cd "$(dirname "$0")/.."

levels="imc_lane imc_top"
rtl=rtl
out=build/reset_x
while [ $# -gt 0 ]; do
    case $1 in
        --level) levels=$2; shift 2 ;;
        --rtl)   rtl=$2; shift 2 ;;
        --out)   out=$2; shift 2 ;;
        *) echo "reset_x.sh: unknown argument $1"; echo "RESET X FAIL"; exit 1 ;;
    esac
done
mkdir -p "$out"

fail() {
    echo "$1"
    echo "RESET X FAIL"
    exit 1
}

for tool in iverilog vvp yosys python3; do
    command -v $tool > /dev/null || fail "reset_x.sh: $tool not found"
done

# ---------------------------------------------------------------------------
# Reset lengths and release time from the specification
# ---------------------------------------------------------------------------
# The table of minimum reset lengths gives each length in ns. The logic
# behind a reset runs from the Nth edge of its clock after release, and the
# check starts N edges of the level's slowest clock after the last release.
timing=$(python3 - doc/specification.rst <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
section = re.search(r"Minimum reset lengths\n-+\n(.*?)\n\S[^\n]*\n[-=]+\n", text, re.S)
reset_scheme = re.search(r"Reset scheme\n-+\n(.*?)\n\S[^\n]*\n[-=]+\n", text, re.S)
if not section or not reset_scheme:
    sys.exit("reset_x.sh: no reset scheme or minimum reset lengths in the specification")

lengths = {}
for line in section.group(1).splitlines():
    match = re.match(r"``(core_rst_n|hresetn|rx<n>_rst_n)``\s.*?(\d+) cycles?, (\d+(?:\.\d+)?) ns\s*$", line)
    if match:
        lengths[match.group(1)] = float(match.group(3))
for port in ("core_rst_n", "hresetn", "rx<n>_rst_n"):
    if port not in lengths:
        sys.exit(f"reset_x.sh: no minimum length for {port} in the specification")

ordinals = ["first", "second", "third", "fourth", "fifth", "sixth", "seventh", "eighth"]
edge = re.search(r"(?:takes\s+transfers\s+only|runs)\s+from\s+the\s+(\w+)\s+edge", reset_scheme.group(1))
if not edge or edge.group(1) not in ordinals:
    sys.exit("reset_x.sh: no release time in the specification's reset scheme")

print(round(lengths["core_rst_n"] * 1000), round(lengths["hresetn"] * 1000),
      round(lengths["rx<n>_rst_n"] * 1000), ordinals.index(edge.group(1)) + 1)
EOF
) || fail "reset_x.sh: the specification could not be read"
read -r core_ps bus_ps lane_ps release_edges <<< "$timing"
echo "specification: core_rst_n $core_ps ps, hresetn $bus_ps ps, rx_rst_n $lane_ps ps, logic runs from edge $release_edges"

# The design's file list, each file taken from the RTL folder
sources() {
    python3 -c "import json, sys; print(' '.join(sys.argv[2] + '/' + f.split('rtl/', 1)[1] for f in json.load(open(sys.argv[1]))['files']))" \
        "designs/$1.json" "$2"
}

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
# Icarus 13 rejects the variable bit selects of the top's deskew and
# multiplier code, so the top is elaborated by read_slang and simulated
# from the netlist that Yosys writes, hierarchy kept.
verdict=PASS
for level in $levels; do
    dir=$out/$level
    rm -rf "$dir"
    mkdir -p "$dir"
    case $level in imc_lane|imc_top) ;; *) fail "reset_x.sh: unknown level $level" ;; esac
    if [ ! -d "$rtl" ]; then
        echo "RESET X FAIL $level: no RTL in $rtl"
        verdict=FAIL
        continue
    fi
    files=$(sources "$level" "$rtl") || fail "reset_x.sh: no file list for $level"
    echo "$level: RTL from $rtl"

    case $level in
        imc_lane)
            bench=checks/reset_x_lane_tb.sv
            top=reset_x_lane_tb
            models=tests/models/ICGx1_ASAP7_75t_R.v
            design=$files
            release_ps=$((release_edges * 2000))
            # About six marker periods of every lane after the release time
            check_ps=400000
            plusargs="+core_reset_ps=$core_ps +lane_reset_ps=$lane_ps"
            ;;
        imc_top)
            bench=checks/reset_x_top_tb.sv
            top=reset_x_top_tb
            models="tests/models/ICGx1_ASAP7_75t_R.v tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v"
            design=$dir/imc_top.v
            release_ps=$((release_edges * 4000))
            # acq_valid stays 0 after a core reset until a swap is applied.
            # The bench enables the deskew, so that acq_valid is seen behind
            # out_valid for ten marker periods.
            check_ps=1000000
            plusargs="+core_reset_ps=$core_ps +bus_reset_ps=$bus_ps +lane_reset_ps=$lane_ps"
            cat > "$dir/convert.ys" <<EOF
read_verilog -lib $models
read_slang --keep-hierarchy --top imc_top $files
hierarchy -top imc_top
proc
opt_clean
write_verilog -noattr $design
EOF
            echo "$level: simulating the netlist that Yosys writes from read_slang"
            if ! timeout 600 yosys -q -l "$dir/convert.log" "$dir/convert.ys" > /dev/null 2>&1; then
                tail -n 20 "$dir/convert.log"
                echo "RESET X FAIL $level: conversion by Yosys failed"
                verdict=FAIL
                continue
            fi
            ;;
    esac

    if ! timeout 600 iverilog -g2012 -I checks -o "$dir/sim.vvp" -s $top $models $design $bench > "$dir/compile.log" 2>&1; then
        grep -v "sorry: constant selects" "$dir/compile.log" | tail -n 20
        echo "RESET X FAIL $level: Icarus could not compile the bench"
        verdict=FAIL
        continue
    fi

    timeout 600 vvp -n "$dir/sim.vvp" $plusargs +release_ps=$release_ps +check_ps=$check_ps > "$dir/run.log" 2>&1
    status=$?
    grep -E "^(unknown|violated|reset|wrote|checked|aligned|RESET X)" "$dir/run.log"
    if [ $status -ne 0 ] || ! grep -qx "RESET X PASS $level" "$dir/run.log"; then
        [ $status -ne 0 ] && echo "RESET X FAIL $level: simulation ended with status $status"
        verdict=FAIL
    fi
done

echo "RESET X $verdict"
[ $verdict = PASS ]
