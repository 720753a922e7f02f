#!/bin/bash
# Builds and runs the transform unit testbench: run.sh [rtl dir] [vector dir] [build dir]
set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$repo/rtl}
vectors=${2:-$repo/tests/cases/fft}
build=${3:-$repo/build/fft/unit}

points=$(sed -n 's/.*parameter int BLOCK_POINTS = \([0-9]*\);.*/\1/p' "$rtl/ral_pkg.sv")
mkdir -p "$build"

# vectors for a block length without committed cases come from the model
if [ ! -f "$vectors/lane_fft_n$points.vec" ] || [ ! -f "$vectors/top_fft_n$points.vec" ]; then
  vectors=$build/vectors
  python3 "$repo/tests/unit/fft/make_vectors.py" --points "$points" --out "$vectors"
fi

verilator --binary --timing -j 2 -Wno-fatal -Wno-PINCONNECTEMPTY -Wno-INITIALDLY \
  --top-module fft_tb -Mdir "$build/obj_n$points" -o fft_tb \
  "$rtl/ral_pkg.sv" \
  "$rtl/fft_butterfly.sv" \
  "$rtl/fft_multiplier.sv" \
  "$rtl/fft_twiddle_rom.sv" \
  "$rtl/fft_twiddle.sv" \
  "$rtl/fft_twiddle_half.sv" \
  "$rtl/fft_pipeline.sv" \
  "$rtl/lane_fft.sv" \
  "$rtl/top_fft.sv" \
  "$repo/tests/unit/fft/fft_player.sv" \
  "$repo/tests/unit/fft/fft_tb.sv" \
  > "$build/verilator_n$points.log" 2>&1

"$build/obj_n$points/fft_tb" \
  +lane="$vectors/lane_fft_n$points.vec" \
  +top="$vectors/top_fft_n$points.vec"
