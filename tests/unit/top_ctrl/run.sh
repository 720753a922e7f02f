#!/bin/sh
# Unit tests of the top's control units; builds in build/top_ctrl unless BUILD is set.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL=$ROOT/rtl
TESTS=$ROOT/tests/unit/top_ctrl
CASES=$ROOT/tests/cases/top_ctrl
BUILD=${BUILD:-$ROOT/build/top_ctrl}
FLAGS="--binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style"
mkdir -p "$BUILD"
cd "$BUILD"

python3 "$TESTS/accum_track_vectors.py" "$CASES/accum_track.json" accum_track
python3 "$TESTS/accum_track_vectors.py" "$CASES/accum_saturate.json" accum_saturate
python3 "$TESTS/accum_track_vectors.py" "$CASES/track_spacing.json" track_spacing
cp "$CASES/accum_window.txt" accum_window.txt

verilator $FLAGS --top-module tb_accum_track -Mdir obj_accum_track \
  "$RTL/ral_pkg.sv" "$RTL/macros/fakeram7_64x256.sv" "$RTL/ral_sram_64x256.sv" \
  "$RTL/ral_clock_gate.sv" "$RTL/fft_multiplier.sv" "$RTL/top_accum.sv" "$RTL/top_track.sv" "$TESTS/tb_accum_track.sv" "$TESTS/top_ctrl_assertions.sv"
verilator $FLAGS --top-module tb_accum_window -Mdir obj_accum_window \
  "$RTL/ral_pkg.sv" "$RTL/macros/fakeram7_64x256.sv" "$RTL/ral_sram_64x256.sv" \
  "$RTL/ral_clock_gate.sv" "$RTL/top_accum.sv" "$TESTS/tb_accum_window.sv" "$TESTS/top_ctrl_assertions.sv"
verilator $FLAGS --top-module tb_deskew -Mdir obj_deskew \
  "$RTL/ral_pkg.sv" "$RTL/top_deskew.sv" "$TESTS/tb_deskew.sv" "$TESTS/top_ctrl_assertions.sv"
verilator $FLAGS --top-module tb_ahb_regs -Mdir obj_ahb \
  "$RTL/ral_pkg.sv" "$RTL/ral_sync.sv" "$RTL/ral_reset_sync.sv" "$RTL/top_ahb.sv" "$RTL/top_regs.sv" \
  "$TESTS/tb_ahb_regs.sv" "$TESTS/top_ctrl_assertions.sv"

status=0
for run in "obj_accum_track/Vtb_accum_track +vectors=accum_track" \
           "obj_accum_track/Vtb_accum_track +vectors=accum_saturate" \
           "obj_accum_track/Vtb_accum_track +vectors=track_spacing" \
           "obj_accum_window/Vtb_accum_window" \
           "obj_deskew/Vtb_deskew" \
           "obj_ahb/Vtb_ahb_regs"; do
  ./$run > "$(echo "$run" | tr ' /+=' '____').log" 2>&1 || true
  result=$(grep -E "^(PASS|FAIL)" "$(echo "$run" | tr ' /+=' '____').log" || echo "FAIL: no result")
  echo "$run: $result"
  case "$result" in PASS*) ;; *) status=1 ;; esac
done
exit $status
