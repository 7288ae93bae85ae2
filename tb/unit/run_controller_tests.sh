#!/usr/bin/env bash
# Controller tests against the model's vectors

# SIM_RUN names the simulator hook, and CASES may name a subset of the cases.
# THREADS sets the simulator's threads and the number of Verilator runs at once.

set -u

cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/controller_unit}
sim_run=${SIM_RUN:-tools/sim_run.sh}
threads=${THREADS:-2}
mkdir -p "$build"
status=0

cases=${CASES:-$(ls tests/cases/*.syn 2>/dev/null | xargs -n1 basename | sed 's/\.syn$//')}
if [ -z "$cases" ]; then
  echo "no cases in tests/cases: FAIL"
  exit 1
fi

# table limit of a case
limit_of() {
  case $1 in
    overflow_limit1) echo 1 ;;
    *) echo 128 ;;
  esac
}

# judge one log by its exit code and summary line
judge() {
  local label=$1 name=$2 log=$3 code=$4
  if [ "$code" -eq 0 ] && grep -q "^PASS $name\$" "$log"; then
    echo "$label $name: PASS ($(grep -o '[0-9]* words checked.*' "$log" | tail -n 1))"
  else
    echo "$label $name: FAIL (exit $code, log $log)"
    status=1
  fi
}

# run in the simulator
if [ -x "$sim_run" ]; then
  for name in $cases; do
    log="$build/simulator_$name.log"
    THREADS=$threads "$sim_run" tb/unit/controller.f controller_tb -G "LIMIT=$(limit_of "$name")" +case="$name" \
      > "$log" 2>&1
    judge simulator "$name" "$log" $?
  done
else
  echo "simulator: FAIL (no hook at $sim_run)"
  status=1
fi

# build and run in Verilator, once for each table limit
for limit in 128 1; do
  dir="$build/verilator_$limit"
  wanted=""
  for name in $cases; do
    if [ "$(limit_of "$name")" = "$limit" ]; then
      wanted="$wanted $name"
    fi
  done
  [ -z "$wanted" ] && continue
  echo "verilator: building controller_tb with a table limit of $limit"
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j "$threads" \
       --Mdir "$dir" -GLIMIT="$limit" -f tb/unit/controller.f --top-module controller_tb \
       > "$dir.log" 2>&1; then
    echo "verilator: FAIL (build, log $dir.log)"
    status=1
    continue
  fi
  echo "verilator: running $(echo $wanted | wc -w) cases, up to $threads at a time"
  for name in $wanted; do
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
      wait -n
    done
    log="$build/verilator_$name.log"
    rm -f "$log.code"
    ( "$dir/Vcontroller_tb" +case="$name" > "$log" 2>&1; echo $? > "$log.code" ) &
  done
  wait

  # judge in case order, a run that left no exit code as failed
  for name in $wanted; do
    log="$build/verilator_$name.log"
    judge verilator "$name" "$log" "$(cat "$log.code" 2>/dev/null || echo 1)"
  done
done

if [ "$status" -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
