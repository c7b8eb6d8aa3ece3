#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

frozen=${1:-build/ctx_bank/6_final.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# FROZEN PARTITION WITH ONE CLOCK LEAF UNROUTED
FROZEN_DB="$frozen" ECO_DB="$work/unrouted.odb" openroad -no_init -no_splash -exit -threads 1 \
    tests/cases/eco_changes_clock_wire.tcl > "$work/swap.log" 2>&1
grep '^eco_changes_clock_wire' "$work/swap.log"

ECO_LEVEL=ctx_bank FROZEN_DB="$frozen" ECO_DB="$work/unrouted.odb" openroad -no_init -no_splash -exit -threads 1 \
    scripts/eco_changes.tcl > "$work/changes.log" 2>&1 && status=0 || status=$?
grep '^eco_changes' "$work/changes.log" || true
if [ "$status" -ne 1 ] || ! grep -q '^eco_changes: FAIL$' "$work/changes.log"; then
    echo "eco_changes_clock_wire: the unrouted clock leaf was not reported (exit $status)"
    exit 1
fi
echo "eco_changes_clock_wire: the unrouted clock leaf fails as it should"
