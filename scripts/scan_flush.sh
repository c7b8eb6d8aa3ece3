#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "scan_flush: FAIL, $1"
    exit 1
}

level=${1:-ctx_bank}
case "$level" in
    ctx_bank)
        netlists=("${2:-build/ctx_bank/6_final.v}")
        chains=${3:-build/ctx_bank/reports/scan_chains.txt}
        bank_chains=()
        ;;
    ctx_cache)
        netlists=("${2:-build/ctx_cache/6_final.v}" "${4:-build/ctx_bank/6_final.v}")
        chains=${3:-build/ctx_cache/reports/scan_chains.txt}
        bank_chains=(--bank-chains "${5:-build/ctx_bank/reports/scan_chains.txt}")
        ;;
    *)
        fail "level '$level' is neither ctx_bank nor ctx_cache"
        ;;
esac
python=${PYTHON_EXE:-python3}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
work=$(mktemp -d /tmp/scan_flush.XXXXXX)
trap 'rm -rf "$work"' EXIT

# INPUTS AND TOOLS
for file in "${netlists[@]}" "$chains" "${bank_chains[@]:1}" models/fakeram_256x128.v models/fakeregfile_64x64.v; do
    [ -s "$file" ] || fail "$file is missing or empty"
done
for tool in yosys iverilog vvp "$python"; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# CELL MODELS
# Every cell's function comes from its Liberty view. The clock gates and the cells without pins are
# written by scan_flush.py.
liberty=""
for vt in LVT RVT SLVT; do
    for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
        SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
        [ -s "$platform/lib/NLDM/asap7sc7p5t_$group" ] || fail "$platform/lib/NLDM/asap7sc7p5t_$group is missing"
        liberty+="read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_$group; "
    done
done
if ! yosys -q -l "$work/liberty.log" -p "$liberty write_verilog -noattr $work/cells.v" > /dev/null 2>&1; then
    tail -n 5 "$work/liberty.log"
    fail "yosys could not read the cell libraries"
fi

# TESTBENCH
"$python" scripts/scan_flush.py prepare --level "$level" "${netlists[@]/#/--netlist=}" --chains "$chains" \
    "${bank_chains[@]}" --library "$work/cells.v" --work "$work"

# SHIFT
# Icarus keeps four states, so a flop that no pattern reaches stays unknown at scan_out.
if ! iverilog -g2005 -o "$work/flush.vvp" -s scan_flush_tb "$work/scan_flush_tb.v" "$work/models.v" "$work/cells.v" \
    models/fakeram_256x128.v models/fakeregfile_64x64.v "${netlists[@]}" > "$work/iverilog.log" 2>&1; then
    head -n 20 "$work/iverilog.log"
    fail "iverilog could not build the netlist"
fi
if [ -s "$work/iverilog.log" ]; then
    head -n 20 "$work/iverilog.log"
    fail "iverilog printed warnings"
fi
start=$SECONDS
status=0
timeout "${SCAN_FLUSH_TIMEOUT:-3600}" vvp -n "$work/flush.vvp" > "$work/vvp.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
    tail -n 20 "$work/vvp.log"
    fail "the simulation stopped with exit $status"
fi
if grep -v -q -E '^\S+: \$finish called at [0-9]+ \(1ps\)$' "$work/vvp.log"; then
    grep -v -E '^\S+: \$finish called at [0-9]+ \(1ps\)$' "$work/vvp.log" | head -n 20
    fail "unexpected simulator output"
fi
echo "scan_flush: shift simulated in $((SECONDS - start)) s"

# CHECK
"$python" scripts/scan_flush.py judge --work "$work"
