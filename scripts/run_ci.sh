#!/usr/bin/env bash
set -uo pipefail

THREADS="${THREADS:-8}"
passed=0
failed=0
mkdir -p build/ci

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (last lines of build/ci/$name.log)"
  fi
  tail -n 15 "build/ci/$name.log"
}

# FUNCTION
step bench signoff run signoff/ctx_cache.toml --only lock,design,bench,mutants,coverage -j "$THREADS" --out build/signoff/ci_bench
step bench_bad_input env THREADS="$THREADS" bash tests/cases/bench_late_hint.sh

# NO UNKNOWN CONTROL OUTPUT AFTER RESET
step reset_x bash scripts/reset_x.sh
step reset_x_bad_input bash tests/cases/reset_x_arvalid_reset.sh

# BUMP FEED POINTS OF THE DROP ANALYSIS
step power_sources_bad_input bash tests/cases/power_sources_moved.sh

# PARTITION THROUGH GLOBAL PLACEMENT
step bank_place make bank-gpl THREADS="$THREADS"
step bank_floorplan_check make bank-check-floorplan
step floorplan_check_bad_input bash tests/cases/check_floorplan_r90.sh build/ctx_bank/3_3_gpl.odb
step utilization make figure-utilization
step utilization_bad_input bash tests/cases/figure_utilization_wide.sh build/ctx_bank/2_1_floorplan.odb

# CONSTRAINTS BEFORE ROUTING
step bank_early signoff run signoff/ctx_bank.toml --early build/ctx_bank/3_3_gpl.odb -j "$THREADS" --out build/signoff/ci_bank_early
step top_synth make top-synth THREADS="$THREADS"
step top_early signoff run signoff/ctx_cache.toml --early build/ctx_cache/1_synth.v -j "$THREADS" --out build/signoff/ci_top_early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
