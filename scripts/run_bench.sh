#!/usr/bin/env bash
# Top-level testbench runs

set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<EOF
usage: scripts/run_bench.sh [-s verilator|simulator|both] [-j JOBS] [-e SEED] [-l] [TEST ...]

Builds tb/bench.f and runs each test (default: all) at full strength in
Verilator and in the project's simulator, whose command line comes from
BENCH_SIM. -l runs the sign-off list of designs/qdec_top.json instead. For the
reset_both run, BENCH_SIM_RANDOM adds the options of a random start state.
BENCH_LIST replaces the file list and BENCH_PLUSARGS adds plusargs to every
run. BENCH_OUT moves the build and the logs from build/bench.
EOF
  exit 2
}

all_tests=(directed sustained workload backpressure reset_core reset_ring reset_both ring_apply overflow stream monitor)
simulators=both
jobs=2
seed=1
period_ns=1
out=${BENCH_OUT:-build/bench}
files=${BENCH_LIST:-tb/bench.f}
plusargs=${BENCH_PLUSARGS:-}
sign_off_list=0

while getopts "s:j:e:lh" option; do
  case $option in
    s) simulators=$OPTARG ;;
    j) jobs=$OPTARG ;;
    e) seed=$OPTARG ;;
    l) sign_off_list=1 ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))

# Each run is its plusargs, and is named after them as sign-off names it
runs_plusargs=()
if [ "$sign_off_list" -eq 1 ]; then
  mapfile -t runs_plusargs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/qdec_top.json"))["bench"]["plusargs"]))')
else
  tests=("$@")
  if [ ${#tests[@]} -eq 0 ]; then
    tests=("${all_tests[@]}")
  fi
  for test in "${tests[@]}"; do
    runs_plusargs+=("+test=$test")
  done
fi
case $simulators in
  both) simulators=(verilator simulator) ;;
  verilator|simulator) simulators=("$simulators") ;;
  *) usage ;;
esac

mkdir -p "$out/logs"
results=()
failures=0

# Record one result line
record() {
  results+=("$(printf '%-10s %-30s %-5s %8s  %s' "$1" "$2" "$3" "$4" "$5")")
  printf '%-10s %-30s %-5s %8s  %s\n' "$1" "$2" "$3" "$4" "$5"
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

# Name a run after its plusargs: "+test=x +short" is test=x,short
run_name() {
  local name=${1//+/}
  echo "${name// /,}"
}

run_test() {
  local simulator=$1 args=$2 name log status start seconds result
  name=$(run_name "$args")
  log=$out/logs/$simulator-$name.log
  echo "running $simulator $name"
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    "$out/verilator/qdec_tb" $args "+seed=$seed" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
  else
    local extra=""
    if [[ " $args " == *" +test=reset_both "* ]]; then
      extra=${BENCH_SIM_RANDOM:-}
    fi
    # shellcheck disable=SC2086
    $BENCH_SIM -f "$files" --top qdec_tb $extra $args "+seed=$seed" $plusargs "+period_ns=$period_ns" \
      > "$log" 2>&1
    status=$?
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=$(verdict "$log" "$status")
  record "$simulator" "$name" "${result%%|*}" "$(printf '%.1f s' "$seconds")" "${result#*|}"
}

for simulator in "${simulators[@]}"; do
  if [ "$simulator" = verilator ]; then
    echo "building the bench in Verilator"
    start=$(date +%s)
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j "$jobs" --top qdec_tb \
        -f "$files" -Mdir "$out/verilator" -o qdec_tb > "$out/logs/verilator-build.log" 2>&1; then
      grep -m10 '%Error' "$out/logs/verilator-build.log"
      for args in "${runs_plusargs[@]}"; do
        record verilator "$(run_name "$args")" fail - "bench did not build, see $out/logs/verilator-build.log"
      done
      continue
    fi
    echo "built in $(( $(date +%s) - start )) s"
  elif [ -z "${BENCH_SIM:-}" ]; then
    for args in "${runs_plusargs[@]}"; do
      record simulator "$(run_name "$args")" fail - "BENCH_SIM is not set"
    done
    continue
  fi
  for args in "${runs_plusargs[@]}"; do
    run_test "$simulator" "$args"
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
