#!/usr/bin/env bash
# Timing of hrst_n's release at ahb_hreadyout and ahb_hresp, on the top's
# synthesized netlist with its functional SDC (OpenSTA)
#   tests/unit/constraints/run.sh [netlist] [sdc]     about 15 seconds
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
netlist=${1:-$repo/build/ral_top/results/1_2_yosys.v}
sdc=${2:-$repo/flow/sdc/ral_top.func.sdc}
for file in "$netlist" "$sdc"; do
  if [ ! -f "$file" ]; then
    echo "missing $file (the netlist comes from make ral_top-synth)"
    echo "constraints: 0 passed, 1 failed"
    exit 1
  fi
done

# Sign-off's view of the SDC, not the flow's
unset RAL_SCAN_FREE
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export NETLIST=$(realpath "$netlist")
export SDC=$(realpath "$sdc")

# OpenSTA alone, since OpenROAD links a netlist only against LEF views and
# the lane's may not exist yet
if ! command -v sta >/dev/null; then
  echo "missing tool: sta"
  echo "constraints: 0 passed, 1 failed"
  exit 1
fi
status=0
output=$(sta -no_splash -exit "$here/reset_release.tcl" 2>&1) || status=$?
grep -v "^Warning 1212: .* timing group from output port" <<< "$output" || true

# A run that stops before its verdict fails
if ! grep -q "^constraints: [0-9]* passed, 0 failed$" <<< "$output"; then
  grep -q "^constraints: " <<< "$output" || echo "constraints: 0 passed, 1 failed"
  exit 1
fi
exit $status
