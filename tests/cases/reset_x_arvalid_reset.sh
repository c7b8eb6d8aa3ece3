#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# RTL WITH THE AR VALID FLOP OUT OF RESET
while read -r source; do
    [ -n "$source" ] || continue
    mkdir -p "$work/$(dirname "$source")"
    cp "$source" "$work/$source"
    echo "$work/$source" >> "$work/rtl.f"
done < flow/ctx_cache/rtl.f
sed -f tests/cases/reset_x_arvalid_reset.sed rtl/ctx_miss_queue.sv > "$work/rtl/ctx_miss_queue.sv"
if cmp -s rtl/ctx_miss_queue.sv "$work/rtl/ctx_miss_queue.sv"; then
    echo "reset_x_arvalid_reset: the edit found no reset of axi_arvalid"
    exit 1
fi

# FOUR-STATE RUN
bash scripts/reset_x.sh "$work/rtl.f" > "$work/reset_x.log" 2>&1 && status=0 || status=$?
grep -E '^unknown ' "$work/reset_x.log" | head -n 3 || true
grep -E '^(core_first|fabric_first|reset_x): ' "$work/reset_x.log" || true
if [ "$status" -ne 1 ] || ! grep -q '^unknown axi_arvalid' "$work/reset_x.log" ||
    ! tail -n 1 "$work/reset_x.log" | grep -q '^reset_x: FAIL, 2 of 2 release orders$'; then
    echo "reset_x_arvalid_reset: the unknown axi_arvalid was not reported (exit $status)"
    exit 1
fi
echo "reset_x_arvalid_reset: the flop without reset fails as it should"
