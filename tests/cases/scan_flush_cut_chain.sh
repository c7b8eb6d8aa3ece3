#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/ctx_bank/6_final.v}
chains=${2:-build/ctx_bank/reports/scan_chains.txt}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# NETLIST WITH ONE CHAIN CUT
# The first scan input in the netlist is tied low, which cuts its chain there.
if [ ! -s "$netlist" ]; then
    echo "scan_flush_cut_chain: $netlist is missing"
    exit 1
fi
sed -f tests/cases/scan_flush_cut_chain.sed "$netlist" > "$work/cut.v"
if cmp -s "$netlist" "$work/cut.v"; then
    echo "scan_flush_cut_chain: the edit found no scan input to cut"
    exit 1
fi

# FLUSH
bash scripts/scan_flush.sh ctx_bank "$work/cut.v" "$chains" > "$work/flush.log" 2>&1 && status=0 || status=$?
grep -E '^(chain [0-9]+:|scan_flush: FAIL)' "$work/flush.log" || true
if [ "$status" -ne 1 ] || ! tail -n 1 "$work/flush.log" | grep -q '^scan_flush: FAIL, 1 of 4 chains$'; then
    echo "scan_flush_cut_chain: the cut chain was not reported (exit $status)"
    exit 1
fi
echo "scan_flush_cut_chain: the cut chain fails as it should"
