#!/usr/bin/env bash
# ==============================================================================
# handoff.sh
# Hand-off set of the final layout
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/umon}
threads=${NUM_THREADS:-4}
run=${HANDOFF_RUN:-}
stage=all

usage() {
  echo "usage: $0 [--views] [--run NAME]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --views) stage=views; shift ;;
    --run)   [ $# -ge 2 ] || usage; run=$2; shift 2 ;;
    *)       usage ;;
  esac
done

# FINAL_STEM=7_final and 8_final hand off the release 1.1 and 1.2 layouts,
# built at their own commits, with their own chain reports and spare tables.
stem=${FINAL_STEM:-6_final}
case "$stem" in
  6_final) chains=$build/reports/scan_chains.rpt; spares=$build/umon_spares.csv ;;
  7_final) chains=$build/reports/eco_scan_chains.rpt; spares=$build/umon_spares.csv ;;
  8_final) chains=$build/reports/r12_scan_chains.rpt; spares=$build/r12_spares.csv ;;
  *)       fail_stem=1 ;;
esac
out=$build/handoff
work=$out/work
logs=$build/logs
modes="func shift capture bist"
views="func:SS func:TT func:FF shift:SS shift:FF capture:SS capture:FF"

fail() {
  echo "HANDOFF FAIL: $*" >&2
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

for tool in openroad python3 sha256sum timeout git; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -z "${fail_stem:-}" ] || fail "FINAL_STEM must be 6_final, 7_final or 8_final, not $stem"
export FINAL_STEM=$stem HANDOFF_SCAN_DB=$build/$stem.odb HANDOFF_SCAN_REPORT=$chains
for file in "$build/$stem.odb" "$build/$stem.spef" "$build/$stem.v" "$build/$stem.gds" \
            "$chains" "$spares" flow/umon_pins.csv; do
  [ -s "$file" ] || fail "$file not found"
done
for mode in $modes; do
  [ -s constraints/umon_$mode.sdc ] || fail "constraints/umon_$mode.sdc not found"
done
mkdir -p "$work" "$logs"
rm -f "$out"/*.lib "$out"/*.lef "$out"/*.sdc "$out"/*.stil "$out"/*.csv "$out"/manifest.txt "$out"/umon.{gds,v,spef} \
      "$work"/*

# One openroad session a job, at most $threads at a time. A job is a log
# name followed by the session's environment settings, with no trailing
# blank, because xargs -L joins such a line to the next.
export BUILD_DIR=$build
run_jobs() {
  local script=$1
  shift
  printf '%s\n' "$@" | xargs -P "$threads" -L 1 sh -c '
    log='"$logs"'/$1.log
    script=$0
    shift
    echo "openroad $script ($*) -> $log"
    env "$@" timeout 1800 openroad -no_init -exit "$script" > "$log" 2>&1 \
      || { tail -20 "$log"; echo "failed: $script $*" >&2; exit 255; }
  ' "$script" || fail "$script"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Each mode's own constraints are read once a corner, as sign-off reads
# them, to record the register arrivals behind their reference pins.
jobs=()
for mode in $modes; do
  for corner in SS TT FF; do
    jobs+=("handoff_arrival_${mode}_$corner HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_ARRIVAL=$work/arrival_${mode}_$corner.txt")
  done
done
run_jobs scripts/handoff_arrival.tcl "${jobs[@]}"
python3 scripts/handoff_sdc.py --arrivals "$work" --out "$out" $modes | tee "$logs/handoff_sdc.log"

# ------------------------------------------------------------------------------
# Liberty and LEF
# ------------------------------------------------------------------------------

# The timing model and the LEF, then the measured bounds of each view and
# load of its table in a session of its own, then the early and late
# Liberty views from both. The table has seven loads (views_liberty.py
# stops on any other count).
jobs=()
bounds=()
for view in $views; do
  mode=${view%:*}
  corner=${view#*:}
  lower=$(echo "$corner" | tr A-Z a-z)
  lef=""
  [ "$view" = func:SS ] && lef="VIEW_LEF=$out/umon.lef"
  jobs+=("views_${mode}_$corner VIEW_MODE=$mode VIEW_CORNER=$corner${lef:+ $lef}")
  for index in 0 1 2 3 4 5 6; do
    bounds+=("views_bounds_${mode}_${corner}_$index VIEW_MODE=$mode VIEW_CORNER=$corner VIEW_RAW=$work/umon_${mode}_$lower.raw.lib VIEW_LOAD_INDEX=$index VIEW_BOUNDS=$work/bounds_${mode}_${lower}_$index.txt")
  done
done
run_jobs flow/views.tcl "${jobs[@]}"
run_jobs flow/views_bounds.tcl "${bounds[@]}"
rm -f "$logs/views_liberty.log"
for view in $views; do
  mode=${view%:*}
  corner=${view#*:}
  lower=$(echo "$corner" | tr A-Z a-z)
  python3 scripts/views_liberty.py --raw "$work/umon_${mode}_$lower.raw.lib" \
    --bounds "$work/bounds_${mode}_${lower}"_?.txt --mode "$mode" --corner "$corner" --out "$out" \
    | tee -a "$logs/views_liberty.log" || fail "Liberty views of $view"
  for side in early late; do
    [ -s "$out/umon_${mode}_${lower}_$side.lib" ] || fail "no $side Liberty view for $view"
  done
done
[ -s "$out/umon.lef" ] || fail "no abstract LEF"

# ------------------------------------------------------------------------------
# Scan and pins
# ------------------------------------------------------------------------------

echo "openroad scripts/handoff_scan.tcl -> $logs/handoff_scan.log"
HANDOFF_SCAN=$out/umon_scan.stil timeout 600 openroad -no_init -exit scripts/handoff_scan.tcl \
  > "$logs/handoff_scan.log" 2>&1 || { tail -20 "$logs/handoff_scan.log"; fail "scan description"; }
grep -E "^(chain|wrote)" "$logs/handoff_scan.log"

{
  echo "# Copied by make handoff from flow/umon_pins.csv. Do not edit."
  cat flow/umon_pins.csv
} > "$out/umon_pins.csv"
[ "$stage" = views ] && { ls -l "$out"/umon*; exit 0; }

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

cp "$spares"             "$out/umon_spares.csv"
cp "$build/$stem.gds"    "$out/umon.gds"
cp "$build/$stem.v"      "$out/umon.v"
# The extraction stamps its date in the header, which is written as a fixed
# text so that a rebuild gives the same bytes.
sed '1,10s/^\*DATE ".*"$/*DATE "not recorded"/' "$build/$stem.spef" > "$out/umon.spef"

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

commit=$(git rev-parse HEAD)
changed=$(git status --porcelain | wc -l)
tree=clean
[ "$changed" -eq 0 ] || tree="modified ($changed paths differ from the commit)"
{
  echo "# umon hand-off manifest, generated by make handoff. Do not edit."
  echo "# The GDS, netlist and SPEF are not committed; their checksums are."
  echo "run     ${run:-unnamed}"
  echo "commit  $commit"
  echo "tree    $tree"
  echo "source  $build/$stem.odb"
  echo ""
  echo "# sha256                                                            bytes  file"
  (cd "$out" && for file in umon.gds umon.v umon.spef umon.lef umon_pins.csv umon_scan.stil umon_spares.csv umon_*.sdc umon_*.lib; do
     printf '%s %12d  %s\n' "$(sha256sum "$file" | cut -d' ' -f1)" "$(stat -c %s "$file")" "$file"
   done)
} > "$out/manifest.txt"
cat "$out/manifest.txt"
