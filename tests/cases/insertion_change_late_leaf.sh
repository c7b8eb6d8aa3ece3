#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/ctx_bank/6_final.v}
spef=${2:-build/ctx_bank/6_final.spef}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# PARTITION NETLIST WITH ELEVEN BUFFERS MORE TO ONE FLOP
sed -f tests/cases/flat_timing_late_leaf.sed "$netlist" > "$work/late_leaf.v"
if cmp -s "$netlist" "$work/late_leaf.v"; then
    echo "insertion_change_late_leaf: the edit found no flop clock pin"
    exit 1
fi

bash scripts/insertion_change.sh ctx_bank "$netlist" "$spef" "$work/late_leaf.v" "$spef" > "$work/change.log" 2>&1 \
    && status=0 || status=$?
grep '^insertion' "$work/change.log" || true
if [ "$status" -ne 1 ] || ! grep -q '^insertion_change: FAIL$' "$work/change.log"; then
    echo "insertion_change_late_leaf: the late flop was not reported (exit $status)"
    exit 1
fi
echo "insertion_change_late_leaf: the late flop fails as it should"
