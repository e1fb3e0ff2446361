#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh
# Scan chain trace, shift and capture simulation of a database
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

database=build/umon/4_place.odb
report=build/umon/reports/scan_chains.rpt
reference=""
register_map=""
cut=""
cut_mux=""
break_mux=""
break_capture=""
off_chain=""
seed=1
patterns=2
out=""

usage() {
  echo "usage: $0 [--db ODB] [--report SCAN_REPORT] [--reference SYNTH_NETLIST] [--map REGISTER_MAP] [--seed N]" >&2
  echo "       [--patterns N] [--cut CHAIN:POSITION] [--cut-mux] [--break-capture INSTANCE] [--break-mux]" >&2
  echo "       [--off-chain NAME] [--out DIR]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --db)            database=${2:?}; shift 2 ;;
    --report)        report=${2:?}; shift 2 ;;
    --reference)     reference=${2:?}; shift 2 ;;
    --map)           register_map=${2:?}; shift 2 ;;
    --seed)          seed=${2:?}; shift 2 ;;
    --patterns)      patterns=${2:?}; shift 2 ;;
    --cut)           cut=${2:?}; shift 2 ;;
    --cut-mux)       cut_mux=1; shift ;;
    --break-capture) break_capture=${2:?}; shift 2 ;;
    --break-mux)     break_mux=1; shift ;;
    --off-chain)     off_chain=${2:?}; shift 2 ;;
    --out)           out=${2:?}; shift 2 ;;
    *)               usage ;;
  esac
done
[[ "$seed" =~ ^[0-9]+$ && "$patterns" =~ ^[1-9][0-9]*$ ]] || usage
if [ -z "$reference" ]; then
  reference=$(dirname "$database")/1_synth.v
fi
if [ -z "$out" ]; then
  out=build/checks/scan_shift${cut:+_cut}${cut_mux:+_cut_mux}${break_capture:+_break}${break_mux:+_break_mux}${off_chain:+_off_chain}
fi

fail() {
  echo "SCAN SHIFT FAIL: $*" >&2
  exit 1
}

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

for tool in openroad python3 iverilog vvp timeout; do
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
cell_models+=("$models/empty.v")
for file in "$database" "$report" "$reference" ${register_map:+"$register_map"} "${cell_models[@]}" \
  tests/scan_shift_tb.sv tests/cell_delay.v \
  tests/scan_capture_tb.sv tests/scan_capture_cells.v tb/models/*.sv; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.v "$out"/*.vvp "$out"/*.txt "$out"/plusargs

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

echo "netlist of $database -> $out/umon_scan.v"
SCAN_DB=$database SCAN_NETLIST=$out/umon_scan.v SCAN_CUT=$cut SCAN_CUT_MUX=$cut_mux SCAN_BREAK=$break_capture \
  SCAN_BREAK_MUX=$break_mux SCAN_OFF_CHAIN=$off_chain \
  timeout 600 openroad -no_init -exit scripts/scan_shift.tcl > "$out/netlist.log" 2>&1 \
  || { tail -20 "$out/netlist.log"; fail "openroad could not write the netlist"; }
grep -E "^(cut|break|off chain):" "$out/netlist.log" || true
[ -s "$out/umon_scan.v" ] || fail "empty netlist"

# The kit ships RVT models only, and the three flavours share their
# function. Flops and latches go behind the delay wrappers. Fillers and
# tap cells have no ports and only slow the simulator down.
sed -E \
  -e '/^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_(L|SL|R) \S+ \(\);$/d' \
  -e 's/^(\s*)(DFFHQNx[123]|DFFASRHQNx1|SDFHx[1-4]|DLLx[1-3])_ASAP7_75t_(L|SL|R) /\1\2_delayed /' \
  -e 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /' \
  "$out/umon_scan.v" > "$out/umon_sim.v"
unwrapped=$(grep -cE '^\s*(DFF|SDF|DLL|DHL|ASYNC)[A-Za-z0-9]*_ASAP7_75t_' "$out/umon_sim.v" || true)
[ "$unwrapped" -eq 0 ] || fail "$unwrapped sequential cells have no delay wrapper"

# ------------------------------------------------------------------------------
# Trace against the flow's report
# ------------------------------------------------------------------------------

trace_status=0
timeout 300 python3 scripts/scan_shift.py "$out/umon_scan.v" "$report" "$out/plusargs" --order "$out/order.txt" \
  > "$out/trace.log" 2>&1 || trace_status=$?
cat "$out/trace.log"
[ -s "$out/plusargs" ] || fail "no chain lengths from the report"

# ------------------------------------------------------------------------------
# Capture netlists
# ------------------------------------------------------------------------------

# The capture test needs the traced chain order, so it cannot run when the
# trace fails.
capture_status=0
if [ -s "$out/order.txt" ]; then
  timeout 300 python3 scripts/scan_capture.py "$out/order.txt" "$out/umon_sim.v" "$reference" "$out" \
    ${register_map:+--map "$register_map"} > "$out/capture_netlists.log" 2>&1 || capture_status=$?
  cat "$out/capture_netlists.log"
else
  echo "capture: no chain order from the trace"
  capture_status=1
fi

# ------------------------------------------------------------------------------
# Shift and capture simulations
# ------------------------------------------------------------------------------

# The two simulations run side by side, each on one thread.
echo "iverilog -> $out/compile.log"
timeout 900 iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" \
  tests/scan_shift_tb.sv tests/cell_delay.v "$out/umon_sim.v" tb/models/*.sv "${cell_models[@]}" \
  > "$out/compile.log" 2>&1 &
shift_compile=$!
if [ $capture_status -eq 0 ]; then
  echo "iverilog -> $out/capture_compile.log"
  timeout 900 iverilog -g2012 -s scan_capture_tb -o "$out/scan_capture.vvp" \
    tests/scan_capture_tb.sv tests/scan_capture_cells.v tests/cell_delay.v "$out/capture_design.v" \
    "$out/capture_reference.v" tb/models/*.sv "${cell_models[@]}" \
    > "$out/capture_compile.log" 2>&1 &
  capture_compile=$!
  wait $capture_compile || { grep -iE "error|unknown module" "$out/capture_compile.log" | head -20; capture_status=1; }
fi
wait $shift_compile || { grep -iE "error|unknown module" "$out/compile.log" | head -20; fail "compile failed"; }

echo "vvp -> $out/simulation.log"
# shellcheck disable=SC2046
timeout 1800 vvp -n "$out/scan_shift.vvp" $(cat "$out/plusargs") +seed="$seed" \
  > "$out/simulation.log" 2>&1 &
shift_run=$!
if [ $capture_status -eq 0 ]; then
  echo "vvp -> $out/capture.log"
  # shellcheck disable=SC2046
  timeout 1800 vvp -n "$out/scan_capture.vvp" $(cat "$out/plusargs") +seed="$seed" +patterns="$patterns" \
    +map="$out/capture_map.txt" > "$out/capture.log" 2>&1 &
  capture_run=$!
fi
simulation_status=0
wait $shift_run || simulation_status=$?
if [ $capture_status -eq 0 ]; then
  wait $capture_run || capture_status=$?
fi

grep -vE "^(VCD|.*\\\$finish called)" "$out/simulation.log" || true
if [ -s "$out/capture.log" ]; then
  grep -vE "^(VCD|.*\\\$finish called)" "$out/capture.log" || true
fi
[ $simulation_status -eq 0 ] || fail "simulation ended with status $simulation_status"
grep -q "^SCAN SHIFT PASS" "$out/simulation.log" || fail "simulation did not pass"
grep -q "FAIL" "$out/simulation.log" && fail "simulation reported a failure"
[ $trace_status -eq 0 ] || fail "trace does not agree with the report"

capture_fail() {
  echo "SCAN CAPTURE FAIL: $*" >&2
  exit 1
}
[ $capture_status -eq 0 ] || capture_fail "capture simulation did not run to the end"
grep -q "^SCAN CAPTURE PASS" "$out/capture.log" || capture_fail "capture simulation did not pass"
grep -q "FAIL" "$out/capture.log" && capture_fail "capture simulation reported a failure"

echo "SCAN SHIFT PASS"
echo "SCAN CAPTURE PASS"
