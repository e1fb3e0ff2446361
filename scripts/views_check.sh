#!/usr/bin/env bash
# ==============================================================================
# views_check.sh
# Hand-off views against the final layout
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

views=handoff
build=${BUILD_DIR:-build/umon}
threads=${NUM_THREADS:-4}
only=""
bad=""
out=""

usage() {
  echo "usage: $0 [--views DIR] [--only MODE:CORNER] [--bad moved-pin|driven-view] [--out DIR]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --views) views=${2:?}; shift 2 ;;
    --only)  only=${2:?}; shift 2 ;;
    --bad)   bad=${2:?}; shift 2 ;;
    --out)   out=${2:?}; shift 2 ;;
    *)       usage ;;
  esac
done
out=${out:-build/checks/views${bad:+_$bad}}

fail() {
  echo "VIEWS CHECK FAIL: $*" >&2
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

all_views="func:SS func:TT func:FF shift:SS shift:FF capture:SS capture:FF"
selected=${only:-$all_views}
for tool in openroad sta python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
# FINAL_STEM=8_final checks the views against the release 1.2 layout.
netlist=$build/${FINAL_STEM:-6_final}.v
spef=$build/${FINAL_STEM:-6_final}.spef
for file in "$netlist" "$spef" "$views/umon.lef" "$views/umon_pins.csv"; do
  [ -s "$file" ] || fail "$file not found"
done
# Each view is a pair, early and late, or a single file as in release 1.0.
for view in $selected; do
  mode=${view%:*}
  corner=$(echo "${view#*:}" | tr A-Z a-z)
  base=$views/umon_${mode}_$corner
  [ -s "$views/umon_$mode.sdc" ] || fail "$views/umon_$mode.sdc not found"
  if [ -s "${base}_early.lib" ] || [ -s "${base}_late.lib" ]; then
    for side in early late; do
      [ -s "${base}_$side.lib" ] || fail "${base}_$side.lib not found"
    done
  else
    [ -s "$base.lib" ] || fail "no Liberty view of $mode $corner in $views"
  fi
done
rm -rf "$out"
mkdir -p "$out"

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# A copy of the views with one fault: a LEF pin moved by 1.08 um along the
# west edge, or the functional slow views written with the port driving cell.
if [ -n "$bad" ]; then
  cp -r "$views" "$out/views"
  views=$out/views
  case "$bad" in
    moved-pin)
      python3 - "$views/umon.lef" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
block = re.search(r"  PIN smp0_valid\n.*?  END smp0_valid\n", text, re.S).group(0)
def shift(match):
    x1, y1, x2, y2 = (float(v) for v in match.groups())
    return f"RECT {x1:.3f} {y1 + 1.08:.3f} {x2:.3f} {y2 + 1.08:.3f} ;"
moved = re.sub(r"RECT (\S+) (\S+) (\S+) (\S+) ;", shift, block)
open(path, "w").write(text.replace(block, moved))
print("moved smp0_valid by 1.08 um in", path)
EOF
      ;;
    driven-view)
      selected=func:SS
      driven=$out/driven
      mkdir -p "$driven"
      echo "flow/views.tcl, flow/views_bounds.tcl (func SS, driving cell kept) -> $out/driven_*.log"
      VIEW_MODE=func VIEW_CORNER=SS VIEW_KEEP_DRIVER=1 VIEW_OUT=$driven BUILD_DIR=$build \
        timeout 1800 openroad -no_init -exit flow/views.tcl > "$out/driven_view.log" 2>&1 \
        || { tail -20 "$out/driven_view.log"; fail "could not write the driven model"; }
      export VIEW_MODE=func VIEW_CORNER=SS VIEW_KEEP_DRIVER=1 VIEW_RAW=$driven/umon_func_ss.raw.lib BUILD_DIR=$build
      printf '%s\n' 0 1 2 3 4 5 6 | xargs -P "$threads" -n 1 sh -c '
        log='"$out"'/driven_bounds_$0.log
        VIEW_LOAD_INDEX=$0 VIEW_BOUNDS='"$driven"'/bounds_func_ss_$0.txt \
          timeout 1800 openroad -no_init -exit flow/views_bounds.tcl > "$log" 2>&1 \
          || { tail -20 "$log"; exit 255; }
      ' || fail "could not measure the driven bounds"
      python3 scripts/views_liberty.py --raw "$driven/umon_func_ss.raw.lib" --bounds "$driven"/bounds_func_ss_?.txt \
        --mode func --corner SS --out "$driven" --driven || fail "could not write the driven views"
      rm -f "$views"/umon_func_ss*.lib
      cp "$driven"/umon_func_ss_early.lib "$driven"/umon_func_ss_late.lib "$views/"
      ;;
    *)
      usage ;;
  esac
fi

# ------------------------------------------------------------------------------
# Flat and view sessions
# ------------------------------------------------------------------------------

jobs=()
for view in $selected; do
  mode=${view%:*}
  corner=${view#*:}
  for side in flat view; do
    jobs+=("$side $mode $corner")
  done
done
printf '%s\n' "${jobs[@]}" | xargs -P "$threads" -L 1 sh -c '
  side=$0 mode=$1 corner=$2
  label=${side}_${mode}_$corner
  echo "scripts/views_check.tcl ($side, $mode, $corner) -> '"$out"'/$label.log"
  tool="openroad -no_init -exit"
  [ $side = flat ] && tool="sta -no_init -no_splash -exit"
  CHECK_SIDE=$side CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_VIEWS='"$views"' \
    CHECK_OUT='"$out"'/$label.txt CHECK_NETLIST='"$netlist"' CHECK_SPEF='"$spef"' \
    timeout 1800 $tool scripts/views_check.tcl > '"$out"'/$label.log 2>&1
  status=$?
  grep -E "^(FAIL|pins:|views:)" '"$out"'/$label.log | head -20
  [ -s '"$out"'/$label.txt ] || { tail -5 '"$out"'/$label.log; exit 255; }
  [ $status -eq 0 ] || exit 1
  exit 0
' || session_status=1

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

status=${session_status:-0}
for view in $selected; do
  mode=${view%:*}
  corner=${view#*:}
  for side in flat view; do
    [ -s "$out/${side}_${mode}_$corner.txt" ] || fail "no $side figures for $mode $corner"
  done
  python3 scripts/views_check.py --label "$mode $corner" --table "$out/table_${mode}_$corner.txt" \
    --flat "$out/flat_${mode}_$corner.txt" --view "$out/view_${mode}_$corner.txt" || status=1
done

if [ $status -ne 0 ]; then
  echo "VIEWS CHECK FAIL (logs in $out)"
  exit 1
fi
echo "VIEWS CHECK PASS"
