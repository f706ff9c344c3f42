# ---------------------------------------------------------------------------
# eco_compare.py
# Before-and-after record of a metal-only ECO
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict


class RecordError(Exception):
    pass


# ---------------------------------------------------------------------------
# Timing records of checks/eco_record.tcl
# ---------------------------------------------------------------------------
def read_record(path):
    arrivals = {}
    paths = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error}")
    if not lines or lines[-1] != "ECO_RECORD PASS":
        raise RecordError(f"{path} does not end in ECO_RECORD PASS")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "arrival":
            if len(fields) != 3:
                raise RecordError(f"{path}: unparsed line '{line}'")
            arrivals[fields[1]] = float(fields[2])
        elif fields[0] == "path":
            if len(fields) != 5:
                raise RecordError(f"{path}: unparsed line '{line}'")
            slack = None if fields[2] == "none" else float(fields[2])
            paths[fields[1]] = (slack, fields[3], fields[4])
    if not arrivals or "worst" not in paths or paths["worst"][0] is None:
        raise RecordError(f"{path} holds no clock arrival or no worst path")
    return arrivals, paths


# ---------------------------------------------------------------------------
# Signal wiring of a DEF
# ---------------------------------------------------------------------------
# The kit's vias are named by the two metals they join (VIA23)
VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")


def via_layer(name):
    match = VIA_LAYERS.match(name)
    if not match:
        raise RecordError(f"via {name} names no pair of metal layers")
    return f"V{min(int(match.group(1)), int(match.group(2)))}"


def read_nets(path):
    nets = {}
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error}")
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise RecordError(f"{path} has no NETS section")
    for entry in match.group(1).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        head = re.match(r"- (\S+)", entry)
        if not head:
            raise RecordError(f"{path}: unparsed net entry '{entry[:60]}'")
        routing = ""
        if "+ ROUTED" in entry:
            routing = " ".join(entry[entry.index("+ ROUTED"):].split())
        layers = set()
        for statement in re.split(r"\+ ROUTED|\bNEW\b", routing):
            tokens = statement.split()
            if not tokens:
                continue
            layers.add(tokens[0])
            depth = 0
            skip = False
            for token in tokens[1:]:
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif skip:
                    skip = False
                elif token in ("TAPERRULE", "STYLE"):
                    skip = True
                elif depth or token in ("*", "MASK", "RECT", "VIRTUAL", "TAPER") or re.match(r"^-?\d+$", token):
                    continue
                else:
                    layers.add(via_layer(token))
        nets[head.group(1)] = (routing, layers)
    if not nets:
        raise RecordError(f"{path} lists no net")
    return nets


# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------
def slack_text(path):
    if path[0] is None:
        return "no path"
    return f"{path[0]:+8.2f} ps ({path[1]} to {path[2]})"


def compare(args):
    lines = []
    corners = (("SS", args.before_slow, args.after_slow), ("FF", args.before_fast, args.after_fast))
    for corner, before_path, after_path in corners:
        before_arrivals, before_paths = read_record(before_path)
        after_arrivals, after_paths = read_record(after_path)
        common = sorted(set(before_arrivals) & set(after_arrivals))
        moved = [(abs(after_arrivals[pin] - before_arrivals[pin]), pin) for pin in common]
        moved.sort(reverse=True)
        worst = moved[0] if moved else (0.0, "none")
        lines.append(f"Core clock at the top's clock pins, {corner}: {len(common)} pins in both, "
                     f"{sum(1 for delta, _ in moved if delta >= 0.01)} moved by 0.01 ps or more, "
                     f"largest change {worst[0]:.2f} ps at {worst[1]}")
        for label in (set(before_arrivals) ^ set(after_arrivals)):
            lines.append(f"  clock pin in one database only: {label}")
        side = "setup" if corner == "SS" else "hold"
        for label in before_paths:
            if label not in after_paths:
                raise RecordError(f"path {label} is missing after the ECO")
            before = before_paths[label]
            after = after_paths[label]
            if after[0] is None:
                raise RecordError(f"path {label} has no timing path after the ECO")
            lines.append(f"  {corner} {side} {label:<16} before {slack_text(before)}, after {slack_text(after)}")

    before_nets = read_nets(args.before_def)
    after_nets = read_nets(args.after_def)
    added = sorted(set(after_nets) - set(before_nets))
    removed = sorted(set(before_nets) - set(after_nets))
    changed = sorted(name for name in set(before_nets) & set(after_nets)
                     if before_nets[name][0] != after_nets[name][0])
    layers = defaultdict(int)
    lines.append(f"Signal nets: {len(before_nets)} before, {len(after_nets)} after, "
                 f"{len(added)} added, {len(removed)} removed, {len(changed)} with other wiring")
    for name in added + changed:
        before_layers = before_nets.get(name, ("", set()))[1]
        after_layers = after_nets[name][1]
        for layer in before_layers | after_layers:
            layers[layer] += 1
        lines.append(f"  {name}: before {' '.join(sorted(before_layers)) or 'none'}, "
                     f"after {' '.join(sorted(after_layers)) or 'none'}")
    for name in removed:
        lines.append(f"  {name}: removed")
    lines.append("Layers with changed wiring: " + (" ".join(sorted(layers)) or "none"))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for name in ("before-slow", "after-slow", "before-fast", "after-fast", "before-def", "after-def"):
        parser.add_argument(f"--{name}", required=True)
    args = parser.parse_args()
    try:
        print(compare(args))
    except RecordError as error:
        print(f"eco_compare.py: {error}")
        print("ECO_COMPARE FAIL")
        return 1
    print("ECO_COMPARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
