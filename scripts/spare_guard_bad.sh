#!/usr/bin/env bash
# ==============================================================================
# spare_guard_bad.sh
# Spare stage guard on a cell moved by legalization
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

start=build/umon/7_start.odb
out=build/checks/spare_guard
limit=1800

usage() {
  echo "usage: $0 [--start ODB] [--out DIR]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --start) start=${2:?}; shift 2 ;;
    --out)   out=${2:?}; shift 2 ;;
    *)       usage ;;
  esac
done

fail() {
  echo "SPARE GUARD FAIL: $*" >&2
  exit 1
}

command -v openroad >/dev/null || fail "openroad not found"
[ -f "$start" ] || fail "$start not found"
start=$(realpath "$start")
mkdir -p "$out/clean/reports" "$out/moved/reports"
out=$(realpath "$out")
ln -sfn "$start" "$out/clean/7_start.odb"
ln -sfn "$start" "$out/moved/7_start.odb"

# ------------------------------------------------------------------------------
# Spare stage driver
# ------------------------------------------------------------------------------

# The stage runs as make eco-change runs it, from flow/eco_change.tcl with
# its own build folder. The patch and the spares are made inside incremental
# routing, and the first command after the spare stage ends that routing.
# That call stops the session, so routing is never run.
#
# The patch legalizes first and the spare stage next. Only the call made
# with spare cells in the block is the spare stage, and on the moved run
# it shifts one locked start cell by one site into free space in its row
# once the real legalization has returned. The placement stays legal, so
# only the guard can stop the stage.
cat > "$out/spare_stage.tcl" <<'EOF'
rename global_route flow_global_route
proc global_route {args} {
  if {"-end_incremental" in $args} {
    puts "spare guard: session stopped after the spare stage"
    exit 0
  }
  flow_global_route {*}$args
}

rename detailed_placement flow_detailed_placement
set placement_calls 0
proc detailed_placement {args} {
  flow_detailed_placement {*}$args
  incr ::placement_calls

  set block [ord::get_db_block]
  set spares 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { incr spares }
  }
  puts "spare guard: detailed_placement call $::placement_calls, $spares spare cells"
  if {!$spares || $::env(SPARE_MOVE) != 1} return

  set step [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }

  set victim ""
  foreach y [lsort -integer [dict keys $cells]] {
    if {![dict exists $rows $y]} continue
    set line [lsort -integer -index 0 [dict get $cells $y]]
    for {set index 0} {$index < [llength $line] - 1} {incr index} {
      lassign [lindex $line $index] x0 x1 inst
      set next [lindex $line $index+1 0]
      if {$next - $x1 < $step} continue
      if {[string match spare_* [$inst getName]]} continue
      if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "LOCKED"} continue
      set inside 0
      foreach segment [dict get $rows $y] {
        if {$x0 >= [lindex $segment 0] && $x1 + $step <= [lindex $segment 1]} { set inside 1 }
      }
      if {$inside} { set victim $inst; break }
    }
    if {$victim ne ""} break
  }
  if {$victim eq ""} { error "spare guard: no locked start cell with a free site beside it" }

  # The database refuses to move a locked cell, so the lock is lifted for
  # the move and put back, as the stage expects to find it.
  lassign [$victim getLocation] x y
  $victim setPlacementStatus PLACED
  $victim setLocation [expr {$x + $step}] $y
  $victim setPlacementStatus LOCKED
  puts "moved cell: [$victim getName] ([[$victim getMaster] getName]) from ($x, $y) to ([expr {$x + $step}], $y)"
}

source flow/eco_change.tcl
EOF

# ------------------------------------------------------------------------------
# Clean and moved runs
# ------------------------------------------------------------------------------

SECONDS=0
pids=()
for run in clean moved; do
  move=0
  [ $run = moved ] && move=1
  echo "openroad flow/eco_change.tcl ($run run) -> $out/$run/eco_change.log"
  BUILD_DIR=$out/$run NUM_THREADS=4 ROUTE_THREADS=4 SPARE_MOVE=$move \
    timeout $limit openroad -no_init -exit "$out/spare_stage.tcl" > "$out/$run/eco_change.log" 2>&1 &
  pids+=($!)
done
status_clean=0
status_moved=0
wait "${pids[0]}" || status_clean=$?
wait "${pids[1]}" || status_moved=$?
echo "runs finished in ${SECONDS} s"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

guard_message="cells lost and [0-9]+ cells moved or changed status"
stopped="^spare guard: session stopped after the spare stage"
kept="^eco spares: [0-9]* start cells kept in place"
spare_call="^spare guard: detailed_placement call [0-9]*, [1-9][0-9]* spare cells"
clean_log=$out/clean/eco_change.log
moved_log=$out/moved/eco_change.log
reasons=()

spare_calls_clean=$(grep -c "$spare_call" "$clean_log" || true)
spare_calls_moved=$(grep -c "$spare_call" "$moved_log" || true)
moved=$(sed -n 's/^moved cell: \([^ ]*\) .*/\1/p' "$moved_log")

if [ $status_clean -eq 0 ] && grep -q "$stopped" "$clean_log" && [ "$spare_calls_clean" -eq 1 ] \
   && grep -q "$kept" "$clean_log" && ! grep -Eq "$guard_message" "$clean_log" \
   && ! grep -q "^moved cell:" "$clean_log"; then
  echo "PASS clean: $(grep -o "$kept" "$clean_log" | sed 's/^eco spares: //'), guard quiet"
else
  echo "FAIL clean: status $status_clean, $spare_calls_clean spare legalizations seen, the stage did not pass its guard"
  tail -n 5 "$clean_log"
  reasons+=("clean run")
fi

if [ "$spare_calls_moved" -ne 1 ] || [ -z "$moved" ]; then
  echo "FAIL moved: status $status_moved, $spare_calls_moved spare legalizations seen, no cell moved after them"
  tail -n 5 "$moved_log"
  reasons+=("no cell moved after the spare legalization")
else
  grep "^moved cell:" "$moved_log"
  if [ $status_moved -ne 0 ] && ! grep -q "$stopped" "$moved_log" \
     && grep -Eq "$guard_message" "$moved_log" && grep -Fq "moved: $moved " "$moved_log"; then
    echo "PASS moved: $(grep -Eo "[0-9]+ $guard_message" "$moved_log" | head -1), $moved named"
  elif grep -q "$kept" "$moved_log"; then
    echo "FAIL moved: $moved moved after the spare legalization, and the stage reported $(grep -o "$kept" "$moved_log" | sed 's/^eco spares: //')"
    reasons+=("guard missed the moved cell $moved")
  else
    echo "FAIL moved: status $status_moved, the stage stopped without the guard's message naming $moved"
    tail -n 5 "$moved_log"
    reasons+=("moved run stopped for another reason")
  fi
fi

[ ${#reasons[@]} -eq 0 ] || fail "$(IFS=,; echo "${reasons[*]}" | sed 's/,/, /g'), logs in $out"
echo "SPARE GUARD PASS"
