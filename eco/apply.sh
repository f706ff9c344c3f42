#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# apply.sh
# Patched copy of the RTL, model and testbench
# ---------------------------------------------------------------------------
# apply.sh PATCH OUT. The released rtl/, model/ and tb/ stay as they are;
# OUT receives a copy with the patch applied, and is rebuilt only when the
# patch or a released file changed.
set -euo pipefail
cd "$(dirname "$0")/.."

patch_file=$1
out=$2

hash=$( (cat "$patch_file"; find rtl model tb -type f | sort | xargs cat) | sha256sum | cut -d' ' -f1)
if [ -f "$out/.stamp" ] && [ "$(cat "$out/.stamp")" = "$hash" ]; then
    echo "apply.sh: $out is up to date"
    exit 0
fi

rm -rf "$out"
mkdir -p "$out"
cp -r rtl model tb "$out"/
patch -p1 --quiet --no-backup-if-mismatch -d "$out" <"$patch_file"

# A rejected hunk leaves a .rej file even where patch exits 0 with --force
if find "$out" -name '*.rej' -o -name '*.orig' | grep -q .; then
    echo "apply.sh: $patch_file did not apply cleanly" >&2
    exit 1
fi
echo "$hash" >"$out/.stamp"
echo "apply.sh: $patch_file applied in $out"
