#!/usr/bin/env bash
# Lane unit testbenches in Verilator; a test that does not build or run fails.
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL=$ROOT/rtl
TESTS=$ROOT/tests/unit/lane
CASES=$ROOT/tests/cases/lane
BUILD=${BUILD:-$ROOT/build/lane_rtl}
JOBS=${JOBS:-2}
VERILATE="verilator --binary --timing -j $JOBS -Wno-fatal -Wno-WIDTH -Wno-ZERODLY --timescale 1ns/1ps"

failures=0

check() {
  local name=$1
  local log=$2
  if grep -q "^PASS" "$log" && ! grep -q "^FAIL\|ERROR" "$log"; then
    echo "$name: $(grep '^PASS' "$log" | tail -1)"
  else
    echo "$name: FAIL (see $log)"
    failures=$((failures + 1))
  fi
}

build() {
  local name=$1
  local top=$2
  shift 2
  mkdir -p "$BUILD/$name"
  (cd "$BUILD/$name" && $VERILATE --top-module "$top" "$@" -o tb > build.log 2>&1)
}

# block lock
if build blocklock tb_lane_blocklock "$RTL/lane_blocklock.sv" "$TESTS/tb_lane_blocklock.sv"; then
  (cd "$BUILD/blocklock" && ./obj_dir/tb > run.log 2>&1)
fi
check blocklock "$BUILD/blocklock/run.log"

# descrambler against the model's 64b/66b helpers
python3 "$TESTS/gen_vectors.py" descrambler "$BUILD/descrambler"
if build descrambler tb_lane_descrambler "$RTL/lane_descrambler.sv" "$TESTS/tb_lane_descrambler.sv"; then
  (cd "$BUILD/descrambler" && ./obj_dir/tb > run.log 2>&1)
fi
check descrambler "$BUILD/descrambler/run.log"

# elastic buffer from a random start state, several seeds
if build elastic tb_lane_elastic --x-assign unique --x-initial unique \
    "$RTL/ral_pkg.sv" "$RTL/ral_sync.sv" "$RTL/ral_reset_sync.sv" "$RTL/ral_clock_gate.sv" \
    "$RTL/lane_elastic.sv" "$TESTS/tb_lane_elastic.sv"; then
  for seed in 1 2 3 4 5; do
    (cd "$BUILD/elastic" && ./obj_dir/tb +verilator+rand+reset+2 +verilator+seed+$seed > run_$seed.log 2>&1)
    check "elastic seed $seed" "$BUILD/elastic/run_$seed.log"
  done
else
  check elastic "$BUILD/elastic/build.log"
fi

# framer membership and window rules
if build framer tb_lane_framer "$RTL/ral_pkg.sv" "$RTL/ral_clock_gate.sv" "$RTL/lane_framer.sv" \
    "$TESTS/tb_lane_framer.sv"; then
  (cd "$BUILD/framer" && ./obj_dir/tb > run.log 2>&1)
fi
check framer "$BUILD/framer/run.log"

# ramp against ramp_bin
python3 "$TESTS/gen_vectors.py" ramp "$BUILD/ramp" --cases "$CASES/ramp_params.txt"
if build ramp tb_lane_ramp "$RTL/ral_pkg.sv" "$RTL/ral_clock_gate.sv" "$RTL/lane_cordic.sv" \
    "$RTL/fft_multiplier.sv" "$RTL/lane_ramp.sv" "$TESTS/tb_lane_ramp.sv"; then
  (cd "$BUILD/ramp" && ./obj_dir/tb > run.log 2>&1)
fi
check ramp "$BUILD/ramp/run.log"

# correlator against correlate
python3 "$TESTS/gen_vectors.py" correlator "$BUILD/correlator"
if build correlator tb_lane_correlator "$RTL/ral_pkg.sv" "$RTL/ral_clock_gate.sv" \
    "$RTL/fft_multiplier.sv" "$RTL/lane_correlator.sv" "$TESTS/tb_lane_correlator.sv"; then
  (cd "$BUILD/correlator" && ./obj_dir/tb > run.log 2>&1)
fi
check correlator "$BUILD/correlator/run.log"

# whole lane, two scenarios checked against the model
if build lane tb_ral_lane -y "$RTL" \
    "$RTL/ral_pkg.sv" "$RTL/ral_sync.sv" "$RTL/ral_reset_sync.sv" "$RTL/ral_clock_gate.sv" \
    "$RTL/lane_blocklock.sv" "$RTL/lane_descrambler.sv" "$RTL/lane_elastic.sv" "$RTL/lane_framer.sv" \
    "$RTL/lane_cordic.sv" "$RTL/lane_ramp.sv" "$RTL/lane_correlator.sv" "$RTL/lane_fft.sv" \
    "$RTL/ral_lane.sv" "$TESTS/tb_ral_lane.sv"; then
  python3 "$TESTS/gen_vectors.py" lane "$BUILD/lane_reset" --seed 1
  (cd "$BUILD/lane_reset" && "$BUILD/lane/obj_dir/tb" +scenario=1 > run.log 2>&1 && \
    python3 "$TESTS/check_lane.py" . 2 >> run.log 2>&1)
  check "lane reset and rejoin" "$BUILD/lane_reset/run.log"

  python3 "$TESTS/gen_vectors.py" lane "$BUILD/lane_drop" --seed 2 --corrupt 600
  (cd "$BUILD/lane_drop" && "$BUILD/lane/obj_dir/tb" +scenario=2 > run.log 2>&1 && \
    python3 "$TESTS/check_lane.py" . 3 >> run.log 2>&1)
  check "lane hop position, drop and lock loss" "$BUILD/lane_drop/run.log"
else
  check lane "$BUILD/lane/build.log"
fi

echo "$failures failed"
[ "$failures" -eq 0 ]
