#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# manifest.sh
# Lists the hand-off views with their checksums
# ---------------------------------------------------------------------------
# manifest.sh [HANDOFF [REFERENCE]] writes HANDOFF/manifest.csv
# (build/handoff by default), one row per file of each level's folder. The
# date is the file's own, which handoff.sh keeps from the flow's copy; the
# commit is the checkout's, whose stage stamps the views were built under.
# The last column, named after the reference's folder, marks each view
# changed, unchanged or new against the released hand-off in REFERENCE
# (runs/release_1_1/handoff_reference.csv), by content digest, so that a
# rebuild that only moves dates reads unchanged.
set -euo pipefail
cd "$(dirname "$0")/../.."

handoff=${1:-build/handoff}
reference=${2:-runs/release_1_1/handoff_reference.csv}
commit=$(git rev-parse --short=12 HEAD)
git diff --quiet HEAD || commit="$commit+changes"
manifest=$handoff/manifest.csv
rows=$handoff/manifest.csv.part
: >"$rows"

# ---------------------------------------------------------------------------
# Released hand-off
# ---------------------------------------------------------------------------
[ -s "$reference" ] || { echo "manifest.sh: reference $reference is missing" >&2; exit 1; }
release=$(basename "$(dirname "$(realpath "$reference")")")
declare -A released
while IFS=, read -r file bytes checksum content; do
    case $file in '#'*|file|'') continue ;; esac
    [ -n "$content" ] || { echo "manifest.sh: $reference: cannot read the row of $file" >&2; exit 1; }
    released[$file]=$content
done <"$reference"
[ ${#released[@]} -gt 0 ] || { echo "manifest.sh: $reference lists no view" >&2; exit 1; }

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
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
        read -r _ size checksum content < <(python3 flow/common/view_digest.py "$path")
        [ -n "${content:-}" ] || { echo "manifest.sh: no digest of $path" >&2; exit 1; }
        date=$(date -u -r "$path" '+%Y-%m-%dT%H:%M:%SZ')
        if [ -z "${released[$level/$file]:-}" ]; then
            change=new
        elif [ "${released[$level/$file]}" = "$content" ]; then
            change=unchanged
        else
            change=changed
        fi
        echo "$level/$file,$level,$mode,$corner,$size,$checksum,$commit,$date,$change" >>"$rows"
        count=$((count + 1))
        unset "released[$level/$file]"
    done
done
[ "$count" -gt 0 ] || { echo "manifest.sh: no views under $handoff" >&2; exit 1; }

{
    echo "file,level,mode,corner,bytes,sha256,commit,date,$release"
    sort "$rows"
} >"$manifest"
rm -f "$rows"
for file in "${!released[@]}"; do
    echo "manifest.sh: $file of $release is not in this hand-off" >&2
done
echo "manifest.sh: $count files in $manifest, against $release:" \
    "$(cut -d, -f9 "$manifest" | tail -n +2 | sort | uniq -c | awk '{printf "%s%s %s", sep, $1, $2; sep=", "}')"
