#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# apply.sh
# Patched copy of the RTL, model and testbench
# ---------------------------------------------------------------------------
# apply.sh DIR OUT. The released rtl/, model/ and tb/ stay as they are;
# OUT receives a copy with every DIR/*.patch applied in name order, and is
# rebuilt only when a patch or a released file changed. Each patch is a
# diff -ruN against the released tree and touches files of its own, so the
# patches apply in any order.
set -euo pipefail
cd "$(dirname "$0")/.."

patches=$1
out=$2

shopt -s nullglob
files=("$patches"/*.patch)
if [ ${#files[@]} -eq 0 ]; then
    echo "apply.sh: no patch in $patches" >&2
    exit 1
fi

hash=$( (cat "${files[@]}"; find rtl model tb -type f | sort | xargs cat) | sha256sum | cut -d' ' -f1)
if [ -f "$out/.stamp" ] && [ "$(cat "$out/.stamp")" = "$hash" ]; then
    echo "apply.sh: $out is up to date"
    exit 0
fi

rm -rf "$out"
mkdir -p "$out"
cp -r rtl model tb "$out"/
for file in "${files[@]}"; do
    patch -p1 --quiet --no-backup-if-mismatch -d "$out" <"$file"
done

# A fuzzy hunk can leave a .rej or .orig file behind
if find "$out" -name '*.rej' -o -name '*.orig' | grep -q .; then
    echo "apply.sh: a patch of $patches did not apply cleanly" >&2
    exit 1
fi
echo "$hash" >"$out/.stamp"
echo "apply.sh: ${#files[@]} patches of $patches applied in $out"
