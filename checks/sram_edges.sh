#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# sram_edges.sh
# SRAM clock edges against access cycles in the workload
# ---------------------------------------------------------------------------
# checks/sram_edges.sh [--rtl DIR] [--tb DIR] [--out DIR] [--tabulate]
# [--record FILE [--label TEXT]]. The RTL is rtl/ or DIR's, the bench tb/
# or DIR's. The last line is SRAM EDGES PASS or SRAM EDGES FAIL, and the
# exit status is 0 only on PASS. With --tabulate the equality is not
# required, for RTL whose SRAMs are clocked in every cycle, and the last
# line is SRAM EDGES TABULATED when the table is complete.
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
tb=tb
out=build/sram_edges
mode=check
option=
record=
label=
while [ $# -gt 0 ]; do
    case $1 in
        --rtl)      rtl=$2; shift 2 ;;
        --tb)       tb=$2; shift 2 ;;
        --out)      out=$2; shift 2 ;;
        --tabulate) mode=tabulate option=" --tabulate"; shift ;;
        --record)   record=$2; shift 2 ;;
        --label)    label=$2; shift 2 ;;
        *) echo "sram_edges.sh: unknown argument $1"; echo "SRAM EDGES FAIL"; exit 1 ;;
    esac
done
mkdir -p "$out"

fail() {
    echo "$1"
    echo "SRAM EDGES FAIL"
    exit 1
}

read -r -a design < <(python3 checks/design_files.py imc_top "$rtl") ||
    fail "sram_edges.sh: designs/imc_top.json could not be read"
models="tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v tests/models/ICGx1_ASAP7_75t_R.v"

bash checks/workload_sim.sh "$out" "$tb" $models "${design[@]}" checks/sram_edges.sv ||
    fail "sram_edges.sh: no workload run of $rtl"

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
python3 - "$out/run.log" "$mode" > "$out/table.txt" <<'EOF'
import sys

log, mode = sys.argv[1], sys.argv[2]
expected = [f"g_phase[{phase}].u_slice.u_sram.u_ram" for phase in range(8)]
expected += [f"u_estimator.u_decimator.g_block[{block}].u_sram.u_ram" for block in range(2)]

core_cycles = []
rows = {}
problems = []
for line in open(log):
    if not line.startswith("COUNT "):
        continue
    fields = line.split()
    if fields[1] == "core_clk" and len(fields) == 4:
        core_cycles.append(int(fields[3]))
    elif fields[1] == "sram" and len(fields) == 7:
        # imc_top_tb.<dut>.<path to the wrapper>.u_sram_edges
        path = ".".join(fields[2].split(".")[2:-1]) + ".u_ram"
        if path in rows:
            problems.append(f"{path} counted twice")
        rows[path] = (fields[3], int(fields[4]), int(fields[5]), int(fields[6]))
    else:
        problems.append(f"unparsed line: {line.strip()}")

if len(core_cycles) != 1:
    problems.append(f"{len(core_cycles)} core_clk counts at the top, expected 1")
cycles = core_cycles[0] if core_cycles else 0

print(f"core_clk cycles of the workload run: {cycles}")
print()
print(f"{'SRAM':<48} {'macro':<16} {'clock edges':>11} {'access cycles':>13} {'edges/1000':>10} {'accesses/1000':>13}  result")
for path in expected + sorted(set(rows) - set(expected)):
    if path not in rows:
        print(f"{path:<48} {'':<16} {'':>11} {'':>13} {'':>10} {'':>13}  missing")
        problems.append(f"{path} missing")
        continue
    macro, edges, accesses, wrapper_cycles = rows[path]
    result = "equal" if edges == accesses else f"{edges - accesses:+d} edges"
    if path not in expected:
        problems.append(f"{path} is not one of the ten SRAMs")
        result = "unexpected"
    if edges == 0 or accesses == 0:
        problems.append(f"{path} has no {'clock edges' if edges == 0 else 'accesses'}, and the workload accesses it")
        result = "zero"
    if wrapper_cycles != cycles:
        problems.append(f"{path}: {wrapper_cycles} wrapper clock cycles against {cycles} of core_clk")
    if edges != accesses and mode == "check":
        problems.append(f"{path}: {edges} clock edges, {accesses} access cycles")
    edge_rate = 1000.0 * edges / cycles if cycles else 0.0
    access_rate = 1000.0 * accesses / cycles if cycles else 0.0
    print(f"{path:<48} {macro:<16} {edges:>11} {accesses:>13} {edge_rate:>10.1f} {access_rate:>13.1f}  {result}")
print()
for problem in problems:
    print(f"FAIL  {problem}")
if problems:
    sys.exit(1)
EOF
status=$?
cat "$out/table.txt"

if [ -n "$record" ]; then
    commit=$(git rev-parse --short HEAD 2>/dev/null || echo none)
    digest=$(cat "${design[@]}" | sha256sum | cut -c1-16)
    mkdir -p "$(dirname "$record")"
    {
        echo "# ${label:+$label: }made by checks/sram_edges.sh$option at commit $commit from the RTL in $rtl (sha256 $digest over the top's files) and the bench in $tb, run +test=workload +seed=1 +period_ns=1, $(verilator --version)"
        cat "$out/table.txt"
    } > "$record"
    echo "record written to $record"
fi

[ "$status" -eq 0 ] || fail "sram_edges.sh: the table of $rtl has failures"
if [ "$mode" = tabulate ]; then
    echo "SRAM EDGES TABULATED"
else
    echo "SRAM EDGES PASS"
fi
