#!/bin/bash
# Builds the lbist_ctrl testbench with Verilator and runs each test
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb}
rtl=${BENCH_RTL:-rtl}
tests=${TESTS:-"workload registers reseed core_reset fabric_reset busy windows schedule length seed_queue handshake packet_resets"}
period_ns=1.111

# Build
mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module lbist_ctrl_tb -I"$rtl" -Itb --Mdir "$build/obj" -o bench -j 4 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$rtl"/*.sv tb/sram/*.sv tb/cells/*.sv tb/bench_pkg.sv tb/fabric_driver.sv tb/tile_model.sv tb/lbist_ctrl_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/bench" ]; then
  grep -m 5 "%Error" "$build/build.log"
  echo "bench build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Runs
passed=0
failed=0
for test in $tests; do
  log="$build/run.$test.log"
  start=$(date +%s%N)
  timeout 120 "$build/obj/bench" +verilator+seed+1 "+test=$test" "+period_ns=$period_ns" > "$log" 2>&1
  code=$?
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "%Error" "$log"; then
    passed=$((passed + 1))
    printf "%-14s PASS  %6d ms\n" "$test" "$milliseconds"
  else
    failed=$((failed + 1))
    printf "%-14s FAIL  %6d ms  %s\n" "$test" "$milliseconds" "${verdict:-exit code $code}"
  fi
  grep "^FIGURE" "$log" | sed "s/^/               /"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
