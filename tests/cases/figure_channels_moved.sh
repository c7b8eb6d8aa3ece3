#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/ctx_cache/6_final.odb}
bank_lef=${2:-build/ctx_bank/views/ctx_bank.lef}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# DEF OF THE TOP, BANK 3 MOVED 10 UM EAST
# The shift is added to the placed x of u_bank3, in database units read from the DEF.
echo "read_db {$database}
write_def {$work/top.def}" > "$work/write_def.tcl"
openroad -no_init -no_splash -exit "$work/write_def.tcl" > "$work/write_def.log" 2>&1
awk '
    /^UNITS DISTANCE MICRONS/ { units = $4 }
    $1 == "-" && $2 == "u_bank3" && $3 == "ctx_bank" {
        for (i = 4; i < NF; i++) {
            if ($i == "(") {
                $(i + 1) += 10 * units
                break
            }
        }
    }
    { print }
' "$work/top.def" > "$work/moved.def"
if cmp -s "$work/top.def" "$work/moved.def"; then
    echo "figure_channels_moved: the edit found no u_bank3 to move"
    exit 1
fi

# AS PLACED, THEN MOVED
DATABASE="$work/top.def" BANK_LEF="$bank_lef" openroad -no_init -no_splash -exit -threads 1 \
    scripts/figure_channels.tcl > "$work/top.log" 2>&1 || true
DATABASE="$work/moved.def" BANK_LEF="$bank_lef" openroad -no_init -no_splash -exit -threads 1 \
    scripts/figure_channels.tcl > "$work/moved.log" 2>&1 && status=0 || status=$?
grep '^figure_channels' "$work/moved.log"

if ! grep -q '^figure_channels: PASS' "$work/top.log"; then
    echo "figure_channels_moved: the top as placed fails already"
    grep '^figure_channels' "$work/top.log"
    exit 1
fi
if [ "$status" -ne 1 ] || ! grep -q '^figure_channels: FAIL channel from u_bank2 to u_bank3' "$work/moved.log"; then
    echo "figure_channels_moved: the wider channel was not reported (exit $status)"
    exit 1
fi
echo "figure_channels_moved: the wider channel fails as it should"
