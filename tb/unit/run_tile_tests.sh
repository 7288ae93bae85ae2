#!/usr/bin/env bash
# Tile unit tests

# SIM_RUN names the simulator hook, which takes a file list and a top module.

set -u

cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/tile_unit}
sim_run=${SIM_RUN:-tools/sim_run.sh}
mkdir -p "$build"
status=0

# judge one log by its exit code and summary line
judge() {
  local name=$1 log=$2 code=$3 summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ "$code" -ne 0 ] || [ -z "$summary" ] || [ "${summary##*, }" != "0 failed" ]; then
    echo "$name: FAIL (exit $code, ${summary:-no summary}, log $log)"
    status=1
  else
    echo "$name: $summary"
  fi
}

# run in the simulator
echo "simulator: tile_tb"
if [ -x "$sim_run" ]; then
  "$sim_run" tb/unit/tile_tb.f tile_tb > "$build/simulator.log" 2>&1
  judge simulator "$build/simulator.log" $?
else
  echo "simulator: FAIL (no hook at $sim_run)"
  status=1
fi

# build and run in Verilator
echo "verilator: building tile_tb"
if verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j 2 \
     --Mdir "$build/verilator" -f tb/unit/tile_tb.f --top-module tile_tb \
     > "$build/verilator_build.log" 2>&1; then
  echo "verilator: running tile_tb"
  "$build/verilator/Vtile_tb" +verilator+error+limit+1000 > "$build/verilator.log" 2>&1
  judge verilator "$build/verilator.log" $?
else
  echo "verilator: FAIL (build, log $build/verilator_build.log)"
  status=1
fi

exit $status
