#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

threads=${THREADS:-4}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# RTL WITH THE HINT REGISTER LOADED FROM THE PRESENT STATE
sources=()
while read -r source; do
    [ -n "$source" ] || continue
    mkdir -p "$work/$(dirname "$source")"
    cp "$source" "$work/$source"
    sources+=("$work/$source")
done < flow/ctx_cache/rtl.f
sed -f tests/cases/bench_late_hint.sed rtl/ctx_column.sv > "$work/rtl/ctx_column.sv"
if cmp -s rtl/ctx_column.sv "$work/rtl/ctx_column.sv"; then
    echo "bench_late_hint: the edit found no hint register"
    exit 1
fi

# BENCH
# Built without assertions, as a mutant runs, because the column's own check of the hint would stop the run first
cat > "$work/clock_gate_cell.sv" << 'CELL'
module ICGx2_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
CELL
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --no-assert -j "$threads" \
    --Mdir "$work/obj" --top-module ctx_cache_tb -o bench -Itb -I"$work/rtl" "$work/clock_gate_cell.sv" \
    models/fakeram_256x128.v models/fakeregfile_64x64.v "${sources[@]}" "${bench[@]}" > "$work/build.log" 2>&1; then
    grep -E '%Error' "$work/build.log" | head -n 10 || true
    echo "bench_late_hint: the bench did not build"
    exit 1
fi

# WORKLOAD RUN
timeout 300 "$work/obj/bench" +test=workload +period_ns=1.111 > "$work/workload.log" 2>&1 || true
grep -E '^(FIGURE contexts_per_kcycle|BENCH)' "$work/workload.log" | head -n 5 || true
if ! grep -q '^BENCH FAIL cycle [0-9]*: [0-9]* contexts a kilocycle, below one context per cycle$' "$work/workload.log" ||
    ! tail -n 5 "$work/workload.log" | grep -q '^BENCH FAIL'; then
    echo "bench_late_hint: the late hint did not fail the workload run"
    exit 1
fi
echo "bench_late_hint: the late hint fails the workload run as it should"
