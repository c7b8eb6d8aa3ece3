#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

top_netlist=${1:-build/ctx_cache/6_final.v}
bank_netlist=${2:-build/ctx_bank/6_final.v}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# PARTITION NETLIST WITH EVERY CELL IN SLVT
sed -f tests/cases/figure_slvt_all_slvt.sed "$bank_netlist" > "$work/bank_slvt.v"
if cmp -s "$bank_netlist" "$work/bank_slvt.v"; then
    echo "figure_slvt_all_slvt: the edit found no LVT or RVT cell"
    exit 1
fi

TOP_NETLIST="$top_netlist" BANK_NETLIST="$work/bank_slvt.v" openroad -no_init -no_splash -exit -threads 1 \
    scripts/figure_slvt.tcl > "$work/slvt.log" 2>&1 && status=0 || status=$?
grep '^figure_slvt' "$work/slvt.log"

if [ "$status" -ne 1 ] || ! grep -q '^figure_slvt: FAIL SLVT share' "$work/slvt.log"; then
    echo "figure_slvt_all_slvt: the SLVT partitions were not reported (exit $status)"
    exit 1
fi
echo "figure_slvt_all_slvt: the SLVT partitions fail as they should"
