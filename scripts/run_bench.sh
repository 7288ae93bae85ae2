#!/usr/bin/env bash
# Top-level testbench runs

set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<EOF
usage: scripts/run_bench.sh [-s verilator|simulator|both] [-j JOBS] [-e SEED] [TEST ...]

Builds tb/bench.f and runs each test (default: all) in Verilator and in the
project's simulator, whose command line comes from BENCH_SIM. For the
reset_both run, BENCH_SIM_RANDOM adds the options of a random start state.
BENCH_LIST replaces the file list and BENCH_PLUSARGS adds plusargs to every
run. Logs go to build/bench/logs.
EOF
  exit 2
}

all_tests=(directed sustained workload backpressure reset_core reset_ring reset_both ring_apply overflow stream monitor)
simulators=both
jobs=2
seed=1
period_ns=1
out=build/bench
files=${BENCH_LIST:-tb/bench.f}
plusargs=${BENCH_PLUSARGS:-}

while getopts "s:j:e:h" option; do
  case $option in
    s) simulators=$OPTARG ;;
    j) jobs=$OPTARG ;;
    e) seed=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=("${all_tests[@]}")
fi
case $simulators in
  both) runs=(verilator simulator) ;;
  verilator|simulator) runs=("$simulators") ;;
  *) usage ;;
esac

mkdir -p "$out/logs"
results=()
failures=0

# Record one result line
record() {
  results+=("$(printf '%-10s %-13s %-5s %8s  %s' "$1" "$2" "$3" "$4" "$5")")
  printf '%-10s %-13s %-5s %8s  %s\n' "$1" "$2" "$3" "$4" "$5"
  if [ "$3" != pass ]; then
    failures=$((failures + 1))
  fi
}

# Judge a run by its exit status and its last line of its own
verdict() {
  local log=$1 status=$2 last reason
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  reason=$(grep -m1 '^BENCH FAIL' "$log")
  if [ -n "$reason" ]; then
    echo "fail|${reason#BENCH FAIL }"
  elif [ "$status" -ne 0 ]; then
    echo "fail|exit status $status, see $log"
  elif [ "$last" != "BENCH PASS" ]; then
    echo "fail|last line: $last"
  else
    echo "pass|"
  fi
}

run_test() {
  local simulator=$1 test=$2 log status start seconds result
  log=$out/logs/$simulator-$test.log
  echo "running $simulator $test"
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    "$out/verilator/qdec_tb" "+test=$test" "+seed=$seed" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
  else
    local extra=""
    if [ "$test" = reset_both ]; then
      extra=${BENCH_SIM_RANDOM:-}
    fi
    # shellcheck disable=SC2086
    $BENCH_SIM -f "$files" --top qdec_tb $extra "+test=$test" "+seed=$seed" $plusargs "+period_ns=$period_ns" \
      > "$log" 2>&1
    status=$?
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=$(verdict "$log" "$status")
  record "$simulator" "$test" "${result%%|*}" "$(printf '%.1f s' "$seconds")" "${result#*|}"
}

for simulator in "${runs[@]}"; do
  if [ "$simulator" = verilator ]; then
    echo "building the bench in Verilator"
    start=$(date +%s)
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j "$jobs" --top qdec_tb \
        -f "$files" -Mdir "$out/verilator" -o qdec_tb > "$out/logs/verilator-build.log" 2>&1; then
      grep -m10 '%Error' "$out/logs/verilator-build.log"
      for test in "${tests[@]}"; do
        record verilator "$test" fail - "bench did not build, see $out/logs/verilator-build.log"
      done
      continue
    fi
    echo "built in $(( $(date +%s) - start )) s"
  elif [ -z "${BENCH_SIM:-}" ]; then
    for test in "${tests[@]}"; do
      record simulator "$test" fail - "BENCH_SIM is not set"
    done
    continue
  fi
  for test in "${tests[@]}"; do
    run_test "$simulator" "$test"
  done
done

echo
echo "summary (seed $seed)"
printf '%s\n' "${results[@]}"
if [ "$failures" -ne 0 ]; then
  echo "$failures of ${#results[@]} runs failed"
  exit 1
fi
echo "all ${#results[@]} runs passed"
