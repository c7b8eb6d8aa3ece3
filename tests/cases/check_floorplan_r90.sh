#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/ctx_bank/3_3_gpl.odb}
chains=$(dirname "$database")/reports/scan_chains.txt
python=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# DEF OF THE PLACED PARTITION
echo "read_db {$database}
write_def {$work/placed.def}" > "$work/write_def.tcl"
openroad -no_init -exit "$work/write_def.tcl" > "$work/write_def.log" 2>&1
sed -f tests/cases/check_floorplan_r90.sed "$work/placed.def" > "$work/r90.def"
if cmp -s "$work/placed.def" "$work/r90.def"; then
    echo "check_floorplan_r90: the edit found no tag SRAM to turn"
    exit 1
fi

# AS PLACED, THEN TURNED
"$python" scripts/check_floorplan.py ctx_bank "$work/placed.def" --chains "$chains" > "$work/placed.log" || true
"$python" scripts/check_floorplan.py ctx_bank "$work/r90.def" --chains "$chains" > "$work/r90.log" && status=0 || status=$?
grep -E '^(ok|FAIL) ' "$work/r90.log"

if ! grep -q '^ok   macro orientation' "$work/placed.log"; then
    echo "check_floorplan_r90: the orientation check fails the placed partition already"
    exit 1
fi
if [ "$status" -ne 1 ] || ! grep -q '^FAIL macro orientation: u_tags.u_tag_ram.u_macro is R90' "$work/r90.log"; then
    echo "check_floorplan_r90: the turned tag SRAM was not reported (exit $status)"
    exit 1
fi
echo "check_floorplan_r90: the turned tag SRAM fails as it should"
