#!/bin/bash
# Copies the release's RTL, model, bench and cases and applies the revision patch to the copy
set -euo pipefail

patch_file=${1:-eco/rev02.patch}
out=${2:-build/eco/src}

rm -rf "$out.new"
mkdir -p "$out.new/tests"
cp -r rtl model tb "$out.new/"
cp -r tests/cases "$out.new/tests/"
patch -d "$out.new" -p1 --forward --no-backup-if-mismatch --batch < "$patch_file"
if find "$out.new" -name '*.rej' | grep -q .; then
  echo "eco_source: rejected hunks in $out.new"
  exit 1
fi
rm -rf "$out"
mv "$out.new" "$out"
echo "eco source: $patch_file applied in $out"
