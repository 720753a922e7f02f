#!/usr/bin/env bash
# Release latency across the hierarchy (design review O2): the top bench with
# release_latency_check.sv bound in, on the RTL of designs/ral_top.json, for
# the bench runs that release lanes; then the same on a copy of the top with
# a band register on frm_release, which must fail.
#   tests/unit/release/run.sh [work folder]     about ten minutes
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
work=${1:-$repo/build/unit_release}
tests="join_stagger deskew_phase lane_reset skew_ppm"
rm -rf "$work"
mkdir -p "$work"
python3 "$here/make_band_register.py" "$work/band"
mapfile -t files < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$repo/designs/ral_top.json")

build() {  # folder, then the top's source
  local folder=$1 top=$2 sources=()
  mkdir -p "$folder"
  for f in "${files[@]}"; do
    if [ "$f" = rtl/ral_top.sv ]; then sources+=("$top"); else sources+=("$repo/$f"); fi
  done
  (cd "$repo" && verilator --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
    --Mdir "$folder/obj" --binary -j 4 --top-module ral_tb -o bench -I"$repo/tb" -I"$repo/rtl" -I"$repo/rtl/macros" \
    "${sources[@]}" "$repo/tb/ral_tb_clock.sv" "$repo/tb/ral_tb.sv" "$here/release_latency_check.sv" \
    > "$folder/build.log" 2>&1) || { echo "build failed: $folder/build.log"; exit 1; }
}

run() {  # folder, test; prints the check's verdict line
  local log="$1/$2.log"
  (cd "$repo" && "$1/obj/bench" +test="$2" +period_ns=0.8889 > "$log" 2>&1) || true
  grep -h "^RELEASE LATENCY \(PASS\|FAIL\)" "$log" || echo "RELEASE LATENCY FAIL: no verdict in $log"
  grep -h "^BENCH \(PASS\|FAIL\)" "$log" || echo "BENCH: no verdict in $log"
}

status=0
build "$work/design" "$repo/rtl/ral_top.sv"
for test in $tests; do
  verdict=$(run "$work/design" "$test")
  echo "$test:" $verdict
  case "$verdict" in "RELEASE LATENCY PASS"*"BENCH PASS"*) ;; *) status=1;; esac
done

build "$work/band" "$work/band/ral_top.sv"
verdict=$(run "$work/band" join_stagger)
echo "band register (must fail), join_stagger:" $verdict
case "$verdict" in "RELEASE LATENCY FAIL: "[1-9]*) ;; *) status=1;; esac
exit $status
