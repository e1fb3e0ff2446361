#!/usr/bin/env bash
# ==============================================================================
# base_sources.sh
# Base RTL against the release 1.0 checksums
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

list=base/rtl_1_0.sha256
[ -s "$list" ] || { echo "BASE SOURCES FAIL: $list not found" >&2; exit 1; }
[ $# -gt 0 ] || { echo "BASE SOURCES FAIL: no files given" >&2; exit 1; }

# A file under base/ stands for the release 1.0 file of the same path.
status=0
count=0
for file in "$@"; do
  name=${file#base/}
  expected=$(awk -v f="$name" '$2 == f {print $1}' "$list")
  actual=$(sha256sum "$file" 2>/dev/null | cut -d' ' -f1 || true)
  if [ -z "$expected" ]; then
    echo "BASE SOURCES FAIL: $name is not a release 1.0 source" >&2
    status=1
  elif [ "$expected" != "$actual" ]; then
    echo "BASE SOURCES FAIL: $file differs from release 1.0's $name" >&2
    status=1
  fi
  count=$((count + 1))
done
listed=$(grep -c '^[0-9a-f]' "$list")
if [ "$count" -ne "$listed" ]; then
  echo "BASE SOURCES FAIL: $count files given, release 1.0 has $listed" >&2
  status=1
fi
[ $status -eq 0 ] && echo "base sources: $count files equal release 1.0's"
exit $status
