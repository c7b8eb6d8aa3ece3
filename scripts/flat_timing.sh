#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLAT_REPORTS=${FLAT_REPORTS:-build/flat_timing}
threads=${THREADS:-3}
sessions=${FLAT_SESSIONS:-"func:SS func:FF shift:SS shift:FF"}
failed=0

# ONE SESSION A MODE AND CORNER
for session in $sessions; do
    export FLAT_MODE=${session%%:*} FLAT_CORNER=${session##*:}
    mkdir -p "$FLAT_REPORTS"
    log="$FLAT_REPORTS/${FLAT_MODE}_$FLAT_CORNER.log"
    timeout "${FLAT_TIMEOUT:-3600}" sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    grep '^flat_timing ' "$log"
    if [ "$status" -eq 0 ] && ! tail -n 1 "$FLAT_REPORTS/${FLAT_MODE}_$FLAT_CORNER.txt" 2>/dev/null | grep -qx PASS; then
        status=1
    fi
    if [ "$status" -ne 0 ]; then
        echo "flat_timing $FLAT_MODE $FLAT_CORNER: exit $status, see $log"
        if ! grep -q "^flat_timing .*: FAIL" "$log"; then
            tail -n 3 "$log"
        fi
        failed=$((failed + 1))
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "flat_timing: FAIL in $failed of $(wc -w <<< "$sessions") sessions"
    exit 1
fi
echo "flat_timing: PASS"
