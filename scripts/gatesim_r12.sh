#!/usr/bin/env bash
# ==============================================================================
# gatesim_r12.sh
# Gate-level simulation of the release 1.2 netlist
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=build/umon/6_final.v
out=build/checks/gatesim_r12
break_mode=

usage() {
  echo "usage: $0 [--netlist FILE] [--out DIR] [--break hold]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=${2:?}; shift 2 ;;
    --out)     out=${2:?}; shift 2 ;;
    --break)   break_mode=${2:?}; shift 2 ;;
    *)         usage ;;
  esac
done
case "$break_mode" in
  ""|hold) ;;
  *)       usage ;;
esac

fail() {
  echo "GATESIM FAIL: $*" >&2
  exit 1
}

started=$SECONDS

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

for tool in iverilog vvp timeout sed grep awk; do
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
            tests/r12_gate_tb.sv tests/cell_delay.v; do
  [ -f "$file" ] || fail "$file not found"
done
[ -s "$netlist" ] || fail "$netlist not found"
grep -q '^\s*module umon\b' "$netlist" || fail "$netlist has no module umon"
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.v "$out"/*.vvp

# ------------------------------------------------------------------------------
# Cut hold
# ------------------------------------------------------------------------------

# Ties one input pin of one instance to 0 in a copy of the netlist. The
# instance must exist once and the pin must be found on it.
tie_pin() {
  INSTANCE=$1 PIN=$2 awk '
    BEGIN { name = ENVIRON["INSTANCE"]; pin = "." ENVIRON["PIN"] "("; found = 0; tied = 0 }
    !inside && $1 ~ /_ASAP7_75t_/ && $2 == name { inside = 1; found++ }
    inside {
      at = index($0, pin)
      if (at) {
        rest = substr($0, at + length(pin))
        $0 = substr($0, 1, at + length(pin) - 1) "1\047b0" substr(rest, index(rest, ")"))
        tied++
      }
      if (index($0, ";")) inside = 0
    }
    { print }
    END { exit (found == 1 && tied == 1) ? 0 : 1 }' "$3" > "$4"
}

# The final netlist holds the masks through the load gate of the change.
# The synthesized one has no such gate, so its copy of the hold is tied.
if [ "$break_mode" = hold ]; then
  broken=$out/umon_break_hold.v
  if grep -q '\\u_alloc\.mask_load_held ' "$netlist"; then
    tie_pin '\u_alloc.mask_load_held' B "$netlist" "$broken" \
      || fail "cannot tie pin B of u_alloc.mask_load_held"
    echo "hold cut: u_alloc.mask_load_held pin B tied to 0 -> $broken"
  else
    tie_pin '\u_alloc.hold_core_reg' D "$netlist" "$broken" \
      || fail "cannot tie pin D of u_alloc.hold_core_reg"
    echo "hold cut: u_alloc.hold_core_reg pin D tied to 0 -> $broken"
  fi
  netlist=$broken
fi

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
timeout 900 iverilog -g2012 -s r12_gate_tb -o "$out/r12_gate.vvp" \
  tests/r12_gate_tb.sv tests/cell_delay.v "$out/umon_sim.v" "$models/empty.v" \
  "${macro_models[@]}" "${cell_models[@]}" \
  > "$out/compile.log" 2>&1 || { grep -iE "error|unknown module" "$out/compile.log" | head -20; fail "compile failed"; }
if grep -qiE "unknown module|error" "$out/compile.log"; then
  grep -iE "unknown module|error" "$out/compile.log" | head -20
  fail "compile reported errors"
fi

echo "vvp -> $out/simulation.log"
status=0
timeout 1800 vvp -n "$out/r12_gate.vvp" > "$out/simulation.log" 2>&1 || status=$?
grep -vE '\$finish called' "$out/simulation.log" || true
[ $status -ne 124 ] || fail "simulation timed out after 1800 s"
[ $status -eq 0 ] || fail "simulation ended with status $status"
if grep -qiE "^(vvp |)(error|fatal)|internal error|assertion failed" "$out/simulation.log"; then
  fail "simulator error, see $out/simulation.log"
fi
failed=$(grep -c '^FAIL' "$out/simulation.log" || true)
[ "$failed" -eq 0 ] || fail "$failed checks failed, see $out/simulation.log"
summary=$(grep -E '^GATESIM PASS: [0-9]+ checks$' "$out/simulation.log" || true)
[ -n "$summary" ] || fail "simulation incomplete, see $out/simulation.log"
checks=${summary//[!0-9]/}
passed=$(grep -c '^PASS ' "$out/simulation.log" || true)
[ "$passed" -eq "$checks" ] || fail "$passed checks passed of $checks counted"

echo "GATESIM PASS: $checks checks on $netlist in $((SECONDS - started)) s"
