#!/usr/bin/env bash
# Block starts of the alignment buffer against BULK_DELAY changes
# (tb_align_bulk.sv); exits 1 unless the bench passes.
#   tests/unit/top/run_align_bulk.sh [work folder]     about half a minute
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
work=${1:-$repo/build/unit_align_bulk}
rm -rf "$work"
mkdir -p "$work"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-TIMESCALEMOD -Wno-lint -Wno-style \
  --top-module tb_align_bulk -Mdir "$work/obj" -o tb \
  "$repo/rtl/ral_pkg.sv" "$repo/rtl/macros/fakeram_256x64.sv" "$repo/rtl/ral_sram_256x64.sv" \
  "$repo/rtl/ral_clock_gate.sv" "$repo/rtl/top_align_buf.sv" "$here/tb_align_bulk.sv" \
  > "$work/build.log" 2>&1 || { echo "build failed: $work/build.log"; exit 1; }
"$work/obj/tb" > "$work/run.log" 2>&1 || true
grep -v "^- " "$work/run.log"
grep -q "^PASS tb_align_bulk" "$work/run.log"
