#!/usr/bin/env bash
# Deskew window against the lanes' own marker drop (tb_deskew_window.sv) at
# N = 16, 32 and 64; exits 1 unless every length passes.
#   tests/unit/deskew_window/run.sh [work folder]     under a minute
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
work=${1:-$repo/build/unit_deskew_window}
rm -rf "$work"
mkdir -p "$work"

status=0
for points in 16 32 64; do
  folder=$work/n$points
  mkdir -p "$folder"

  # package at this block length
  sed -E "s/(parameter int BLOCK_POINTS = )[0-9]+;/\1$points;/" "$repo/rtl/ral_pkg.sv" > "$folder/ral_pkg.sv"
  grep -q "BLOCK_POINTS = $points;" "$folder/ral_pkg.sv"

  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_deskew_window -Mdir "$folder/obj" -o tb \
    "$folder/ral_pkg.sv" "$repo/rtl/top_deskew.sv" "$here/tb_deskew_window.sv" \
    > "$folder/build.log" 2>&1 || { echo "N = $points: build failed, $folder/build.log"; exit 1; }
  "$folder/obj/tb" > "$folder/run.log" 2>&1 || true
  grep -E "^(N =|ok|FAIL|PASS)" "$folder/run.log"
  grep -q "^PASS tb_deskew_window" "$folder/run.log" || status=1
done

if [ $status -eq 0 ]; then echo "PASS deskew_window"; else echo "FAIL deskew_window"; fi
exit $status
