#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# eco1_record.sh
# Before-and-after record of release 1.2's ECO
# ---------------------------------------------------------------------------
# eco1_record.sh OUT. Times release 1.1's top and the ECO's flat at SS and
# FF, and compares their clock arrivals, named paths and signal wiring.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=$1
results=build/flow/imc_top/results/asap7/imc_top
group=$(cat "$results/eco1/eco1_group.txt") || exit 1
mkdir -p "$out"

export CHECK_ECO_ENDPOINTS="acq_valid_d u_acq.acq_valid\$_SDFF_PN0_/D spare_flop_d spare_${group}_flop_core_clk/D"
export CHECK_ECO_PORTS="acq_valid acq_valid record_active acq_record_active"
# The two databases side by side; the corners one after the other, since
# they share each database's flat SPEF
status=0
for corner in slow fast; do
    for variant in eco eco1; do
        CHECK_OUT=$out/$variant \
        CHECK_TOP_NETLIST=$results/$variant/6_final.v \
        CHECK_TOP_SPEF=$results/$variant/6_final.spef \
            bash checks/run_sta.sh eco_record imc_top "$corner" func >"$out/${variant}_$corner.log" 2>&1 &
    done
    wait
done
for variant in eco eco1; do
    for corner in slow fast; do
        [ "$(tail -n 1 "$out/${variant}_$corner.log")" = "ECO_RECORD PASS" ] || status=1
    done
done
[ "$status" -eq 0 ] || { echo "eco1_record.sh: a timing run failed, see $out"; exit 1; }

python3 checks/eco_compare.py \
    --before-slow "$out/eco/eco_record_imc_top_func_slow.rpt" \
    --after-slow "$out/eco1/eco_record_imc_top_func_slow.rpt" \
    --before-fast "$out/eco/eco_record_imc_top_func_fast.rpt" \
    --after-fast "$out/eco1/eco_record_imc_top_func_fast.rpt" \
    --before-def "$results/eco/6_final.def" \
    --after-def "$results/eco1/6_final.def"
