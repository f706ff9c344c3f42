# ---------------------------------------------------------------------------
# power_liberty.py
# Macro views without timing arcs for activity propagation
# ---------------------------------------------------------------------------
"""Copy a Liberty file with every timing group left out.

sta propagates switching activity from the design's inputs and from
register outputs, and leaves the outputs of a macro timed by clock-to-output
arcs without activity, even where the dump annotates them: every net and
cell that only a partition or an SRAM drives then counts no dynamic power.
Without arcs, those outputs are roots of the timing graph and take their
activity from the dump. The power tables of the copy are unchanged.
"""

import argparse
import gzip
import re
import sys


class LibertyError(Exception):
    pass


TIMING_GROUP = re.compile(r"\btiming\s*\(\s*\)\s*\{")


def strip_timing(text, path):
    kept = []
    position = 0
    removed = 0
    while True:
        match = TIMING_GROUP.search(text, position)
        if not match:
            kept.append(text[position:])
            break
        kept.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise LibertyError(f"{path}: timing group at offset {match.start()} is not closed")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        position = index
        removed += 1
    if removed == 0:
        raise LibertyError(f"{path} has no timing group")
    return "".join(kept), removed


def main():
    parser = argparse.ArgumentParser(description="Liberty copy without timing groups")
    parser.add_argument("source")
    parser.add_argument("copy")
    arguments = parser.parse_args()
    opener = gzip.open if arguments.source.endswith(".gz") else open
    try:
        with opener(arguments.source, "rt") as handle:
            text, removed = strip_timing(handle.read(), arguments.source)
        with open(arguments.copy, "w") as handle:
            handle.write(text)
    except (OSError, LibertyError) as error:
        print(f"power_liberty.py: {error}", file=sys.stderr)
        print("POWER FAIL")
        return 1
    print(f"{arguments.copy}: {removed} timing groups left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
