#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

limit_ps=20
level=$1
frozen_input=$2
frozen_spef=$3
eco_input=$4
eco_spef=$5
frozen_views=${6:-build/ctx_bank/views}
eco_views=${7:-build/ctx_bank_b0/views}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ONE SESSION A DATABASE
measure() {
    FLOW_LEVEL=$level FLOW_INPUT=$1 FLOW_SPEF=$2 FLOW_BANK_VIEWS=$3 CLK_PERIOD_PS=${CLK_PERIOD_PS:-1069.5} \
        openroad -no_init -no_splash -exit -threads 1 scripts/insertion.tcl > "$work/$4.log" 2>&1 || true
    if ! grep '^insertion: .* latest ' "$work/$4.log"; then
        grep '^insertion' "$work/$4.log" || tail -5 "$work/$4.log"
        echo "insertion_change: FAIL no figure for $1"
        exit 1
    fi
}
measure "$frozen_input" "$frozen_spef" "$frozen_views" frozen
measure "$eco_input" "$eco_spef" "$eco_views" eco

frozen=$(sed -n 's/^insertion: .* latest \([-0-9.]*\) ps.*/\1/p' "$work/frozen.log")
eco=$(sed -n 's/^insertion: .* latest \([-0-9.]*\) ps.*/\1/p' "$work/eco.log")
change=$(awk -v a="$eco" -v b="$frozen" 'BEGIN { printf "%.1f", a - b }')
echo "insertion_change: $level $frozen ps frozen, $eco ps after the ECO, change $change ps (limit $limit_ps ps)"
if awk -v c="$change" -v l="$limit_ps" 'BEGIN { exit !(c > l || c < -l) }'; then
    echo "insertion_change: FAIL"
    exit 1
fi
echo "insertion_change: PASS"
