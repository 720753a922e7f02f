#!/usr/bin/env bash
# Scan shift simulation of a placed level in Icarus
# LEVEL=ral_lane DATABASE=3_place.odb PLAN=scan_chains.txt OUT=folder scripts/scan_shift.sh
# For the top, LANE_DATABASE and LANE_PLAN give the placed lane, whose chains
# follow the top's own on the scan ports.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LIBRARY=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$OUT"

# Netlists from the databases
DATABASE=$DATABASE NETLIST=$OUT/$LEVEL.v \
  openroad -no_init -threads 1 -exit "$ROOT/scripts/scan_netlist.tcl" > "$OUT/netlist.log" 2>&1
netlists=("$OUT/$LEVEL.v")
defines=()
cp "$PLAN" "$OUT/chains.txt"
if [ "$LEVEL" = ral_top ]; then
  DATABASE=$LANE_DATABASE NETLIST=$OUT/ral_lane.v \
    openroad -no_init -threads 1 -exit "$ROOT/scripts/scan_netlist.tcl" >> "$OUT/netlist.log" 2>&1
  netlists+=("$OUT/ral_lane.v" "$ROOT"/rtl/macros/*.sv)
  defines+=(-DSCAN_TOP)

  # Lane i's chains from port (top chains) + (lane chains) * i
  own=$(wc -l < "$PLAN")
  lane_chains=$(wc -l < "$LANE_PLAN")
  for lane in 0 1 2 3 4 5 6 7; do
    awk -v base=$((own + lane_chains * lane)) '{ print $1 + base, $2, $3 }' "$LANE_PLAN" >> "$OUT/chains.txt"
  done
fi
ports=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;/\1/p' "$OUT/$LEVEL.v")
ports=$((ports + 1))

# Cell functions from the slow-corner Liberty of every threshold flavour
if [ ! -s "$OUT/cells.v" ]; then
  commands=""
  for flavour in LVT RVT SLVT; do
    for library in AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
      OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib SIMPLE_${flavour}_SS_nldm_211120.lib.gz; do
      commands+="read_liberty -ignore_miss_func $LIBRARY/asap7sc7p5t_$library; "
    done
  done
  yosys -q -p "$commands write_verilog -noattr $OUT/cells.v" > "$OUT/cells.log" 2>&1
fi

# Simulation
iverilog -g2012 -s scan_shift_tb -o "$OUT/scan_shift.vvp" \
  -DSCAN_PORTS="$ports" -DSCAN_PLAN="\"$OUT/chains.txt\"" "${defines[@]}" \
  "$ROOT/tb/scan/scan_shift_tb.sv" "$ROOT/tb/scan/scan_cells.v" "$OUT/cells.v" "${netlists[@]}"
vvp -n "$OUT/scan_shift.vvp" | tee "$OUT/scan_shift.log"
grep -q "^[0-9]* passed, 0 failed$" "$OUT/scan_shift.log"
