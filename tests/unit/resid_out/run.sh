#!/usr/bin/env bash
# tb_resid_out.sv at N = 16, 32 and 64; exits 1 unless every size passes.
#   tests/unit/resid_out/run.sh [work folder] [top_resid_out source]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
work=$(realpath -m "${1:-$repo/build/unit_resid_out}")
source=$(realpath -m "${2:-$repo/rtl/top_resid_out.sv}")
if [ ! -f "$source" ]; then
  echo "top_resid_out source $source not found" >&2
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# BLOCK_POINTS is a package parameter, so each size builds from its own copy
status=0
for points in 16 32 64; do
  dir=$work/n$points
  mkdir -p "$dir"
  sed "s/parameter int BLOCK_POINTS = [0-9]*;/parameter int BLOCK_POINTS = $points;/" \
    "$repo/rtl/ral_pkg.sv" > "$dir/ral_pkg.sv"
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-TIMESCALEMOD -Wno-lint -Wno-style \
    --top-module tb_resid_out -Mdir "$dir/obj" -o tb \
    "$dir/ral_pkg.sv" "$repo/rtl/ral_clock_gate.sv" "$source" "$here/tb_resid_out.sv" \
    > "$dir/build.log" 2>&1 || { echo "build failed: $dir/build.log"; exit 1; }
  "$dir/obj/tb" > "$dir/run.log" 2>&1 || true
  grep -v "^- " "$dir/run.log" | grep -v "^ERROR" || true
  errors=$(grep -c "^ERROR" "$dir/run.log" || true)
  if [ "$errors" != 0 ]; then
    grep -m 5 "^ERROR" "$dir/run.log"
    echo "($errors error lines in $dir/run.log)"
  fi
  grep -q "^PASS tb_resid_out" "$dir/run.log" || status=1
done

if [ $status = 0 ]; then
  echo "PASS tb_resid_out"
else
  echo "FAIL tb_resid_out"
fi
exit $status
