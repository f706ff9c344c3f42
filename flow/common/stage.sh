#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# stage.sh
# Runs one ORFS stage when its inputs changed
# ---------------------------------------------------------------------------
# stage.sh LEVEL STAGE [INPUT...]
# A stage is redone when the hash of its inputs differs from the one in
# build/flow/LEVEL/STAGE.stamp. The hash covers the previous stage's stamp,
# the stage's own section of config.mk, the listed files and the settings
# that flow.mk passes on make's command line, so dates play no part.
set -euo pipefail

level=$1
stage=$2
shift 2

project=$(pwd)
build=$project/build/flow/$level
config=$project/flow/$level/config.mk
results=$build/results/asap7/$level/base
stamp=$build/$stage.stamp
log=$build/$stage.log
mkdir -p "$build"

# Two makes on one level would write the same databases: the second waits
exec 9>"$build/.lock"
flock 9

# ORFS's steps within a stage depend on each other by files that its
# makefile does not name, so they run one at a time even under make -j.
# The route stage takes ROUTE_CORES threads where config.mk sets it.
cores=$FLOW_CORES
orfs() {
    make -j1 --no-print-directory -C "$FLOW_HOME" \
        DESIGN_CONFIG="$config" \
        WORK_HOME="$build" \
        NUM_CORES="$cores" \
        DONT_USE_CELLS="$FLOW_DONT_USE" \
        "$@"
}

# Text of one ruled section of config.mk, by its title
section() {
    local text
    text=$(awk -v title="# $1" '
        { line[NR] = $0 }
        END {
            for (i = 1; i <= NR; i++) {
                if (line[i] ~ /^# -+$/ && line[i + 2] ~ /^# -+$/) {
                    keep = (line[i + 1] == title)
                    i += 2
                    continue
                }
                if (keep) print line[i]
            }
        }' "$config")
    if [ -z "$text" ]; then
        echo "stage.sh: section '$1' not found in $config" >&2
        exit 1
    fi
    printf '%s\n' "$text"
}

# ---------------------------------------------------------------------------
# Stage table
# ---------------------------------------------------------------------------
abstract_source=${FLOW_ABSTRACT_SOURCE:-6_final}

# A level whose config.mk has an ECO section is finished by the eco stage,
# which writes the variant that its views and sign-off read
variant=base
if grep -q '^# ECO$' "$config"; then
    variant=eco
fi
case $stage in
    synth)     previous=;          sections=(Synthesis);                targets=(do-yosys-canonicalize do-yosys do-1_synth); output=$results/1_synth.odb ;;
    floorplan) previous=synth;     sections=("Constraints and corners" Floorplan); targets=(do-2_1_floorplan); output=$results/2_floorplan.odb ;;
    place)     previous=floorplan; sections=(Placement);                targets=(do-place);      output=$results/3_place.odb ;;
    cts)       previous=place;     sections=("Clock tree");             targets=(do-cts);        output=$results/4_cts.odb ;;
    route)     previous=cts;       sections=("Routing and finishing");  targets=(do-route);      output=$results/5_route.odb ;;
    final)     previous=route;     sections=("Routing and finishing");  targets=(do-finish do-gds); output=$results/6_final.gds ;;
    eco)       previous=final;     sections=(ECO);                      targets=();              output=$build/results/asap7/$level/eco/6_final.gds ;;
    abstract)
        case $abstract_source in
            3_place) previous=place ;;
            4_cts)   previous=cts ;;
            6_final) previous=final; [ "$variant" != base ] && previous=$variant ;;
            *) echo "stage.sh: abstract source $abstract_source is not a saved stage" >&2; exit 1 ;;
        esac
        sections=(Views)
        targets=()
        output=$build/views/${level}_shift_typical.lib
        [ "$level" = imc_lane ] && output=$build/views/${level}_flow_fast.lib
        ;;
    *) echo "stage.sh: unknown stage $stage" >&2; exit 1 ;;
esac

if [ -n "$previous" ] && [ ! -f "$build/$previous.stamp" ]; then
    echo "stage.sh: $level $previous has not been run" >&2
    exit 1
fi

# ---------------------------------------------------------------------------
# Hash of the inputs
# ---------------------------------------------------------------------------
# The RTL counts for synthesis and the constraints for every later stage
settings=$(orfs print-VERILOG_FILES print-SDC_FILE print-ROUTE_CORES)
sdc=$(sed -n 's/^SDC_FILE: //p' <<<"$settings")
route_cores=$(sed -n 's/^ROUTE_CORES: *//p' <<<"$settings")
if [ "$stage" = route ] && [ -n "$route_cores" ]; then
    cores=$route_cores
fi
if [ "$stage" = synth ]; then
    set -- "$@" $(sed -n 's/^VERILOG_FILES: //p' <<<"$settings")
else
    set -- "$@" "$sdc"
fi

hash=$(
    echo "stage $stage"
    echo "settings $cores $FLOW_DONT_USE"
    # A trial without the ECO's buffer step must not stand for the stage
    if [ "$stage" = eco ] && [ -n "${ECO_BUFFER_STEP:-}" ]; then
        echo "eco_buffer_step $ECO_BUFFER_STEP"
    fi
    [ "$stage" = abstract ] && echo "source $abstract_source"
    [ -n "$previous" ] && cat "$build/$previous.stamp"
    awk 'NR > 4 && /^# -+$/ { exit } NR > 4' "$config"
    for title in "${sections[@]}"; do
        section "$title"
    done
    # Paths count from the project, so that another checkout of the same
    # files reuses the stage
    for input in "$@"; do
        echo "file ${input#"$project"/}"
        cat "$input"
    done
)
hash=$(printf '%s\n' "$hash" | sha256sum | cut -d' ' -f1)

if [ -f "$output" ] && [ "$(cat "$stamp" 2>/dev/null)" = "$hash" ]; then
    echo "$level $stage: inputs unchanged"
    exit 0
fi

# A change to this script's own hashing can mark finished stages as done
# again without a run (FLOW_STAMP_ONLY=1), as long as the output exists.
if [ "${FLOW_STAMP_ONLY:-0}" = 1 ] && [ -f "$output" ]; then
    echo "$hash" >"$stamp"
    echo "$level $stage: stamped without a run"
    exit 0
fi

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
rm -f "$stamp"
echo "$level $stage: running, log in $log"
start=$SECONDS

if [ "$stage" = floorplan ]; then
    # ORFS reads the constraints from the synthesis results
    cp "$sdc" "$results/1_synth.sdc"
fi

if [ "$stage" = eco ]; then
    # Repair on the routed database, then the flow's final report and GDS
    # of the eco variant
    eco_results=$build/results/asap7/$level/eco
    rm -rf "$eco_results"
    mkdir -p "$eco_results"
    cp "$results/5_route.sdc" "$eco_results/6_final.sdc"

    # Reference pin of the port budgets, read flat on the routed level
    reference=$build/eco_reference/reference.txt
    rm -rf "$build/eco_reference"
    CHECK_TOP_NETLIST=$results/6_final.v CHECK_TOP_SPEF=$results/6_final.spef \
        CHECK_OUT=$build/eco_reference CHECK_REFERENCE_OUT=$reference \
        bash "$project/checks/run_sta.sh" flat_reference "$level" slow >"$log" 2>&1

    orfs run FLOW_VARIANT=eco RUN_SCRIPT="$project/flow/common/eco.tcl" \
        ECO_SOURCE="$results/6_final.odb" ECO_SPEF="$results/6_final.spef" \
        ECO_FLAT_REFERENCE="$reference" \
        RUN_LOG_NAME_STEM=6_0_eco >>"$log" 2>&1
    orfs FLOW_VARIANT=eco do-6_report do-gds >>"$log" 2>&1
elif [ "$stage" = abstract ]; then
    # One corner per session, from constraints without a driving cell
    mkdir -p "$build/views"
    : >"$log"
    # A level's own views are written over the partition's func views
    for mode in func shift; do
        for corner in slow fast typical; do
            orfs run FLOW_VARIANT=$variant RUN_SCRIPT="$project/flow/common/abstract.tcl" \
                ABSTRACT_SOURCE="$abstract_source" ABSTRACT_CORNER="$corner" \
                CORNERS="$corner" SDC_VIEWS=1 SIGNOFF_MODE="$mode" FLOW_SCAN_FREE=0 \
                LANE_FLOW_VIEW=imc_lane \
                RUN_LOG_NAME_STEM="abstract_${mode}_$corner" >>"$log" 2>&1
        done
    done
    # The partition also gets the flow views that the top's flow reads
    if [ "$level" = imc_lane ]; then
        for corner in slow fast; do
            orfs run FLOW_VARIANT=$variant RUN_SCRIPT="$project/flow/common/abstract.tcl" \
                ABSTRACT_SOURCE="$abstract_source" ABSTRACT_CORNER="$corner" \
                CORNERS="$corner" SDC_VIEWS=1 SIGNOFF_MODE=func FLOW_SCAN_FREE=1 \
                RUN_LOG_NAME_STEM="abstract_flow_$corner" >>"$log" 2>&1
        done
    fi
else
    orfs "${targets[@]}" >"$log" 2>&1
fi

if [ "$stage" = floorplan ]; then
    # The scan swap replaces every flop instance, which strips those cells
    # from the constraints' exceptions in that session: a bound on flops
    # becomes a bound on whole clocks, or an empty -from that no later step
    # can read. Every step after the swap reads the committed file again.
    cp "$sdc" "$results/2_1_floorplan.sdc"
    orfs do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
        do-2_floorplan do-2_floorplan.sdc >>"$log" 2>&1
fi

echo "$hash" >"$stamp"
echo "$level $stage: done in $((SECONDS - start)) s"
