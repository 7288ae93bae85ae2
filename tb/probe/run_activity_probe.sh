#!/usr/bin/env bash
# Activity of the peak burst per iteration

set -u -o pipefail
cd "$(dirname "$0")/../.."

out=${PROBE_OUT:-build/probe}
plusargs=${*:-+test=workload +short}
mkdir -p "$out"

# Build the sign-off bench with the probe bound into every tile
echo "building the bench with the activity probe in $out"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top qdec_tb \
    -f tb/bench.f tb/probe/qdec_activity_probe.sv tb/probe/qdec_activity_bind.sv \
    -Mdir "$out/verilator" -o qdec_probe_tb > "$out/build.log" 2>&1; then
  grep -m10 '%Error' "$out/build.log"
  echo "probe FAIL: the bench did not build, see $out/build.log"
  exit 1
fi

# Run the bench and keep its log
echo "running $plusargs"
# shellcheck disable=SC2086
"$out/verilator/qdec_probe_tb" $plusargs +probe_cycles +period_ns=1 > "$out/probe.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || [ "$(grep -v -e '^- ' -e '^PROBE' -e '^\s*$' "$out/probe.log" | tail -1)" != "BENCH PASS" ]; then
  echo "probe FAIL: the run did not pass, see $out/probe.log"
  exit 1
fi

# Check the summary on bad logs, then summarize the iterations and the window
tb/probe/activity_summary.py --self-test || exit 1
tb/probe/activity_summary.py "$out/probe.log"
