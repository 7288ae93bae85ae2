#!/bin/sh
# Top unit tests in Verilator

# Run from the repository root, all tests unless some are named
build_dir=${BUILD_DIR:-build/unit}
tests=${*:-"reset_sync ingress_loader committer ring_ctrl reduce spine"}
failed=""

for test in $tests; do
  echo "unit: building $test"
  rm -rf "$build_dir/$test"
  mkdir -p "$build_dir/$test"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-INITIALDLY -Wno-ZERODLY -j 2 \
      -f "tb/unit/$test.f" --top-module "tb_$test" --Mdir "$build_dir/$test" -o sim \
      > "$build_dir/$test/build.log" 2>&1; then
    echo "unit: $test FAIL (build, see $build_dir/$test/build.log)"
    failed="$failed $test"
    continue
  fi

  echo "unit: running $test"
  if "$build_dir/$test/sim" +verilator+seed+1 > "$build_dir/$test/run.log" 2>&1 \
      && grep -q "tb_$test: PASS" "$build_dir/$test/run.log"; then
    grep "^tb_$test:" "$build_dir/$test/run.log" | tail -1
  else
    grep -m 5 -i "error\|fatal" "$build_dir/$test/run.log"
    echo "unit: $test FAIL (see $build_dir/$test/run.log)"
    failed="$failed $test"
  fi
done

if [ -n "$failed" ]; then
  echo "unit: FAIL:$failed"
  exit 1
fi
echo "unit: all passed"
