#!/usr/bin/env bash
# ==============================================================================
# check_spares.sh
# Spare cell check of a database and its table
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

database=build/umon/6_final.odb
table=handoff/umon_spares.csv
fault=""
reserve=""
log=""

usage() {
  echo "usage: $0 [--db ODB] [--table CSV] [--reserve UM]" >&2
  echo "          [--break group|output|clock|tie-buffer|used-input|reserve] [--log FILE]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --db)      database=${2:?}; shift 2 ;;
    --table)   table=${2:?}; shift 2 ;;
    --reserve) reserve=${2:?}; shift 2 ;;
    --break)   fault=${2:?}; shift 2 ;;
    --log)     log=${2:?}; shift 2 ;;
    *)         usage ;;
  esac
done
if [ -z "$log" ]; then
  log=build/checks/check_spares${fault:+_$fault}.log
fi

fail() {
  echo "SPARES FAIL: $*" >&2
  exit 1
}

command -v openroad >/dev/null || fail "openroad not found"
for file in "$database" "$table"; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$(dirname "$log")"

status=0
SPARES_DB=$database SPARES_TABLE=$table SPARES_BREAK=$fault SPARES_RESERVE=$reserve \
  timeout 600 openroad -no_init -exit scripts/check_spares.tcl > "$log" 2>&1 || status=$?
grep -E "^(PASS|FAIL|break:|reserve:|SPARES)" "$log" || true

# A crash or time-out leaves no verdict line, which counts as a failure.
[ $status -eq 0 ] || fail "openroad ended with status $status, see $log"
grep -q "^SPARES PASS" "$log" || fail "no pass verdict in $log"
