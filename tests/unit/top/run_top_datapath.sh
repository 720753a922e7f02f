#!/bin/sh
# Builds the SRAM model and top_datapath testbenches with Verilator and runs
# every case in tests/cases/top. Usage: run_top_datapath.sh [build folder] [top_fft source]
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(mkdir -p "${1:-$root/build/top_rtl}" && cd "${1:-$root/build/top_rtl}" && pwd)
fft=$(realpath -m "${2:-$root/rtl/top_fft.sv}")
if [ ! -f "$fft" ]; then
  echo "top_fft source $fft not found" >&2
  exit 1
fi

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-TIMESCALEMOD \
  --top-module tb_top_datapath -Mdir "$build/obj_tb" -o tb_top_datapath -y "$root/rtl" \
  "$root/rtl/ral_pkg.sv" \
  "$root/rtl/macros/fakeram_256x64.sv" \
  "$root/rtl/ral_sram_256x64.sv" \
  "$root/rtl/ral_clock_gate.sv" \
  "$fft" \
  "$root/rtl/top_main_in.sv" \
  "$root/rtl/top_align_buf.sv" \
  "$root/rtl/top_bit_reverse.sv" \
  "$root/rtl/top_combiner.sv" \
  "$root/rtl/top_resid_out.sv" \
  "$root/rtl/top_datapath.sv" \
  "$root/tests/unit/top/tb_top_datapath.sv" > "$build/verilator.log" 2>&1 || {
  cat "$build/verilator.log"
  exit 1
}

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-TIMESCALEMOD \
  --top-module tb_sram_models -Mdir "$build/obj_sram" -o tb_sram_models \
  "$root/rtl/macros/fakeram_256x64.sv" \
  "$root/rtl/macros/fakeram7_64x256.sv" \
  "$root/rtl/ral_sram_256x64.sv" \
  "$root/rtl/ral_sram_64x256.sv" \
  "$root/tests/unit/top/tb_sram_models.sv" > "$build/verilator_sram.log" 2>&1 || {
  cat "$build/verilator_sram.log"
  exit 1
}

status=0
"$build/obj_sram/tb_sram_models" | grep -q "tb_sram_models: PASS" || status=1
echo "tb_sram_models: $([ $status = 0 ] && echo PASS || echo FAIL)"

for case_file in "$root"/tests/cases/top/*.json; do
  name=$(basename "$case_file" .json)
  python3 "$root/tests/unit/top/top_datapath_check.py" run "$case_file" "$build/$name" \
    "$build/obj_tb/tb_top_datapath" || status=1
done
exit $status
