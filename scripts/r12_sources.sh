#!/bin/bash
# ==============================================================================
# r12_sources.sh
# Release 1.2 sources: a patched copy of rtl/ and tb/
# ==============================================================================
set -euo pipefail

# --rtl patches rtl/ alone, for synthesis.
patches="eco/r12_rtl.patch eco/r12_model.patch eco/r12_bench.patch"
folders="rtl tb"
if [ "${1:-}" = "--rtl" ]; then
  patches="eco/r12_rtl.patch"
  folders="rtl"
  shift
fi
out=${1:-build/umon/r12/src}

rm -rf "$out"
mkdir -p "$out"
cp -r $folders "$out"/

# Backups that a patch of the sources left behind are no sources.
find "$out" \( -name '*.orig' -o -name '*.rej' \) -delete

for patch in $patches; do
  [ -s "$patch" ] || { echo "r12_sources: $patch not found" >&2; exit 1; }
  patch --quiet --no-backup-if-mismatch -p1 -d "$out" < "$patch" \
    || { echo "r12_sources: $patch does not apply" >&2; exit 1; }
done

if find "$out" -name '*.orig' -o -name '*.rej' | grep .; then
  echo "r12_sources: stray patch output" >&2
  exit 1
fi
echo "r12 sources in $out"
