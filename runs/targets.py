#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# targets.py
# README targets table from one build folder
# ---------------------------------------------------------------------------
import argparse
import csv
import json
import os
import re
import shlex
import sys


class Missing(Exception):
    pass


# ---------------------------------------------------------------------------
# Levels and their files in the build folder
# ---------------------------------------------------------------------------
class Level:
    def __init__(self, name, label, design, variant):
        self.name = name
        self.label = label
        self.design = design
        self.variant = variant

    def results(self):
        return f"flow/{self.design}/results/asap7/{self.design}/{self.variant}"

    def layout(self):
        return f"{self.results()}/6_final.def"

    def synth_stat(self):
        return f"flow/{self.design}/reports/asap7/{self.design}/base/synth_stat.txt"

    def final_report(self):
        return f"flow/{self.design}/logs/asap7/{self.design}/{self.variant}/6_report.json"

    def report(self, release=False):
        return f"{'signoff_release' if release else 'signoff'}/{self.name}/report.json"

    def sta(self, mode, corner):
        return f"signoff/{self.name}/timing/{mode}/{corner}/sta.tsv"

    def check(self, name):
        return f"checks/{self.name}/{name}.log"


PARTITION = Level("imc_lane", "partition", "imc_lane", "base")
TOP = Level("imc_top", "top", "imc_top", "eco")

CORNERS = (("slow", "SS"), ("fast", "FF"))
MODES = ("func", "shift")


class Build:
    def __init__(self, root):
        self.root = root
        self.cache = {}
        self.sources = []
        self.levels = [PARTITION, TOP]
        self.tops = [TOP]

    def path(self, name):
        full = os.path.join(self.root, name)
        if not os.path.isfile(full):
            raise Missing(f"no {name}")
        if f"build/{name}" not in self.sources:
            self.sources.append(f"build/{name}")
        return full

    def cached(self, kind, name, reader):
        full = self.path(name)
        if (kind, name) not in self.cache:
            self.cache[kind, name] = reader(full, name)
        return self.cache[kind, name]

    def lines(self, name):
        def read(full, _):
            with open(full, errors="replace") as handle:
                return handle.read().splitlines()
        return self.cached("lines", name, read)

    def json(self, name):
        def read(full, _):
            try:
                with open(full) as handle:
                    return json.load(handle)
            except json.JSONDecodeError as error:
                raise Missing(f"cannot read {name} as JSON ({error.msg}, line {error.lineno})")
        return self.cached("json", name, read)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Missing(f"cannot read '{text}' in {where}")


# ---------------------------------------------------------------------------
# Formats
# ---------------------------------------------------------------------------
def ps(value, signed=False, unit=1000.0):
    return f"{value * unit:{'+' if signed else ''}.1f} ps"


def percent(value):
    return f"{value:.2f}".rstrip("0").rstrip(".") + "%"


def count(value):
    return f"{int(round(value)):,}"


def words(items):
    items = list(items)
    return ", ".join(items[:-1]) + " and " + items[-1] if len(items) > 1 else items[0]


def code(name):
    return f"`{name}`"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def span(clocks):
    clocks = sorted(clocks, key=natural)
    if len(clocks) > 2:
        return f"{code(clocks[0])} to {code(clocks[-1])}"
    return words(code(clock) for clock in clocks)


def place(entries):
    """Corners and modes at which the worst figure stands"""
    corners = list(dict.fromkeys(corner for corner, _ in entries))
    modes = list(dict.fromkeys(mode for _, mode in entries))
    return f"{'/'.join(corners)}, {words(modes)}"


def worst_of(entries, lowest=True):
    """entries are (value, corner, mode) in the unit shown; the worst with every place that shares it"""
    value = (min if lowest else max)(entry[0] for entry in entries)
    return value, [(corner, mode) for figure, corner, mode in entries if round(figure, 1) == round(value, 1)]


# ---------------------------------------------------------------------------
# Sign-off reports
# ---------------------------------------------------------------------------
def report(build, level, release=False):
    data = build.json(level.report(release))
    for key in ("verdict", "figures", "checks"):
        if key not in data:
            raise Missing(f"no '{key}' in {level.report(release)}")
    return data


def figure(build, level, key):
    value = report(build, level)["figures"].get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise Missing(f"no figure {key} in {level.report()}")
    return float(value)


def check(build, level, name):
    found = report(build, level)["checks"].get(name)
    if not isinstance(found, dict) or "status" not in found or "items" not in found:
        raise Missing(f"no check {name} in {level.report()}")
    return found


def item_limit(item, where):
    """Value and limit of an item that reads 'V unit (at most L)'"""
    found = re.match(r"([-0-9.e+]+)(?: \w+)? \(at (?:most|least) ([-0-9.e+]+)\)", item.get("text", ""))
    if not found:
        raise Missing(f"cannot read item {item.get('name')} of {where}")
    return float(found.group(1)), float(found.group(2))


# ---------------------------------------------------------------------------
# Sign-off timing tables (sta.tsv)
# ---------------------------------------------------------------------------
def read_sta(full, name):
    table = {"ports": {}, "slacks": [], "clocks": {}, "delays": {}}
    with open(full, errors="replace") as handle:
        for index, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "port":
                if len(fields) < 3:
                    raise Missing(f"cannot read line {index} of {name}")
                table["ports"][fields[1]] = fields[2]
            elif kind == "slack":
                if len(fields) != 7:
                    raise Missing(f"cannot read line {index} of {name}")
                side, kind_of_check, _, slack, end, start = fields[1:]
                table["slacks"].append((side, kind_of_check, number(slack, name), end, start))
            elif kind == "sdc" and len(fields) > 2 and fields[1] == "create_clock":
                try:
                    clock = fields[fields.index("-name") + 1]
                    period = number(fields[fields.index("-period") + 1], name)
                except (ValueError, IndexError):
                    raise Missing(f"cannot read line {index} of {name}")
                table["clocks"].setdefault(clock, {})["period"] = period
            elif kind == "sdc" and len(fields) > 2 and fields[1] == "set_clock_uncertainty":
                if len(fields) != 5:
                    raise Missing(f"cannot read line {index} of {name}")
                table["clocks"].setdefault(fields[4], {})[fields[2].lstrip("-")] = number(fields[3], name)
            elif kind == "sdc" and len(fields) > 3 and fields[1] in ("set_input_delay", "set_output_delay"):
                if "-max" in fields and fields[-1].startswith("ports:"):
                    port = fields[-1][len("ports:"):]
                    table["delays"].setdefault(port, set()).add(number(fields[2], name))
    if not table["ports"] or not table["slacks"] or not table["clocks"]:
        raise Missing(f"no ports, slacks or clocks in {name}")
    return table


def sta(build, level, mode, corner):
    return build.cached("sta", level.sta(mode, corner), read_sta)


# ---------------------------------------------------------------------------
# Logs of the project's checks
# ---------------------------------------------------------------------------
def rows_in(lines, where, start, pattern):
    """Every line that begins like a table row must read as one"""
    rows = []
    for line in lines:
        if re.match(start, line):
            found = re.match(pattern, line)
            if not found:
                raise Missing(f"cannot read '{line.strip()}' in {where}")
            rows.append(found.groups())
    if not rows:
        raise Missing(f"no table rows in {where}")
    return rows


def verdict(lines, where, word):
    for line in reversed(lines):
        found = re.match(rf"^{word} (PASS|FAIL)$", line)
        if found:
            return found.group(1)
    raise Missing(f"no {word} verdict in {where}")


def result(word):
    return "pass" if word == "PASS" else "**FAIL**"


CLOCK_START = r"^(core_clk|hclk|rx\d*_clk)\s+\S+\s+\d"
CLOCK_ROW = (r"^(\S+)\s+(\S+)\s+\d+\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+[0-9.]+"
             r"\s+\S+\s+\S+\s+(?:pass|FAIL)$")


def read_tree(lines, where):
    verdict(lines, where, "CLOCK_TREE")
    return [(clock, group, float(low), float(high), float(skew))
            for clock, group, low, high, skew in rows_in(lines, where, CLOCK_START, CLOCK_ROW)]


def clock_tree(build, level, corner):
    name = level.check(f"clock_tree_{corner}")
    return read_tree(build.lines(name), name)


def tree_row(rows, clock, group, where):
    for row in rows:
        if row[0] == clock and row[1] == group:
            return row
    raise Missing(f"no {clock} {group} row in {where}")


FLAT_CHECKS = ("setup", "hold", "slew", "port_slew", "port_setup", "port_hold")


def flat_timing(build, level, corner, mode):
    name = level.check(f"flat_timing_{corner}_{mode}")
    lines = build.lines(name)
    state = verdict(lines, name, "FLAT_TIMING")
    rows = rows_in(lines, name, rf"^({'|'.join(FLAT_CHECKS)})\s",
                   r"^(\w+)\s+(-?[0-9.]+)\s+(\S+)\s+(\d+)\s+(pass|FAIL)$")
    table = {row[0]: (number(row[1], name), int(row[3])) for row in rows}
    for wanted in FLAT_CHECKS:
        if wanted not in table:
            raise Missing(f"no {wanted} row in {name}")
    found = re.search(r"\(worst ([0-9.]+) ps at (\S+)\)", "\n".join(lines))
    if not found:
        raise Missing(f"no worst output transition in {name}")
    table["transition"] = (float(found.group(1)), found.group(2))
    table["verdict"] = state
    return table


# ---------------------------------------------------------------------------
# Routed DEF
# ---------------------------------------------------------------------------
def via_metals(via, vias, where):
    if via in vias:
        return vias[via]
    found = re.match(r"^VIA(\d)(\d)$", via)
    if found:
        return {f"M{found.group(1)}", f"M{found.group(2)}"}
    raise Missing(f"unknown via {via} in {where}")


def route_layers(line, vias, where):
    """Metal layers touched by the routing statements of one line, and those carrying wires"""
    touched = set()
    wires = set()
    for found in re.finditer(r"\b(?:ROUTED|NEW)\s+(M\d+)\b(.*?)(?=\bNEW\b|$)", line):
        layer, rest = found.groups()
        touched.add(layer)
        points = re.findall(r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)", rest)
        if len(points) >= 2 and "RECT" not in rest:
            wires.add(layer)
        for via in re.findall(r"\)\s+([A-Za-z_][\w.\[\]]*)", rest):
            if via not in ("RECT", "NEW", "MASK", "VIRTUAL"):
                touched |= via_metals(via, vias, where)
    return touched, wires


def read_def(full, name):
    layout = {"units": None, "die": None, "logic": 0, "vt": {}, "fill": 0, "taps": 0,
              "macros": {}, "spares": [], "partitions": [], "layers": set(),
              "signal": set(), "supply": set(), "pins": set()}
    vias = {}
    section = None
    statement = ""
    with open(full, errors="replace") as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["units"] = number(fields[3], name)
                elif fields[0] == "DIEAREA":
                    points = [number(value, name) for value in re.findall(r"-?\d+", line)]
                    if len(points) < 4:
                        raise Missing(f"cannot read the DIEAREA of {name}")
                    layout["die"] = (max(points[0::2]) - min(points[0::2]), max(points[1::2]) - min(points[1::2]))
                elif fields[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = fields[0]
                continue
            if fields[0] == "END" and fields[1:2] == [section]:
                section = None
                continue
            if section == "VIAS":
                statement += line
                if ";" in line:
                    via = statement.split()[1]
                    vias[via] = set(re.findall(r"\bM\d+\b", statement))
                    statement = ""
            elif section == "COMPONENTS":
                statement += line
                if ";" in line:
                    component(layout, statement, name)
                    statement = ""
            elif section == "PINS":
                layout["pins"] |= set(re.findall(r"\bLAYER (M\d+)\b", line))
            else:
                touched, wires = route_layers(line, vias, name)
                layout["layers"] |= touched
                layout["signal" if section == "NETS" else "supply"] |= wires
    if layout["units"] is None or layout["die"] is None or not layout["logic"]:
        raise Missing(f"no UNITS, DIEAREA or placed cells in {name}")
    if not layout["signal"] or not layout["supply"]:
        raise Missing(f"no routed signal or supply wires in {name}")
    return layout


def component(layout, statement, name):
    found = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
    if not found:
        raise Missing(f"cannot read '{statement.strip()}' in {name}")
    instance, master = found.groups()
    vt = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
    if master.startswith(("FILLER", "DECAP")):
        layout["fill"] += 1
    elif master.startswith("TAPCELL"):
        layout["taps"] += 1
    elif vt:
        layout["logic"] += 1
        layout["vt"][vt.group(1)] = layout["vt"].get(vt.group(1), 0) + 1
        if instance.startswith("spare_"):
            layout["spares"].append(instance)
    else:
        layout["macros"][master] = layout["macros"].get(master, 0) + 1
        if master == PARTITION.design:
            where = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if not where:
                raise Missing(f"cannot read the placement of {instance} in {name}")
            layout["partitions"].append((instance, int(where.group(1)), int(where.group(2)), where.group(3)))


def layout(build, level):
    return build.cached("def", level.layout(), read_def)


def metals(layers):
    ordered = sorted(layers, key=lambda layer: int(layer[1:]))
    return f"{ordered[0]} to {ordered[-1]}" if len(ordered) > 1 else ordered[0]


# ---------------------------------------------------------------------------
# Flow reports: synthesis statistics and the final report
# ---------------------------------------------------------------------------
def synthesized(build, level):
    """Standard cells of the synthesized netlist, macros and partitions aside"""
    name = level.synth_stat()
    lines = build.lines(name)
    heads = [index for index, line in enumerate(lines) if re.match(r"^=== .* ===$", line)]
    if len(heads) != 1 or lines[heads[0]] != f"=== {level.design} ===":
        raise Missing(f"no single statistics section of {level.design} in {name}")
    total = None
    cells = {}
    for line in lines[heads[0] + 1:]:
        found = re.match(r"^\s+(\d+)\s+\S+\s+cells$", line)
        if found:
            total = int(found.group(1))
            continue
        found = re.match(r"^\s+(\d+)\s+[-0-9.E+]+\s+(\S+)$", line)
        if found and total is not None:
            cells[found.group(2)] = cells.get(found.group(2), 0) + int(found.group(1))
        elif total is not None and line.strip() and not line.strip().startswith("Chip area"):
            if not re.match(r"^\s+of which", line):
                raise Missing(f"cannot read '{line.strip()}' in {name}")
    if total is None or sum(cells.values()) != total:
        raise Missing(f"the cell lines of {name} do not add up to its total")
    return sum(value for master, value in cells.items() if re.search(r"_ASAP7_75t_(L|R|SL)$", master))


def placed(build, level):
    """Placed standard cells of the final report, fill, taps and macros aside"""
    name = level.final_report()
    data = build.json(name)
    total = data.get("finish__design__instance__count")
    prefix = "finish__design__instance__count__class:"
    classes = {key[len(prefix):]: value for key, value in data.items() if key.startswith(prefix)}
    if not isinstance(total, int) or not classes or sum(classes.values()) != total:
        raise Missing(f"the cell classes of {name} do not add up to its instance count")
    return sum(value for kind, value in classes.items() if kind not in ("fill_cell", "tap_cell", "macro"))


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
class Table:
    def __init__(self, build):
        self.build = build
        self.rows = []
        self.failures = []

    def row(self, target, limit, parts):
        """parts are (label, function, arguments); a part that fails is shown as FAIL"""
        self.build.sources = []
        texts = []
        for label, function, *arguments in parts:
            try:
                text = function(self.build, *arguments)
            except Missing as error:
                text = f"**FAIL** ({error})"
                self.failures.append(f"{target}{', ' + label if label else ''}: {error}")
            texts.append(f"{label} {text}" if label else text)
        self.rows.append((target, limit, "; ".join(texts), sources(self.build)))

    def per_level(self, target, limit, function, levels=None):
        """One part per level; a row of the top alone carries no label"""
        only_tops = levels is not None
        self.row(target, limit, [("" if only_tops else level.label, function, level)
                                 for level in levels or self.build.levels])


def sources(build):
    """Source files, those that differ in one word put together"""
    items = [re.split(r"([/_.])", name) for name in build.sources]
    items = [[[word] for word in item] for item in items]
    merged = True
    while merged:
        merged = False
        for first in range(len(items)):
            for second in range(first + 1, len(items)):
                a, b = items[first], items[second]
                if len(a) != len(b):
                    continue
                differ = [index for index in range(len(a)) if a[index] != b[index]]
                if len(differ) == 1 and "/" not in a[differ[0]] + b[differ[0]]:
                    a[differ[0]] = list(dict.fromkeys(a[differ[0]] + b[differ[0]]))
                    del items[second]
                    merged = True
                    break
            if merged:
                break
    texts = ["".join(word[0] if len(word) == 1 else "{" + ",".join(word) + "}" for word in item)
             for item in items]
    return ", ".join(code(text) for text in texts) if texts else "none"


# ---------------------------------------------------------------------------
# Figures of the rows
# ---------------------------------------------------------------------------
def throughput(build, level):
    return f"{figure(build, level, 'bench_samples_per_cycle'):.1f}"


def latency(build, name):
    lines = build.lines(name)
    state = verdict(lines, name, "DESKEW")
    resets = rows_in(lines, name, r"^reset\s+\d",
                     r"^reset\s+(\d+)\s+kind\s+\S+\s+skew ps((?:\s+\d+)+)\s+latency \d+ edges, (\d+) cycles$")
    summary = [re.match(r"^checked \d+ vectors over (\d+) resets, latency \d+ edges, (\d+) cycles$", line)
               for line in lines]
    summary = [found for found in summary if found]
    seed = [re.match(r"^seed (\d+)$", line) for line in lines[:3]]
    seed = [found for found in seed if found]
    if not summary or not seed:
        raise Missing(f"no summary or seed line in {name}")
    if int(summary[0].group(1)) != len(resets):
        raise Missing(f"{name} counts {summary[0].group(1)} resets and lists {len(resets)}")
    cycles = sorted({int(row[2]) for row in resets})
    skew = max(int(value) for row in resets for value in row[1].split()) / 1000.0
    cycles_text = f"{cycles[0]}" if len(cycles) == 1 else f"{cycles[0]} to {cycles[-1]}"
    return (f"{cycles_text} cycles after each of {len(resets)} resets, skew up to {skew:.1f} ns, "
            f"seed {seed[0].group(1)}, {result(state)}")


def coverage(build, level):
    return f"{percent(figure(build, level, 'lines_percent'))} / {percent(figure(build, level, 'branches_percent'))}"


def mutants(build, level):
    return (f"{percent(figure(build, level, 'mutants_percent'))} / "
            f"{percent(figure(build, level, 'control_mutants_percent'))}")


def signoff_verdict(build, level):
    texts = []
    for release in (False, True):
        if release and not os.path.isfile(os.path.join(build.root, level.report(True))):
            texts.append("no `--release` run")
            continue
        data = report(build, level, release)
        passed = sum(1 for entry in data["checks"].values()
                     if isinstance(entry, dict) and entry.get("status") == "pass")
        text = f"SIGNOFF {data['verdict']} ({passed} passed)"
        if data.get("not_run"):
            text += f", not run: {words(data['not_run'])}"
        texts.append(f"`--release` {text}" if release else text)
    return ", ".join(texts)


def clocks(build, level):
    texts = []
    for mode in MODES:
        groups = {}
        for clock, values in sta(build, level, mode, "SS")["clocks"].items():
            if not {"period", "setup", "hold"} <= values.keys():
                raise Missing(f"no period or uncertainty of {clock} in {level.sta(mode, 'SS')}")
            groups.setdefault((values["period"], values["setup"], values["hold"]), []).append(clock)
        parts = []
        for (period, setup, hold), names in sorted(groups.items()):
            who = "every clock" if len(groups) == 1 and len(names) > 1 else span(names)
            parts.append(f"{who} {period:g} ns ({setup * 1000:g} / {hold * 1000:g} ps)")
        texts.append(f"{mode} {', '.join(parts)}")
    return ", ".join(texts)


def setup_slack(build, level):
    entries = [(1000 * figure(build, level, f"setup_slack_{mode}_SS_ns"), "SS", mode) for mode in MODES]
    value, places = worst_of(entries)
    return f"{value:+.1f} ps ({place(places)})"


def hold_slack(build, level):
    entries = [(1000 * figure(build, level, f"hold_slack_{mode}_{corner}_ns"), corner, mode)
               for corner in ("SS", "FF") for mode in MODES]
    value, places = worst_of(entries)
    return f"{value:+.1f} ps ({place(places)})"


INTERFACES = {
    "lane": (r"^rx\d+_(data|marker|valid)(\[\d+\])?$", "input", 0.8),
    "acquisition": (r"^acq_(data|valid|overrange)(\[\d+\])?$", "output", 0.65),
    "record": (r"^acq_record_active$", "input", 0.65),
    "ahb_in": (r"^(h(addr|wdata|write|trans|size|burst|prot|sel|ready|mastlock)(\[\d+\])?)$", "input", 2.0),
    "ahb_out": (r"^(hrdata(\[\d+\])?|hreadyout|hresp|irq)$", "output", 2.0),
}


def budget(build, level, interface):
    pattern, direction, budget_ns = INTERFACES[interface]
    tables = {corner: sta(build, level, "func", corner) for corner in ("SS", "FF")}
    ports = [port for port, kind in tables["SS"]["ports"].items() if kind == direction and re.match(pattern, port)]
    if not ports:
        raise Missing(f"no {direction} of the interface in {level.sta('func', 'SS')}")
    wanted = set(ports)
    held = sum(1 for port in ports if tables["SS"]["delays"].get(port) == {budget_ns})
    worst = {}
    seen = {"max": set(), "min": set()}
    for corner, table in tables.items():
        for side, kind, slack, end, start in table["slacks"]:
            port = end if kind.startswith("output") else start
            if kind.startswith("output") != (direction == "output") or port not in wanted:
                continue
            seen[side].add(port)
            if side not in worst or slack < worst[side][0]:
                worst[side] = (slack, corner, port)
    if "max" not in worst or "min" not in worst:
        raise Missing(f"no setup or hold path of the interface in {level.sta('func', 'SS')}")
    plural = "" if len(ports) == 1 else "s"
    texts = [f"{held} of {len(ports)} {direction}{plural} at {budget_ns:g} ns"]
    for side, name in (("max", "setup"), ("min", "hold")):
        slack, corner, port = worst[side]
        who = f", {code(port)}" if len(ports) > 1 else ""
        texts.append(f"{name} {ps(slack, True)} ({corner}{who})")
    for side, name in (("max", "setup"), ("min", "hold")):
        unseen = [code(port) for port in ports if port not in seen[side]]
        if unseen:
            texts.append(f"no worst {name} path from {words(unseen)}")
    return ", ".join(texts)


def clock_slew(build, level):
    return ps(figure(build, level, "clock_slew_ps"), unit=1.0)


def port_skew(build, level):
    worst = {}
    for item in check(build, level, "clocks")["items"]:
        found = re.match(r"^port_skew/func/(\w+)/(\S+)$", item.get("name", ""))
        if not found:
            continue
        value, limit = item_limit(item, level.report())
        clock = re.sub(r"^rx\d+_clk$", "rx_clk", found.group(2))
        if clock not in worst or value > worst[clock][0]:
            worst[clock] = (value, limit, found.group(1))
    if not worst:
        raise Missing(f"no port_skew item in {level.report()}")
    return ", ".join(f"{code(clock)} {ps(value)} ({corner}, limit {limit * 1000:g} ps)"
                     for clock, (value, limit, corner) in sorted(worst.items()))


def physical(build, level):
    texts = []
    drc = check(build, level, "drc")
    windows = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in drc.get("notes", [])]
    windows = [found for found in windows if found]
    text = f"DRC {drc['status']}, {count(figure(build, level, 'drc_violations'))} violations"
    if windows:
        text += f" on {windows[0].group(1)} of {windows[0].group(2)} windows"
    texts.append(text)
    texts.append(f"LVS {check(build, level, 'lvs')['status']}")
    texts.append(f"routing {check(build, level, 'routing')['status']}, "
                 f"{count(figure(build, level, 'router_violations'))} router violations")
    return ", ".join(texts)


def layers(build, level):
    found = layout(build, level)
    return (f"{metals(found['layers'] | found['pins'])} (signal wires {metals(found['signal'])}, "
            f"supply {metals(found['supply'])}, pins {words(sorted(found['pins'], key=natural))})")


def ir_drop(build, level):
    return percent(figure(build, level, "ir_drop_pct"))


def utilization(build, level):
    return percent(figure(build, level, "utilisation_pct"))


def channels(build, level):
    top = layout(build, level)
    partition = layout(build, PARTITION)
    placed_partitions = sorted(top["partitions"], key=lambda entry: entry[1])
    if len(placed_partitions) < 2:
        raise Missing(f"fewer than two partitions in {level.layout()}")
    rows = {entry[2] for entry in placed_partitions}
    turned = any(entry[3] in ("E", "W", "FE", "FW") for entry in placed_partitions)
    width = partition["die"][1] if turned else partition["die"][0]
    gaps = [(second[1] - first[1] - width) / top["units"]
            for first, second in zip(placed_partitions, placed_partitions[1:])]
    low, high = min(gaps), max(gaps)
    text = f"{low:.2f} um" if round(low, 2) == round(high, 2) else f"{low:.2f} to {high:.2f} um"
    return (f"{text}, {len(gaps)} {'channel' if len(gaps) == 1 else 'channels'}, "
            f"{len(placed_partitions)} partitions in "
            f"{'one row' if len(rows) == 1 else f'{len(rows)} rows'}")


def slvt(build, level):
    found = layout(build, level)
    share = 100.0 * found["vt"].get("SL", 0) / found["logic"]
    return f"{share:.1f}% ({count(found['vt'].get('SL', 0))} of {count(found['logic'])})"


def cells(build, level):
    return f"synthesized {count(synthesized(build, level))}, placed {count(placed(build, level))}"


def block_cells(build, level):
    copies = layout(build, level)["macros"].get(PARTITION.design, 0)
    if not copies:
        raise Missing(f"no {PARTITION.design} in {level.layout()}")
    lane_synth, lane_placed = synthesized(build, PARTITION), placed(build, PARTITION)
    top_synth, top_placed = synthesized(build, level), placed(build, level)
    return (f"synthesized {count(copies * lane_synth + top_synth)}, "
            f"placed {count(copies * lane_placed + top_placed)} "
            f"({copies} x {count(lane_placed)} + {count(top_placed)})")


def die_area(build, level):
    found = layout(build, level)
    width, height = (value / found["units"] for value in found["die"])
    goal = [item for item in check(build, level, "goals")["items"] if item.get("name") == "die_area_um2"]
    if not goal:
        raise Missing(f"no die_area_um2 goal in {level.report()}")
    _, limit = item_limit(goal[0], level.report())
    return f"{width:.1f} x {height:.1f} um, {width * height:,.1f} um2 (goal {limit:,.0f} um2)"


def spares(build, level):
    found = layout(build, level)["spares"]
    if not found:
        raise Missing(f"no spare cell in {level.layout()}")
    groups = set()
    for name in found:
        group = re.match(r"^spare_(.+?)_(tie|flop_.+|[a-z0-9]+_\d+)$", name)
        if not group:
            raise Missing(f"cannot read spare cell name {name} in {level.layout()}")
        groups.add(group.group(1))
    return f"{len(found)} in {len(groups)} groups"


def power(build, level):
    return f"{figure(build, level, 'power_mw'):.4g} mW"


def core_tree(build, level, column):
    """One column of the core_clk row across the hierarchy, at each corner"""
    texts = []
    for corner, short in CORNERS:
        rows, where = clock_tree(build, level, corner), level.check(f"clock_tree_{corner}")
        texts.append(f"{ps(tree_row(rows, 'core_clk', 'all', where)[column], unit=1.0)} ({short})")
    return ", ".join(texts)


def insertion(build, level):
    return core_tree(build, level, 3)


def hierarchy_skew(build, level):
    return core_tree(build, level, 4)


def partition_skew(build, level):
    texts = []
    for corner, short in CORNERS:
        rows = clock_tree(build, level, corner)
        groups = [row for row in rows if row[0] == "core_clk" and row[1] not in ("all", "top")]
        if not groups:
            raise Missing(f"no partition row of core_clk in {level.check('clock_tree_' + corner)}")
        texts.append(f"{ps(max(row[4] for row in groups), unit=1.0)} ({short})")
    return ", ".join(texts)


def rx_clocks(build, level):
    texts = []
    for corner, short in CORNERS:
        rows = [row for row in clock_tree(build, level, corner) if re.match(r"^rx\d*_clk$", row[0])]
        if not rows:
            raise Missing(f"no rx clock row in {level.check('clock_tree_' + corner)}")
        texts.append(f"{ps(max(row[3] for row in rows), unit=1.0)} / {ps(max(row[4] for row in rows), unit=1.0)}"
                     f" ({short}, {len(rows)} {'clock' if len(rows) == 1 else 'clocks'})")
    return ", ".join(texts)


def gray_pointers(build, level):
    texts = []
    for corner, short in CORNERS:
        name = level.check(f"gray_pointer_{corner}")
        lines = build.lines(name)
        state = verdict(lines, name, "GRAY_POINTER")
        rows = rows_in(lines, name, r"^u_lane\d+\s",
                       r"^(\S+)\s+(write|read)\s+\S+\s+\d+\s+[0-9.]+\s+([0-9.]+)\s+([0-9.]+)\s+(pass|FAIL)$")
        latest = max(float(row[2]) for row in rows)
        spread = max(float(row[3]) for row in rows)
        texts.append(f"{short} {len(rows)} buses, latest bit {ps(latest, unit=1.0)}, "
                     f"widest spread {ps(spread, unit=1.0)}, {result(state)}")
    return ", ".join(texts)


def flat_tables(build, level):
    return [(flat_timing(build, level, corner, mode), short, mode) for corner, short in CORNERS for mode in MODES]


def flat_slack(build, level):
    tables = flat_tables(build, level)
    texts = []
    for name in ("setup", "hold"):
        value, places = worst_of([(table[name][0], short, mode) for table, short, mode in tables])
        texts.append(f"{name} {value:+.1f} ps ({place(places)})")
    states = {table["verdict"] for table, _, _ in tables}
    return ", ".join(texts) + (", pass" if states == {"PASS"} else ", **FAIL**")


def flat_transitions(build, level):
    tables = flat_tables(build, level)
    over = sum(table["slew"][1] for table, _, _ in tables)
    return f"{over} pins over at SS and FF in both modes"


def output_ports(build, level):
    tables = flat_tables(build, level)
    transition, port, short = max(((table["transition"][0], table["transition"][1], short)
                                   for table, short, _ in tables), key=lambda entry: entry[0])
    over = sum(table[name][1] for table, _, _ in tables for name in ("port_slew", "port_setup", "port_hold"))
    setup, places = worst_of([(table["port_setup"][0], short, mode) for table, short, mode in tables])
    return (f"worst {transition:.1f} ps at {code(port)} ({short}), worst budget slack {setup:+.1f} ps "
            f"({place(places)}), {over} ports over")


def scan_shift(build, level):
    name = level.check("scan_shift")
    lines = build.lines(name)
    state = verdict(lines, name, "SCAN SHIFT")
    rows = rows_in(lines, name, r"^scan_in\[",
                   r"^(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+\S+\s+\d+\s+(?:yes|no)\s+(PASS|FAIL)\b.*$")
    good = sum(1 for row in rows if row[2] == "PASS")
    return f"{good} of {len(rows)} chains, {result(state)}"


def reset_x(build, level):
    name = level.check("reset_x")
    lines = build.lines(name)
    return result(verdict(lines, name, "RESET X"))


def standalone_sdc(build, level):
    summary = []
    listed = []
    for mode in MODES:
        for corner, short in CORNERS:
            name = f"checks/{level.name}/handoff_sdc/{level.name}_{mode}_{corner}.log"
            lines = build.lines(name)
            verdict(lines, name, "HANDOFF_SDC")
            summary += [(abs(number(row[0], name)), short, mode) for row in rows_in(
                lines, name, rf"^{level.name}\s",
                r"^\S+\s+\S+\s+\S+\s+(?:setup|hold)\s+-?[0-9.]+\s+-?[0-9.]+\s+([-+0-9.]+)\s+[0-9.]+\s+(?:pass|FAIL)$")]
            listed += [(number(row[2], name), f"{row[1]} {row[0]}", short, mode) for row in rows_in(
                lines, name, r"^\s+(setup|hold)\s",
                r"^\s+(setup|hold)\s+(.+?)\s+\d+\s+\d+\s+-?[0-9.]+\s+-?[0-9.]+\s+([0-9.]+)\s+(?:pass|FAIL)$")]
    worst, places = worst_of(summary, lowest=False)
    largest = max(listed, key=lambda entry: entry[0])
    return (f"worst slack within {worst:.1f} ps ({place(places)}), listed paths within {largest[0]:.1f} ps "
            f"({largest[1].strip()} paths, {largest[2]}, {largest[3]})")


# ---------------------------------------------------------------------------
# The rows, in the README's order
# ---------------------------------------------------------------------------
def make_table(build):
    table = Table(build)
    tops = build.tops
    each = table.per_level

    each("Throughput", "8 samples per core cycle", throughput)
    table.row("Latency, deskew buffer to output port", "at most 11 cycles, fixed",
              [("RTL", latency, "deskew/run.log"), ("routed netlists", latency, "deskew_netlist/run.log")])
    each("Line / branch coverage", "90% / 90%", coverage)
    each("Mutants (all / control)", "85% / 70%", mutants)
    each("Sign-off verdict", "SIGNOFF PASS", signoff_verdict)
    each("Clocks, period and setup / hold uncertainty",
         "`core_clk` 1 ns, 30 / 10 ps; `rx_clk` 2 ns, 60 / 10 ps; `hclk` 4 ns, 120 / 10 ps; "
         "shift 10 ns, 120 / 10 ps", clocks)
    each("Setup slack, SS", "not negative", setup_slack)
    each("Hold slack, SS and FF", "not negative", hold_slack)
    each("Lane inputs, worst slack", "0.8 ns input delay (`rx<n>_clk`), slack not negative",
         lambda build, level: budget(build, level, "lane"), tops)
    each("Acquisition outputs, worst slack", "0.65 ns output delay (mean clock arrival), slack not negative",
         lambda build, level: budget(build, level, "acquisition"), tops)
    each("`acq_record_active`, worst slack", "0.65 ns input delay (mean clock arrival), slack not negative",
         lambda build, level: budget(build, level, "record"), tops)
    each("AHB-Lite inputs, worst slack", "2.0 ns input delay (`hclk`), slack not negative",
         lambda build, level: budget(build, level, "ahb_in"), tops)
    each("AHB-Lite outputs and `irq`, worst slack", "2.0 ns output delay (`hclk`), slack not negative",
         lambda build, level: budget(build, level, "ahb_out"), tops)
    each("Clock slew at TT", "60 ps (target 55 ps)", clock_slew)
    each("Port skew at port registers", "50 ps at `core_clk`", port_skew)
    each("DRC, LVS, routing rules", "clean", physical)
    each("Routing layers", "partition M1 to M6, top M1 to M7", layers)
    each("Static drop", "1.5% per level", ir_drop)
    each("Utilization", "partition 54% (53.0 to <54.5), top 52% (51.0 to <52.5)", utilization)
    each("Channels between partitions", "at most 12 um", channels, tops)
    each("SLVT share of placed cells", "at most 35%", slvt)
    table.row("Cells, partition", "about 24,000", [("", cells, PARTITION)])
    each("Cells, top's own logic", "about 15,000", cells, tops)
    each("Cells, eight partitions and the top", "about 207,000 placed", block_cells, tops)
    each("Die area", "outline: partition 3,912 um2, top 97,200 um2", die_area)
    each("Spare cells", "partition 10, top 49", spares)
    each("Power at the workload", "none", power)
    each("Core clock insertion", "600 ps", insertion, tops)
    each("Core clock skew across the hierarchy", "100 ps (target 85 ps)", hierarchy_skew, tops)
    each("Core clock skew in a partition", "80 ps", partition_skew)
    each("rx clock insertion / skew", "350 ps / 80 ps", rx_clocks)
    each("Gray pointer buses", "each bit 800 ps, spread 250 ps", gray_pointers, tops)
    each("Flat timing, both modes, SS and FF", "not negative", flat_slack)
    each("Flat transitions, every cell pin", "320 ps", flat_transitions)
    each("Output ports, transition at 10 fF and budget", "320 ps, slack not negative", output_ports)
    each("Scan shift through every chain", "every chain", scan_shift)
    each("Four-state reset simulation", "no control output unknown", reset_x)
    each("Stand-alone SDC, read back against sign-off", "worst setup and hold per mode within 3 ps", standalone_sdc)
    return table


def commit(build):
    name = "handoff/manifest.csv"
    with open(build.path(name)) as handle:
        found = {row.get("commit") for row in csv.DictReader(handle)}
    found.discard(None)
    found.discard("")
    if len(found) != 1:
        raise Missing(f"no single commit in {name}")
    return found.pop()[:7]


def main():
    parser = argparse.ArgumentParser(description="Print the README's targets table from a build folder.")
    parser.add_argument("build", help="build folder, e.g. the build/ of a make signoff")
    parser.add_argument("--label", default="Build", help="heading of the figures' column")
    arguments = parser.parse_args()

    build = Build(arguments.build)
    table = make_table(build)
    try:
        heading = f"{arguments.label} (`{commit(build)}`)"
    except Missing as error:
        heading = f"{arguments.label} (**FAIL**: {error})"
        table.failures.append(f"heading: {error}")

    command = shlex.join(["python3", "runs/targets.py", arguments.build, "--label", arguments.label])
    print(f"<!-- Generated by {command}, from the build folder {arguments.build} "
          f"(build/ in the Source column); do not edit by hand -->")
    print(f"| Target | Limit | {heading} | Source |")
    print("|---|---|---|---|")
    for row in table.rows:
        print("| " + " | ".join(row) + " |")

    if table.failures:
        print(f"targets.py: {len(table.failures)} figures not found:", file=sys.stderr)
        for failure in table.failures:
            print(f"  {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
