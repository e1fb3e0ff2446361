#!/usr/bin/env bash
# ==============================================================================
# xcheck.sh
# Four-state output check of the RTL or a netlist
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

target=""
netlist=build/umon/1_synth.v
design_file=design.json
break_reset=0
out=""

usage() {
  echo "usage: $0 rtl|netlist [--design JSON] [--netlist FILE] [--break-reset] [--out DIR]" >&2
  exit 2
}

[ $# -gt 0 ] || usage
target=$1
shift
case "$target" in
  rtl | netlist) ;;
  *) usage ;;
esac
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist)     netlist=${2:?}; shift 2 ;;
    --design)      design_file=${2:?}; shift 2 ;;
    --break-reset) break_reset=1; shift ;;
    --out)         out=${2:?}; shift 2 ;;
    *)             usage ;;
  esac
done
if [ -z "$out" ]; then
  out=build/checks/xcheck_$target
  [ $break_reset -eq 0 ] || out=${out}_broken
fi

fail() {
  echo "XCHECK FAIL ($target): $*" >&2
  exit 1
}

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

for tool in python3 iverilog vvp timeout; do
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
for file in "${cell_models[@]}" "${macro_models[@]}" tests/xcheck_tb.sv tests/cell_delay.v; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$out"
rm -rf "$out"/*.log "$out"/*.v "$out"/*.vvp "$out"/rtl

# ------------------------------------------------------------------------------
# Design sources
# ------------------------------------------------------------------------------

sources=()
if [ "$target" = rtl ]; then
  file_list=$(python3 -c 'import json; print("\n".join(json.load(open("'"$design_file"'"))["files"]))') \
    || fail "cannot read the file list of $design_file"
  mapfile -t rtl_files <<< "$file_list"
  [ ${#rtl_files[@]} -gt 0 ] || fail "$design_file lists no files"
  for file in "${rtl_files[@]}"; do
    [ -f "$file" ] || fail "$file not found"
  done
  sources=("${rtl_files[@]}")

  # Deliberate fault: the way mask registers lose their reset.
  if [ $break_reset -eq 1 ]; then
    mkdir -p "$out/rtl"
    cp "${rtl_files[@]}" "$out/rtl/"
    sed -i "/^ *way_mask <= '1;/d" "$out/rtl/umon_alloc.sv"
    removed=$(( $(wc -l < rtl/umon_alloc.sv) - $(wc -l < "$out/rtl/umon_alloc.sv") ))
    [ $removed -eq 1 ] || fail "expected to remove one reset line, removed $removed"
    echo "cut: reset of way_mask removed from a copy of rtl/umon_alloc.sv"
    sources=()
    for file in "${rtl_files[@]}"; do
      sources+=("$out/rtl/$(basename "$file")")
    done
  fi
else
  [ -s "$netlist" ] || fail "$netlist not found"
  design=$netlist
  if [ $break_reset -eq 1 ]; then
    PYTHONDONTWRITEBYTECODE=1 timeout 300 python3 scripts/xcheck.py "$netlist" "$out/umon_cut.v" || fail "cannot cut a reset"
    design=$out/umon_cut.v
  fi

  # The kit ships RVT models only, and the three flavours share their
  # function. Sequential cells go behind the delay wrappers, and the
  # register clock divider behind its shorter one.
  sed -E \
    -e 's/^(\s*)(DFFHQNx1|SDFHx1)_ASAP7_75t_(L|SL|R) (\\u_clk_div\.divided_reg )/\1\2_clock_source \4/' \
    -e 's/^(\s*)(DFFHQNx[123]|DFFASRHQNx1|SDFHx[1-4]|DLLx[1-3])_ASAP7_75t_(L|SL|R) /\1\2_delayed /' \
    -e 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /' \
    "$design" > "$out/umon_sim.v"
  unwrapped=$(grep -cE '^\s*(DFF|SDF|DLL|DHL|ASYNC)[A-Za-z0-9]*_ASAP7_75t_' "$out/umon_sim.v" || true)
  [ "$unwrapped" -eq 0 ] || fail "$unwrapped sequential cells have no delay wrapper"
  [ "$(grep -c '_clock_source ' "$out/umon_sim.v")" -eq 1 ] || fail "register clock divider not found"
  sources=(tests/cell_delay.v "$out/umon_sim.v" "$models/empty.v")
fi

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

echo "iverilog ($target) -> $out/compile.log"
timeout 900 iverilog -g2012 -s xcheck_tb -o "$out/xcheck.vvp" \
  tests/xcheck_tb.sv "${sources[@]}" "${macro_models[@]}" "${cell_models[@]}" \
  > "$out/compile.log" 2>&1 || { grep -iE "error|unknown module" "$out/compile.log" | head -20; fail "compile failed"; }

echo "vvp ($target) -> $out/simulation.log"
status=0
timeout 1800 vvp -n "$out/xcheck.vvp" > "$out/simulation.log" 2>&1 || status=$?
grep -vE '\$finish called' "$out/simulation.log" || true
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q "^XCHECK PASS" "$out/simulation.log" || fail "outputs unknown or simulation incomplete"

echo "XCHECK PASS ($target)"
