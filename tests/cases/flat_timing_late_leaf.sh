#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

export BANK_NETLIST=${BANK_NETLIST:-build/ctx_bank/6_final.v}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# PARTITION NETLIST WITH ELEVEN BUFFERS MORE TO ONE FLOP
# Every copy of the partition gets the late flop, and its SPEF no longer covers the new nets.
sed -f tests/cases/flat_timing_late_leaf.sed "$BANK_NETLIST" > "$work/late_leaf.v"
flop=$(grep -m1 -o '^ *SDFH[^ ]* [^(]*(\.CLK(late_leaf_net_11)' "$work/late_leaf.v" | awk '{print $2}' | sed 's/^\\//')
if [ -z "$flop" ]; then
    echo "flat_timing_late_leaf: the edit found no flop clock pin"
    exit 1
fi

BANK_NETLIST="$work/late_leaf.v" FLAT_REPORTS="$work/reports" FLAT_SESSIONS=func:SS \
    bash scripts/flat_timing.sh > "$work/late_leaf.log" 2>&1 && status=0 || status=$?
grep '^flat_timing' "$work/late_leaf.log"

if [ "$status" -ne 1 ] || ! grep -qF "FAIL insertion" "$work/late_leaf.log" \
        || ! grep -qF "/$flop/CLK, limit" "$work/late_leaf.log"; then
    echo "flat_timing_late_leaf: the late flop $flop was not reported (exit $status)"
    exit 1
fi
echo "flat_timing_late_leaf: the late flop $flop fails as it should"
