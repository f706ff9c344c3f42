#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# workload_sim.sh
# Builds and runs the top bench's workload, Verilator
# ---------------------------------------------------------------------------
# workload_sim.sh OUT TB FILE... builds the bench of TB (tb/ or a copy of
# it) with the design FILEs in OUT/obj and runs its workload into
# OUT/run.log, with the sign-off's Verilator options and plusargs, so that it
# is the run whose activity gives the top's power. WORKLOAD_JOBS sets the
# build's threads (3). Lines that the FILEs print from final blocks start
# with COUNT. Exit status 0 only if the bench ends with BENCH PASS.
set -uo pipefail
cd "$(dirname "$0")/.."

out=$1
tb=$2
shift 2
jobs=${WORKLOAD_JOBS:-3}
mkdir -p "$out"

for tool in verilator make prlimit python3; do
    command -v $tool > /dev/null || { echo "workload_sim.sh: $tool not found"; exit 1; }
done

read -r -a bench < <(python3 checks/design_files.py imc_top "$tb" --bench) ||
    { echo "workload_sim.sh: designs/imc_top.json could not be read"; exit 1; }
for file in "${bench[@]}" "$@"; do
    [ -s "$file" ] || { echo "workload_sim.sh: $file is missing"; exit 1; }
done
plusargs="+verilator+seed+1 +test=workload +seed=1 +period_ns=1"

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
# The bench's coroutines come out as one C++ file of about 40 MB, which
# took over 30 minutes to compile at -O1, so the model is compiled without
# optimization. The workload runs a few microseconds, so its speed does
# not matter.
start=$SECONDS
rm -rf "$out/obj"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench \
    --top-module imc_top_tb -o bench --x-initial unique --x-assign unique \
    --output-groups "$jobs" --output-split-cfuncs 1000 -Mdir "$out/obj" \
    "$@" "${bench[@]}" > "$out/build.log" 2>&1 &&
make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1 || {
    tail -n 30 "$out/build.log"
    echo "workload_sim.sh: build failed, log in $out/build.log"
    exit 1
}
echo "build $((SECONDS - start)) s"

# ---------------------------------------------------------------------------
# Workload run
# ---------------------------------------------------------------------------
# The bench's coroutines need a large stack, as at sign-off
start=$SECONDS
status=0
timeout 1200 prlimit --stack=1000000000 --core=0 "$out/obj/bench" $plusargs > "$out/run.log" 2>&1 || status=$?
echo "run $plusargs: $((SECONDS - start)) s, exit status $status"
last=$(grep -v -e '^- ' -e '^COUNT ' -e '^$' "$out/run.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" "$out/run.log"; then
    grep -E "BENCH FAIL|Error|error" "$out/run.log" | head -n 5
    echo "workload_sim.sh: the workload run failed, log in $out/run.log"
    exit 1
fi
