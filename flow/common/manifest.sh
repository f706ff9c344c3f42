#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# manifest.sh
# Lists the hand-off views with their checksums
# ---------------------------------------------------------------------------
# manifest.sh [HANDOFF] writes HANDOFF/manifest.csv (build/handoff by
# default), one row per file of each level's folder. The date is the
# file's own, which handoff.sh keeps from the flow's copy; the commit is
# the checkout's, whose stage stamps the views were built under.
set -euo pipefail
cd "$(dirname "$0")/../.."

handoff=${1:-build/handoff}
commit=$(git rev-parse --short=12 HEAD)
git diff --quiet HEAD || commit="$commit+changes"
manifest=$handoff/manifest.csv
rows=$handoff/manifest.csv.part
: >"$rows"

declare -A corners=([slow]=SS [typical]=TT [fast]=FF)
count=0
for folder in "$handoff"/*/; do
    level=$(basename "$folder")
    for path in "$folder"*; do
        file=$(basename "$path")
        # A file that failed its read-back is no view
        if [[ $file == *.unverified ]]; then
            echo "manifest.sh: $path failed its read-back and is left out" >&2
            continue
        fi
        case $file in
            "$level".gds|"$level".lef|"$level".v|"$level".spef)
                mode=all
                corner=all
                ;;
            "$level"_*_*.lib)
                stem=${file#"$level"_}
                stem=${stem%.lib}
                mode=${stem%_*}
                corner=${corners[${stem#*_}]:-}
                ;;
            "$level"_*.sdc)
                stem=${file#"$level"_}
                mode=${stem%.sdc}
                corner=all
                ;;
            *)
                mode=""
                ;;
        esac
        case $mode in func|shift|all) ;; *) echo "manifest.sh: $path is not a view" >&2; exit 1 ;; esac
        [ -n "$corner" ] || { echo "manifest.sh: $path names no corner" >&2; exit 1; }
        size=$(stat -c %s "$path")
        checksum=$(sha256sum "$path" | cut -d' ' -f1)
        date=$(date -u -r "$path" '+%Y-%m-%dT%H:%M:%SZ')
        echo "$level/$file,$level,$mode,$corner,$size,$checksum,$commit,$date" >>"$rows"
        count=$((count + 1))
    done
done
[ "$count" -gt 0 ] || { echo "manifest.sh: no views under $handoff" >&2; exit 1; }

{
    echo "file,level,mode,corner,bytes,sha256,commit,date"
    sort "$rows"
} >"$manifest"
rm -f "$rows"
echo "manifest.sh: $count files in $manifest"
