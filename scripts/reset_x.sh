#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "reset_x: FAIL, $1"
    exit 1
}

file_list=${1:-flow/ctx_cache/rtl.f}
work=$(mktemp -d /tmp/reset_x.XXXXXX)
trap 'rm -rf "$work"' EXIT

# INPUTS AND TOOLS
[ -s "$file_list" ] || fail "$file_list is missing or empty"
sources=()
while read -r source; do
    [ -n "$source" ] || continue
    [ -s "$source" ] || fail "$source, listed in $file_list, is missing"
    sources+=("$source")
done < "$file_list"
for file in tb/reset_x_tb.sv models/fakeram_256x128.v models/fakeregfile_64x64.v; do
    [ -s "$file" ] || fail "$file is missing"
done
for tool in yosys iverilog vvp; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# PLAIN VERILOG OF THE RTL
# Icarus reads neither packages nor concurrent assertions, so yosys elaborates the RTL first. The clock gate
# cell stays a black box there and gets the model below in simulation.
cat > "$work/clock_gate_cell.v" << 'EOF'
module ICGx2_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK, ENA, SE;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
if ! yosys -q -l "$work/yosys.log" -p "read_verilog -lib $work/clock_gate_cell.v models/fakeram_256x128.v \
    models/fakeregfile_64x64.v; read_slang --ignore-assertions --keep-hierarchy ${sources[*]}; \
    hierarchy -top ctx_cache; proc; bwmuxmap; opt_clean; write_verilog -noattr $work/ctx_cache.v" > /dev/null 2>&1; then
    grep -E -i 'error' "$work/yosys.log" | head -n 10
    fail "yosys could not elaborate the RTL"
fi

# FOUR-STATE SIMULATION
if ! iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb tb/reset_x_tb.sv "$work/ctx_cache.v" \
    "$work/clock_gate_cell.v" models/fakeram_256x128.v models/fakeregfile_64x64.v > "$work/iverilog.log" 2>&1; then
    head -n 20 "$work/iverilog.log"
    fail "iverilog could not build the design"
fi
if [ -s "$work/iverilog.log" ]; then
    head -n 20 "$work/iverilog.log"
    fail "iverilog printed warnings"
fi

# BOTH RELEASE ORDERS
# A run passes only with its own PASS line, no FAIL line and nothing else but unknown-output reports.
failed=0
for order in core_first fabric_first; do
    status=0
    timeout 600 vvp -n "$work/reset_x.vvp" "+$order" > "$work/$order.log" 2>&1 || status=$?
    result=$(grep -E '^RESET_X (PASS|FAIL)' "$work/$order.log" || true)
    unexpected=$(grep -v -E '^(RESET_X |unknown |\S+: \$finish called at )' "$work/$order.log" || true)
    grep -E '^unknown ' "$work/$order.log" | head -n 10 || true
    echo "$order: ${result:-no result line (exit $status)}"
    if [ -n "$unexpected" ]; then
        echo "$unexpected" | head -n 10
    fi
    if [ "$status" -ne 0 ] || [ -n "$unexpected" ] || ! [[ "$result" =~ ^RESET_X\ PASS ]]; then
        failed=$((failed + 1))
    fi
done

if [ "$failed" -ne 0 ]; then
    fail "$failed of 2 release orders"
fi
echo "reset_x: PASS, no control output unknown after either release order"
