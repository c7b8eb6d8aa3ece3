#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

frozen=${1:-build/ctx_bank/6_final.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# FROZEN PARTITION WITH 5% OF ITS CELLS SWAPPED
FROZEN_DB="$frozen" ECO_DB="$work/swapped.odb" openroad -no_init -no_splash -exit -threads 1 \
    tests/cases/eco_changes_swapped.tcl > "$work/swap.log" 2>&1
grep '^eco_changes_swapped' "$work/swap.log"

ECO_LEVEL=ctx_bank FROZEN_DB="$frozen" ECO_DB="$work/swapped.odb" openroad -no_init -no_splash -exit -threads 1 \
    scripts/eco_changes.tcl > "$work/changes.log" 2>&1 && status=0 || status=$?
grep '^eco_changes' "$work/changes.log" || true
if [ "$status" -ne 1 ] || ! grep -q '^eco_changes: FAIL$' "$work/changes.log"; then
    echo "eco_changes_swapped: the swapped cells were not reported (exit $status)"
    exit 1
fi
echo "eco_changes_swapped: the swapped partition fails as it should"
