# ---------------------------------------------------------------------------
# eco1_drc.py
# Rule markers that the ECO added, and the neighbours they touch
# ---------------------------------------------------------------------------
# eco1_drc.py BEFORE AFTER NETS NEIGHBOURS. Exits 0 when the ECO's window
# has no marker that release 1.1 lacks, 2 when it has, after adding the
# other nets of each new marker to NEIGHBOURS, and 1 on an unread input.
import re
import sys


def markers(path):
    found = set()
    with open(path) as handle:
        text = handle.read()
    for block in text.split("violation type: ")[1:]:
        match = re.match(r"(.+)\n\tsrcs: (.*)\n\tbbox = \((.*)\) - \((.*)\) on Layer (\S+)", block)
        if not match:
            raise ValueError(f"{path}: unread marker '{block[:80]}'")
        kind, sources, low, high, layer = match.groups()
        nets = tuple(sorted(source[4:] for source in sources.split() if source.startswith("net:")))
        found.add((kind, layer, low, high, nets))
    return found


def main():
    before_path, after_path, nets_path, neighbours_path = sys.argv[1:5]
    try:
        before = markers(before_path)
        after = markers(after_path)
        with open(nets_path) as handle:
            changed = set(handle.read().split())
    except (OSError, ValueError) as error:
        print(f"eco1_drc.py: {error}")
        return 1
    try:
        with open(neighbours_path) as handle:
            neighbours = set(handle.read().split())
    except FileNotFoundError:
        neighbours = set()

    added = sorted(after - before)
    for kind, layer, low, high, nets in added:
        print(f"eco1_drc.py: new {kind} on {layer} at ({low}) - ({high}), nets {' '.join(nets) or 'none'}")
    print(f"eco1_drc.py: {len(before)} markers in the window before, {len(after)} after, {len(added)} new")
    if not added:
        return 0
    for marker in added:
        neighbours.update(name for name in marker[4] if name not in changed)
    with open(neighbours_path, "w") as handle:
        handle.write("\n".join(sorted(neighbours)) + "\n")
    print(f"eco1_drc.py: routed again with the neighbours {' '.join(sorted(neighbours))}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
