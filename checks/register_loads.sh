#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# register_loads.sh
# Loads of the top's register groups in the workload
# ---------------------------------------------------------------------------
# checks/register_loads.sh [--rtl DIR] [--tb DIR] [--reference DIR]
# [--out DIR] [--record FILE [--label TEXT]]. The RTL is rtl/ or DIR's, the
# bench tb/ or DIR's, and the clocking of each group's registers is also
# looked up in the reference RTL (rtl/ by default). The table judges
# nothing, so the last line is REGISTER LOADS TABULATED when it is complete
# and REGISTER LOADS FAIL when a step could not run.
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
tb=tb
reference=rtl
out=build/register_loads
record=
label=
while [ $# -gt 0 ]; do
    case $1 in
        --rtl)       rtl=$2; shift 2 ;;
        --tb)        tb=$2; shift 2 ;;
        --reference) reference=$2; shift 2 ;;
        --out)       out=$2; shift 2 ;;
        --record)    record=$2; shift 2 ;;
        --label)     label=$2; shift 2 ;;
        *) echo "register_loads.sh: unknown argument $1"; echo "REGISTER LOADS FAIL"; exit 1 ;;
    esac
done
mkdir -p "$out"

fail() {
    echo "$1"
    echo "REGISTER LOADS FAIL"
    exit 1
}

for tool in yosys python3 make; do
    command -v $tool > /dev/null || fail "register_loads.sh: $tool not found"
done

# Synthesis settings of the top
setting() {
    make --no-print-directory -s -f flow/imc_top/config.mk -f <(printf 'value:\n\t@echo $(%s)\n' "$1") value
}
export GROUPS_UNITS GROUPS_MIN_FLOPS GROUPS_SYNTH_ARGS
GROUPS_UNITS=$(setting SYNTH_UNITS)
GROUPS_MIN_FLOPS=$(setting CLOCK_GATE_MIN_FLOPS)
GROUPS_SYNTH_ARGS=$(setting SYNTH_ARGS)
[ -n "$GROUPS_UNITS" ] && [ -n "$GROUPS_MIN_FLOPS" ] ||
    fail "register_loads.sh: no SYNTH_UNITS or CLOCK_GATE_MIN_FLOPS in flow/imc_top/config.mk"

models="tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v tests/models/ICGx1_ASAP7_75t_R.v"

# ---------------------------------------------------------------------------
# Register groups of the RTL and of the reference
# ---------------------------------------------------------------------------
groups() {
    local dir=$1
    local where=$2
    mkdir -p "$where"
    GROUPS_OUT=$where GROUPS_FILES="$models $(python3 checks/design_files.py imc_top "$dir")" \
        yosys -q -l "$where/yosys.log" -c checks/register_groups.tcl > /dev/null 2>&1 ||
        fail "register_loads.sh: synthesis of $dir failed, log in $where/yosys.log"
    echo "$dir: $(grep -E '^Converted [0-9]+ FFs' "$where/yosys.log" | tail -n 1) by the clock-gating pass"
}
groups "$rtl" "$out/rtl"
groups "$reference" "$out/reference"

python3 checks/register_loads.py probes "$out/rtl/before.json" "$out/rtl/gated.json" \
    "$out/probes.json" "$out/bind.sv" || fail "register_loads.sh: no probes"
yosys -q -l "$out/probes.log" -p "read_json $out/probes.json; setattr -set keep 1 w:load_probe_*; setattr -mod -unset keep_hierarchy; \
    hierarchy -top imc_top; flatten; write_verilog -noattr $out/imc_top_probed.v" > /dev/null 2>&1 ||
    fail "register_loads.sh: the probed netlist was not written, log in $out/probes.log"

# ---------------------------------------------------------------------------
# Workload run and table
# ---------------------------------------------------------------------------
# The top is simulated as synthesis reads it before the clock-gating pass,
# with each group's load enable kept as a probe, because the RTL does not
# name most of the enables that synthesis derives. The partitions are RTL.
read -r -a lane < <(python3 checks/design_files.py imc_lane "$rtl")
bash checks/workload_sim.sh "$out" "$tb" $models "${lane[@]}" "$out/imc_top_probed.v" \
    checks/register_loads.sv "$out/bind.sv" || fail "register_loads.sh: no workload run of $rtl"

python3 checks/register_loads.py table "$out/rtl/before.json" "$out/rtl/gated.json" "$out/run.log" \
    "$out/reference/before.json" "$out/reference/gated.json" "${reference%/}/" > "$out/table.txt" || {
    cat "$out/table.txt"
    fail "register_loads.sh: no table"
}
cat "$out/table.txt"

if [ -n "$record" ]; then
    commit=$(git rev-parse --short HEAD 2>/dev/null || echo none)
    digest=$(cat $(python3 checks/design_files.py imc_top "$rtl") | sha256sum | cut -c1-16)
    mkdir -p "$(dirname "$record")"
    {
        echo "# ${label:+$label: }made by checks/register_loads.sh at commit $commit from the RTL in $rtl (sha256 $digest over the top's files), clocking in the reference RTL $reference, bench in $tb, run +test=workload +seed=1 +period_ns=1, $(yosys -V | cut -d' ' -f1-2), $(verilator --version)"
        cat "$out/table.txt"
    } > "$record"
    echo "record written to $record"
fi
echo "REGISTER LOADS TABULATED"
