#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/ctx_bank/2_1_floorplan.odb}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# DEF OF THE FLOORPLAN, ROWS AT TWICE THE SITE STEP
echo "read_db {$database}
write_def {$work/floorplan.def}" > "$work/write_def.tcl"
openroad -no_init -no_splash -exit "$work/write_def.tcl" > "$work/write_def.log" 2>&1
sed -f tests/cases/figure_utilization_wide.sed "$work/floorplan.def" > "$work/wide.def"
if cmp -s "$work/floorplan.def" "$work/wide.def"; then
    echo "figure_utilization_wide: the edit found no row to widen"
    exit 1
fi

# AS PLANNED, THEN WIDENED
DATABASE="$work/floorplan.def" openroad -no_init -no_splash -exit -threads 1 scripts/figure_utilization.tcl \
    > "$work/floorplan.log" 2>&1 || true
DATABASE="$work/wide.def" openroad -no_init -no_splash -exit -threads 1 scripts/figure_utilization.tcl \
    > "$work/wide.log" 2>&1 && status=0 || status=$?
grep '^figure_utilization' "$work/wide.log"

if ! grep -q '^figure_utilization: PASS' "$work/floorplan.log"; then
    echo "figure_utilization_wide: the floorplan as written fails already"
    grep '^figure_utilization' "$work/floorplan.log"
    exit 1
fi
if [ "$status" -ne 1 ] || ! grep -q '^figure_utilization: FAIL starting utilization' "$work/wide.log"; then
    echo "figure_utilization_wide: the widened core was not reported (exit $status)"
    exit 1
fi
echo "figure_utilization_wide: the widened core fails as it should"
