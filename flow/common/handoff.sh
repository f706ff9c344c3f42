#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# handoff.sh
# Collects a level's hand-off views in one folder
# ---------------------------------------------------------------------------
# handoff.sh LEVEL copies the finished database of LEVEL (checks/levels.sh)
# and its views into build/handoff/LEVEL. The views must exist (make
# LEVEL-abstract); a missing one, or one older than the database, fails
# the target.
set -euo pipefail
cd "$(dirname "$0")/../.."
source checks/levels.sh

level=${1:-}
level_settings "$level" || { echo "handoff.sh: unknown level '$level'" >&2; exit 1; }
design=$level_design
results=build/flow/$design/results/asap7/$design/$level_variant
views=build/flow/$design/views
out=build/handoff/$design
rm -rf "$out"
mkdir -p "$out"
echo "handoff.sh: $level from $results"

# Each copy keeps the date at which the flow wrote it, for the manifest
take() {
    [ -s "$1" ] || { echo "handoff.sh: $1 is missing" >&2; exit 1; }
    cp -p "$1" "$out/$2"
}

# Layout, netlist and parasitics
take "$results/6_final.gds"  "$design.gds"
take "$results/6_final.v"    "$design.v"
take "$results/6_final.spef" "$design.spef"

# Abstract and timing models, one per mode and corner. The views stage
# writes them from the variant that it is given, so a view older than this
# database was written from another.
view() {
    [ ! -e "$views/$1" ] || [ "$views/$1" -nt "$results/6_final.odb" ] \
        || { echo "handoff.sh: $views/$1 is older than $results/6_final.odb" >&2; exit 1; }
    take "$views/$1" "$2"
}
view "$design.lef" "$design.lef"
for corner in slow fast typical; do
    view "${design}_$corner.lib"       "${design}_func_$corner.lib"
    view "${design}_shift_$corner.lib" "${design}_shift_$corner.lib"
done

# Constraints, one stand-alone file per mode
bash constraints/standalone.sh "$level" "$out"

ls -l "$out"
