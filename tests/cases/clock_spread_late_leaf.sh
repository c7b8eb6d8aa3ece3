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
    echo "clock_spread_late_leaf: the edit found no flop clock pin"
    exit 1
fi

make --no-print-directory clock-spread-bank CLOCK_NETLIST="$work/late_leaf.v" CLOCK_SPEF="$spef" \
    > "$work/spread.log" 2>&1 && status=0 || status=$?
grep '^clock_spread' "$work/spread.log" || true
if [ "$status" -eq 0 ] || ! grep -q '^clock_spread: FAIL$' "$work/spread.log"; then
    echo "clock_spread_late_leaf: the late flop was not reported (exit $status)"
    exit 1
fi
echo "clock_spread_late_leaf: the late flop fails as it should"
