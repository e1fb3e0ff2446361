#!/usr/bin/env bash
# ==============================================================================
# gatesim_mask.sh
# Gate-level simulation of the pinned way masks
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=build/umon/6_final.v
out=build/checks/gatesim_mask

usage() {
  echo "usage: $0 [--netlist FILE] [--out DIR]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=${2:?}; shift 2 ;;
    --out)     out=${2:?}; shift 2 ;;
    *)         usage ;;
  esac
done

fail() {
  echo "GATESIM MASK FAIL: $*" >&2
  exit 1
}

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

for tool in iverilog vvp timeout sed grep; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_models=()
for group in AO INVBUF OA SEQ SIMPLE; do
  found=$(ls "$models"/asap7sc7p5t_${group}_RVT_*.v 2>/dev/null | head -1)
  [ -n "$found" ] || fail "no $group cell models in $models"
  cell_models+=("$found")
done
macro_models=(tb/models/*.sv)
for file in "${cell_models[@]}" "${macro_models[@]}" "$models/empty.v" \
            tests/mask_gate_tb.sv tests/cell_delay.v; do
  [ -f "$file" ] || fail "$file not found"
done
[ -s "$netlist" ] || fail "$netlist not found"
grep -q '^\s*module umon\b' "$netlist" || fail "$netlist has no module umon"
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.v "$out"/*.vvp

# ------------------------------------------------------------------------------
# Netlist for simulation
# ------------------------------------------------------------------------------

# The kit ships RVT models only, and the three flavours share their function,
# so L and SL cells are simulated as R. Sequential cells go behind the delay
# wrappers, and the register clock divider behind its shorter one.
sed -E \
  -e 's/^(\s*)(DFFHQNx1|SDFHx1)_ASAP7_75t_(L|SL|R) (\\u_clk_div\.divided_reg )/\1\2_clock_source \4/' \
  -e 's/^(\s*)(DFFHQNx[123]|DFFASRHQNx1|SDFHx[1-4]|DLLx[1-3])_ASAP7_75t_(L|SL|R) /\1\2_delayed /' \
  -e 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /' \
  "$netlist" > "$out/umon_sim.v"
unwrapped=$(grep -cE '^\s*(DFF|SDF|DLL|DHL|ASYNC)[A-Za-z0-9]*_ASAP7_75t_' "$out/umon_sim.v" || true)
[ "$unwrapped" -eq 0 ] || fail "$unwrapped sequential cells have no delay wrapper"
[ "$(grep -c '_clock_source ' "$out/umon_sim.v")" -eq 1 ] || fail "register clock divider not found"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

echo "netlist $netlist"
echo "iverilog -> $out/compile.log"
timeout 900 iverilog -g2012 -s mask_gate_tb -o "$out/mask_gate.vvp" \
  tests/mask_gate_tb.sv tests/cell_delay.v "$out/umon_sim.v" "$models/empty.v" \
  "${macro_models[@]}" "${cell_models[@]}" \
  > "$out/compile.log" 2>&1 || { grep -iE "error|unknown module" "$out/compile.log" | head -20; fail "compile failed"; }
if grep -qiE "unknown module|error" "$out/compile.log"; then
  grep -iE "unknown module|error" "$out/compile.log" | head -20
  fail "compile reported errors"
fi

echo "vvp -> $out/simulation.log"
status=0
timeout 3600 vvp -n "$out/mask_gate.vvp" > "$out/simulation.log" 2>&1 || status=$?
grep -vE '\$finish called' "$out/simulation.log" || true
[ $status -eq 0 ] || fail "simulation ended with status $status"
[ "$(grep -c '^FAIL' "$out/simulation.log")" -eq 0 ] || fail "see $out/simulation.log"
grep -q "^GATESIM MASK PASS" "$out/simulation.log" || fail "simulation incomplete"

echo "GATESIM MASK PASS ($netlist)"
