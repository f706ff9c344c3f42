#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_deskew.sh
# Deskew simulation over 20 resets, Verilator
# ---------------------------------------------------------------------------
# Extra arguments go to the simulation as plusargs, for example
# +seed=3 or +expect_latency=9. Exit status 0 only on DESKEW PASS.
set -euo pipefail
cd "$(dirname "$0")/.."

# DESKEW_RTL and DESKEW_OUT take the RTL and the build folder from elsewhere.
# DESKEW_NETLIST=1 simulates the routed netlists of both levels instead, the
# top's finished database as checks/levels.sh names it, and DESKEW_RECORD=1
# writes the result to deskew_seed<N>.txt, or to deskew_netlist_seed<N>.txt
# for the netlists, in the folder of the run (RUNS_DIR, runs/ by default).
source checks/levels.sh

netlist=${DESKEW_NETLIST:-0}
if [ "$netlist" = 1 ]; then
    out=${DESKEW_OUT:-build/deskew_netlist}
else
    out=${DESKEW_OUT:-build/deskew}
fi
mkdir -p "$out"

seed=1
for argument in "$@"; do
    case $argument in
        +seed=*) seed=${argument#+seed=} ;;
    esac
done

# Commit of the checkout, or plainly uncommitted
commit=$(git rev-parse HEAD 2>/dev/null || echo none)
changed=$(git status --porcelain -- rtl tb tests/models tests/run_deskew.sh 2>/dev/null | awk '{print $2}' | tr '\n' ' ' || true)
if [ -n "${DESKEW_RTL:-}" ]; then
    commit="uncommitted, RTL from $DESKEW_RTL, checkout at $commit"
elif [ -n "$changed" ]; then
    commit="uncommitted, checkout at $commit with changes to ${changed% }"
fi

# Sources
bench=
for file in imc_tb_pkg lane_source ahb_master acq_checker deskew_tb; do
    bench="$bench tb/$file.sv"
done
rams="tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v"
defines=
if [ "$netlist" = 1 ]; then
    level_settings imc_top
    top_netlist=build/flow/imc_top/results/asap7/imc_top/$level_variant/6_final.v
    level_settings imc_lane
    lane_netlist=build/flow/imc_lane/results/asap7/imc_lane/$level_variant/6_final.v
    for file in "$top_netlist" "$lane_netlist"; do
        [ -s "$file" ] || { echo "DESKEW FAIL netlist $file is missing"; exit 1; }
    done

    # The kit's cell models exist for RVT only. The L and SL flavours are
    # the same functions, so the models are copied under their names, and
    # the UDPs that every file repeats are kept once.
    kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
    cells=$out/asap7_cells.v
    awk 'FNR == 1 { file++ } /^primitive/ { skip = (file > 1) } !skip { print } /^endprimitive/ { skip = 0 }' \
        "$kit"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v "$kit"/asap7sc7p5t_AO_RVT_TT_201020.v \
        "$kit"/asap7sc7p5t_OA_RVT_TT_201020.v "$kit"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
        "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$out/cells_R.v"

    # The clock buffers have no delay here, so a flop on a deeper branch of
    # the tree would take its neighbour's new value at the same edge. Every
    # flop, latch and SRAM output is therefore delayed by 5 ps, which is
    # less than the 10 ps after a core edge at which the bench reads status.
    sed -i -E -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.005) (\2, \3);/' \
        -e 's|^`timescale 1ns/10ps|`timescale 1ns/1ps|' "$out/cells_R.v"
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$out/cells_R.v" > "$out/cells_body.v"
    {
        cat "$out/cells_R.v"
        sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g'  "$out/cells_body.v"
        sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$out/cells_body.v"
    } > "$cells"
    for ram in $rams; do
        { echo '`timescale 1ns/1ps'; sed 's/rd_out <= /rd_out <= #0.005 /' "$ram"; } > "$out/$(basename "$ram")"
    done
    rams="$out/fakeram_256x128.v $out/fakeram_256x64.v"
    design="$rams $cells $lane_netlist $top_netlist"
    defines=+define+DESKEW_NETLIST
    echo "netlists $top_netlist $lane_netlist"
else
    rtl=$(ls "${DESKEW_RTL:-rtl}"/*.sv)
    design="$rams tests/models/ICGx1_ASAP7_75t_R.v $rtl"
fi
echo "commit $commit"

# Build
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $defines \
    --top-module deskew_tb -Mdir "$out/obj" \
    $design $bench > "$out/build.log" 2>&1 || {
    tail -n 30 "$out/build.log"
    echo "DESKEW FAIL build"
    exit 1
}

# Run, on the netlists within DESKEW_TIME_LIMIT seconds (30 minutes)
status=0
limit=
[ "$netlist" = 1 ] && limit="timeout ${DESKEW_TIME_LIMIT:-1800}"
start=$SECONDS
$limit "$out/obj/Vdeskew_tb" "$@" > "$out/run.log" 2>&1 || status=$?
elapsed=$((SECONDS - start))
[ "$status" -eq 124 ] && echo "DESKEW FAIL time-out after $elapsed s" | tee -a "$out/run.log"
result=$(grep -E "^seed |^reset |^ +rx phase |^bring-up |^checked |^reset synchronizer |FAIL|DESKEW" "$out/run.log" || true)
echo "$result"
last=$(grep -v '^- ' "$out/run.log" | grep -E "DESKEW (PASS|FAIL)" | tail -n 1 || true)

if [ "${DESKEW_RECORD:-0}" = 1 ]; then
    runs=${RUNS_DIR:-runs}
    mkdir -p "$runs"
    record=$runs/deskew_seed$seed.txt
    [ "$netlist" = 1 ] && record=$runs/deskew_netlist_seed$seed.txt
    {
        echo "# Deskew simulation, 20 resets, generated by tests/run_deskew.sh (DESKEW_RECORD=1, seed $seed)"
        echo "# commit $commit"
        if [ "$netlist" = 1 ]; then
            for file in "$top_netlist" "$lane_netlist"; do
                echo "# netlist $file, sha256 $(sha256sum "$file" | cut -c1-16)"
            done
            echo "# flop, latch and SRAM outputs delayed 5 ps, $(verilator --version), run time $elapsed s"
        else
            echo "# RTL, $(verilator --version)"
        fi
        echo "# skew ps: delay of lane 0 to 7 in ps, 1000 ps per sample"
        echo "# rx phase ps: rising edge of rx<n>_clk after the last rising edge of core_clk"
        echo "# latency: from the marker sample in the read register to acq_data"
        echo "$result"
    } > "$record"
    echo "record written to $record"
fi

if [ "$status" -ne 0 ] || [ "$last" != "DESKEW PASS" ]; then
    echo "deskew simulation failed (status $status), log in $out/run.log"
    exit 1
fi
