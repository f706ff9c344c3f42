# ---------------------------------------------------------------------------
# power_table.py
# Workload power tables by partition, SRAM and unit
# ---------------------------------------------------------------------------
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict


class TableError(Exception):
    pass


GROUPS = ("clock", "sequential", "combinational")

# Top units by the leading name of their registers, in the order of the tables
UNITS = ("u_deskew", "u_acq", "u_swap", "g_phase", "u_loader", "u_estimator",
         "u_ahb", "u_handshake", "u_regs")
UNIT_NAME = re.compile(r"^(?:(g_phase)\[\d+\]|(u_[a-z]+))\.")
CLOCK_TREE = re.compile(r"^(clkbuf|clkbalance|clkload|clktrunk|delaybuf)(_|\d)")
SRAM_CELL = re.compile(r"^fakeram_")
PARTITION = re.compile(r"^u_lane\d+$")


def read_tsv(path, columns):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != list(columns):
        raise TableError(f"{path} does not start with the columns {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise TableError(f"{path}:{number}: unparsed line '{line}'")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        raise TableError(f"{path} has no rows")
    return rows


def watts(row, column, path):
    try:
        return float(row[column])
    except ValueError:
        raise TableError(f"{path}: '{row[column]}' in {column} is not a number")


# ---------------------------------------------------------------------------
# Units of the top's cells
# ---------------------------------------------------------------------------
# A named register, SRAM or spare cell belongs to the unit of its name, and
# a buffer, balancing cell or dummy load of the tree builder to the clock
# tree. The flattened netlist keeps no name for the other cells, so each
# goes with the registers and SRAMs that its outputs reach through unnamed
# logic, or, reaching none, with those that drive it. A cell whose cone has
# no unit with at least half of its endpoints is counted as shared, under
# others.
def named_unit(name):
    if CLOCK_TREE.match(name):
        return "clock tree"
    if PARTITION.match(name):
        return "partition"
    match = UNIT_NAME.match(name)
    if match:
        unit = match.group(1) or match.group(2)
        return unit if unit in UNITS else "others"
    if re.match(r"^(spare_|u_reset_|u_irq_sync)", name):
        return "others"
    return None


def endpoint_sets(order, edges, fixed):
    """Named endpoints that each cell reaches along edges through unnamed cells."""
    reached = {}
    for start in order:
        if start in reached or start in fixed:
            continue
        stack = [(start, iter(edges.get(start, ())))]
        found = {start: set()}
        while stack:
            node, children = stack[-1]
            child = next(children, None)
            if child is None:
                stack.pop()
                reached[node] = found.pop(node)
                if stack:
                    found[stack[-1][0]] |= reached[node]
                continue
            if child in fixed:
                found[node].add(child)
            elif child in reached:
                found[node] |= reached[child]
            elif child not in found:
                found[child] = set()
                stack.append((child, iter(edges.get(child, ()))))
    return reached


def vote(endpoints, fixed):
    counts = defaultdict(int)
    for endpoint in endpoints:
        unit = fixed[endpoint]
        if unit in UNITS or unit == "others":
            counts[unit] += 1
    if not counts:
        return None
    unit, count = max(sorted(counts.items()), key=lambda item: item[1])
    return unit if 2 * count >= sum(counts.values()) else "others"


def assign_units(instances, fanout):
    fixed = {}
    for name, row in instances.items():
        unit = named_unit(name)
        if unit is not None and unit != "clock tree":
            fixed[name] = unit
    forward = {}
    backward = defaultdict(list)
    for name, loads in fanout.items():
        cells = [load for load in loads if not load.startswith("<")]
        for load in cells:
            if load not in instances:
                raise TableError(f"fanout names {load}, which is not an instance")
            backward[load].append(name)
        forward[name] = cells

    order = sorted(instances)
    ahead = endpoint_sets(order, forward, fixed)
    behind = endpoint_sets(order, backward, fixed)
    units = {}
    for name, row in instances.items():
        unit = named_unit(name)
        if unit is None:
            unit = vote(ahead.get(name, ()), fixed) or vote(behind.get(name, ()), fixed) or "others"
        units[name] = unit
    return units


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_fanout(path):
    fanout = {}
    try:
        with open(path) as handle:
            for line in handle.read().splitlines():
                fields = line.split("\t")
                if not fields[0]:
                    raise TableError(f"{path}: unparsed line '{line}'")
                fanout[fields[0]] = fields[1:]
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    return fanout


def read_groups(path):
    columns = ("group", "internal_w", "switching_w", "leakage_w", "total_w")
    groups = {row["group"]: [watts(row, column, path) for column in columns[1:]] for row in read_tsv(path, columns)}
    missing = {"total", "sequential", "combinational", "clock", "macro", "pad"} - set(groups)
    if missing:
        raise TableError(f"{path} has no group {', '.join(sorted(missing))}")
    return groups


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise TableError(f"cannot read {path}: {error}")


def figure(report, key, path):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)):
        raise TableError(f"{path} has no figure {key}")
    return float(value)


def saif_clock_toggles(path, instances):
    """Toggle count of the clk pin of each named SAIF instance."""
    toggles = {}
    current = None
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*\(INSTANCE (\S+)\s*$", line)
                if match:
                    current = match.group(1) if match.group(1) in instances else None
                    continue
                match = re.match(r"^\s*\(clk \(.*\(TC (\d+)\)", line)
                if match and current:
                    toggles[current] = int(match.group(1))
                    current = None
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    missing = set(instances) - set(toggles)
    if missing:
        raise TableError(f"{path} has no clk pin of {', '.join(sorted(missing))}")
    return toggles


def saif_duration_ns(path):
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    scale = duration = None
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", line)
                if match:
                    scale = int(match.group(1)) * units[match.group(2)]
                match = re.match(r"^\(DURATION\s+(\d+)\)", line)
                if match:
                    duration = int(match.group(1))
                if line.lstrip().startswith("(INSTANCE"):
                    break
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    if scale is None or duration is None:
        raise TableError(f"{path} has no TIMESCALE or DURATION in its header")
    return duration * scale


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
def table(heading, rows):
    widths = [max(len(str(row[i])) for row in [heading] + rows) for i in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(heading), rule] + [line(row) for row in rows] + [rule]) + "\n"


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Workload power tables of the top")
    parser.add_argument("--top", required=True, help="folder of the top's power_report.tcl run")
    parser.add_argument("--partition-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--limits", required=True, help="the top's limits file")
    parser.add_argument("--activity", required=True, help="the SAIF of the workload")
    parser.add_argument("--compare", help="a sign-off report.json of the top to reconcile with")
    parser.add_argument("--compare-instances", help="that sign-off's power/instances.tsv")
    parser.add_argument("--out", required=True, help="file for the tables")
    parser.add_argument("--units-out", help="file for each instance's unit")
    arguments = parser.parse_args()

    top = arguments.top
    columns = ("instance", "cell", "group", "internal_w", "switching_w", "leakage_w", "total_w")
    instances = {row["instance"]: row for row in read_tsv(f"{top}/instances.tsv", columns)}
    fanout = read_fanout(f"{top}/fanout.tsv")
    if set(fanout) != set(instances):
        raise TableError("fanout.tsv and instances.tsv list different instances")
    clock_pins = {row["instance"]: row for row in read_tsv(
        f"{top}/sram_clock.tsv",
        ("instance", "clock_density_per_s", "clock_origin", "clock_pin_internal_w", "other_internal_w"))}
    top_groups = read_groups(f"{top}/groups.tsv")

    # Each partition counts at its own run's power, split as that run splits it
    partition_path = arguments.partition_report
    partition_report = read_json(partition_path)
    partition_mw = figure(partition_report, "power_mw", partition_path)
    partition_groups = [figure(partition_report, f"{group}_power_mw", partition_path) for group in GROUPS]
    try:
        with open(arguments.limits, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise TableError(f"cannot read {arguments.limits}: {error}")
    adders = limits.get("power", {}).get("macro_mw", {})
    workload_ns = saif_duration_ns(arguments.activity)

    # Split of the instances
    srams = {}
    partitions = []
    units = assign_units(instances, fanout)
    unit_power = defaultdict(lambda: defaultdict(float))
    own = defaultdict(float)
    for name, row in instances.items():
        total = watts(row, "total_w", top)
        if SRAM_CELL.match(row["cell"]):
            srams[name] = row
        elif row["cell"] == "imc_lane":
            partitions.append(name)
        else:
            if row["group"] not in GROUPS:
                raise TableError(f"{name} ({row['cell']}) falls in group {row['group']}")
            unit_power[units[name]][row["group"]] += total
            own[row["group"]] += total
            for column in ("internal_w", "switching_w", "leakage_w"):
                own[column] += watts(row, column, top)
    if set(srams) != set(clock_pins):
        raise TableError("the SRAMs of instances.tsv and sram_clock.tsv differ")

    # sta takes a clock pin's activity from its clock unless a gate lies on
    # the way, so each SRAM clock pin's rate is held to the dump's
    toggles = saif_clock_toggles(arguments.activity, set(srams))
    for name, row in clock_pins.items():
        rate = watts(row, "clock_density_per_s", top) * workload_ns * 1e-9
        if abs(rate - toggles[name]) > 0.01 * max(toggles[name], 1):
            raise TableError(f"{name}: sta takes {rate:.0f} clock edges ({row['clock_origin']}), "
                             f"the dump has {toggles[name]}")
    if not partitions:
        raise TableError("the top has no partition")
    for row in srams.values():
        if row["cell"] not in adders:
            raise TableError(f"the limits add no power to {row['cell']}")

    text = [f"Generated by checks/power_table.py from {top}, workload {workload_ns:.3f} ns (the SAIF's duration)\n"]

    # Partitions
    values = [f"{value:.3f}" for value in partition_groups + [partition_mw]]
    rows = [[name, *values] for name in sorted(partitions)]
    count = len(partitions)
    rows.append(["sum", *[f"{value * count:.3f}" for value in partition_groups + [partition_mw]]])
    text.append(table(["partition", "clock", "sequential", "combinational", "total"], rows))

    # SRAMs
    rows = []
    sram_sum = defaultdict(float)
    for name in sorted(srams, key=lambda item: (not item.startswith("g_phase"), item)):
        row = srams[name]
        # The clock pin's share is the SRAM's internal power less that of its
        # other pins, which the debug report rounds much less in watts
        internal = watts(row, "internal_w", top)
        other = watts(clock_pins[name], "other_internal_w", top)
        clock = internal - other
        printed = watts(clock_pins[name], "clock_pin_internal_w", top)
        if abs(clock - printed) > 0.006 * printed + 1e-9:
            raise TableError(f"{name}: clock pin {clock} W from the totals, {printed} W in the debug report")
        values = {
            "clock pin": clock,
            "other internal": other,
            "switching": watts(row, "switching_w", top),
            "leakage": watts(row, "leakage_w", top),
            "limits": adders[row["cell"]] * 1e-3,
        }
        values["total"] = sum(values.values())
        for key, value in values.items():
            sram_sum[key] += value
        rows.append([name, *[mw(value) for value in values.values()]])
    rows.append(["sum", *[mw(value) for value in sram_sum.values()]])
    text.append(table(["SRAM", "clock pin", "other internal", "switching", "leakage", "limits' adder",
                       "total"], rows))

    # Units
    rows = []
    unit_sum = defaultdict(float)
    for unit in UNITS + ("clock tree", "others"):
        values = [unit_power[unit][group] for group in GROUPS]
        for group, value in zip(GROUPS, values):
            unit_sum[group] += value
        rows.append([unit, *[mw(value) for value in values], mw(sum(values))])
    leftover = set(unit_power) - set(UNITS) - {"clock tree", "others"}
    if leftover:
        raise TableError(f"cells fall in units outside the table: {', '.join(sorted(leftover))}")
    rows.append(["sum", *[mw(unit_sum[group]) for group in GROUPS], mw(sum(unit_sum.values()))])
    text.append(table(["unit", "clock", "sequential", "combinational", "total"], rows))

    # Total as the sign-off counts it
    own_total = sum(own[group] for group in GROUPS)
    sram_liberty = sram_sum["total"] - sram_sum["limits"]
    total_mw = (own_total + sram_sum["total"]) * 1e3 + partition_mw * len(partitions)
    macro_mw = sram_sum["total"] * 1e3 + partition_mw * len(partitions)
    ours = {
        "power_mw": total_mw,
        "internal_power_mw": (own["internal_w"] + sram_sum["clock pin"] + sram_sum["other internal"]) * 1e3,
        "switching_power_mw": (own["switching_w"] + sram_sum["switching"]) * 1e3,
        "leakage_power_mw": (own["leakage_w"] + sram_sum["leakage"]) * 1e3,
        "clock_power_mw": own["clock"] * 1e3,
        "sequential_power_mw": own["sequential"] * 1e3,
        "combinational_power_mw": own["combinational"] * 1e3,
        "macro_power_mw": macro_mw,
        "workload_ns": workload_ns,
    }

    # The design's groups from report_power must give the same split
    for group in GROUPS:
        if abs(top_groups[group][3] - own[group]) > 1e-9 + 1e-4 * own[group]:
            raise TableError(f"group {group}: instances give {own[group]} W, report_power {top_groups[group][3]} W")
    if abs(top_groups["macro"][3] - sram_liberty) > 1e-9 + 1e-4 * sram_liberty:
        raise TableError(f"macros: SRAMs give {sram_liberty} W, report_power {top_groups['macro'][3]} W")

    rows = [["top cells", mw(own_total)], ["SRAMs, Liberty", mw(sram_liberty)],
            ["SRAMs, limits' adder", mw(sram_sum["limits"])],
            [f"partitions, {len(partitions)} x own run", f"{partition_mw * len(partitions):.3f}"],
            ["total", f"{total_mw:.3f}"]]
    text.append(table(["part", "mW"], rows))

    if arguments.compare:
        report = read_json(arguments.compare)
        rows = []
        for key, value in ours.items():
            theirs = figure(report, key, arguments.compare)
            rows.append([key, f"{value:.3f}", f"{theirs:.3f}", f"{value - theirs:+.3f}"])
        text.append(table(["figure", "this run", "sign-off", "difference"], rows))

    if arguments.compare_instances:
        path = arguments.compare_instances
        theirs = {row["instance"]: row for row in
                  read_tsv(path, ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"))}
        extra = set(theirs) - set(instances)
        extra_w = sum(watts(theirs[name], "total_w", path) for name in extra)
        text.append(f"instances of the sign-off's list alone: {len(extra)}, {extra_w * 1e3:.3f} mW; "
                    f"of this run's alone: {len(set(instances) - set(theirs))}\n")
        by_unit = defaultdict(lambda: [0.0, 0.0])
        for name, row in instances.items():
            if name in theirs and not SRAM_CELL.match(row["cell"]) and row["cell"] != "imc_lane":
                by_unit[units[name]][0] += watts(row, "total_w", top)
                by_unit[units[name]][1] += watts(theirs[name], "total_w", path)
        rows = [[unit, mw(by_unit[unit][0]), mw(by_unit[unit][1]), f"{(by_unit[unit][0] - by_unit[unit][1]) * 1e3:+.3f}"]
                for unit in UNITS + ("clock tree", "others")]
        text.append(table(["unit", "this run", "sign-off", "difference"], rows))

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text))
    if arguments.units_out:
        with open(arguments.units_out, "w") as handle:
            handle.write("instance\tunit\n")
            handle.writelines(f"{name}\t{units[name]}\n" for name in sorted(units))
    sys.stdout.write("\n".join(text))


if __name__ == "__main__":
    try:
        main()
    except TableError as error:
        print(f"power_table.py: {error}", file=sys.stderr)
        print("POWER FAIL")
        sys.exit(1)
