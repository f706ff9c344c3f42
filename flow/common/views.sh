#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# views.sh
# Hand-off views, SDC read-back and manifest
# ---------------------------------------------------------------------------
# Every step runs even after one fails, so that a refused file at one
# level still leaves the other level's views checked and listed. The top
# is handed off from its eco variant, and the partition stays release
# 1.1's.
set -uo pipefail
cd "$(dirname "$0")/../.."

failed=()
step() {
    "$@" || failed+=("$*")
}

step bash flow/common/handoff.sh imc_lane
step bash flow/common/handoff.sh imc_top
step bash checks/handoff_sdc.sh imc_lane
step bash checks/handoff_sdc.sh imc_top
step bash flow/common/manifest.sh

if [ ${#failed[@]} -gt 0 ]; then
    printf 'views.sh: failed: %s\n' "${failed[@]}" >&2
    exit 1
fi
