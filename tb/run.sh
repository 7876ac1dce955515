#!/bin/bash
# Builds the lbist_ctrl testbenches with Verilator and runs each test
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb}
rtl=${BENCH_RTL:-rtl}
tests=${TESTS:-"workload registers reseed core_reset fabric_reset busy windows schedule length seed_queue handshake packet_resets abort_sweep abort_end fabric_reset_edge"}
period_ns=1.111

# Tests of the internal bench, which forces flops inside the controller and
# so stays out of the sign-off bench
internal_tests=" fabric_reset_edge "

# Build
# bench_build FOLDER TOP SOURCES...
bench_build() {
  local folder=$1
  local top=$2
  shift 2
  mkdir -p "$folder"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --top-module "$top" -I"$rtl" -Itb --Mdir "$folder/obj" -o bench -j 4 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "$rtl"/*.sv tb/sram/*.sv tb/cells/*.sv tb/bench_pkg.sv tb/fabric_driver.sv tb/tile_model.sv "$@" \
    > "$folder/build.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$folder/obj/bench" ]; then
    grep -m 5 "%Error" "$folder/build.log"
    echo "bench build failed, see $folder/build.log"
    return 1
  fi
}

main_needed=0
internal_needed=0
for test in $tests; do
  if [[ "$internal_tests" == *" $test "* ]]; then
    internal_needed=1
  else
    main_needed=1
  fi
done

if [ $main_needed -eq 1 ]; then
  bench_build "$build" lbist_ctrl_tb tb/lbist_ctrl_tb.sv || { echo "0 passed, 1 failed"; exit 1; }
fi
if [ $internal_needed -eq 1 ]; then
  bench_build "$build/internal" fabric_reset_edge_tb tb/internal/fabric_reset_edge_tb.sv \
    || { echo "0 passed, 1 failed"; exit 1; }
fi

# Runs
passed=0
failed=0
for test in $tests; do
  log="$build/run.$test.log"
  bench="$build/obj/bench"
  if [[ "$internal_tests" == *" $test "* ]]; then
    bench="$build/internal/obj/bench"
  fi
  start=$(date +%s%N)
  timeout 120 "$bench" +verilator+seed+1 "+test=$test" "+period_ns=$period_ns" ${BENCH_PLUSARGS:-} > "$log" 2>&1
  code=$?
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "%Error" "$log"; then
    passed=$((passed + 1))
    printf "%-18s PASS  %6d ms\n" "$test" "$milliseconds"
  else
    failed=$((failed + 1))
    printf "%-18s FAIL  %6d ms  %s\n" "$test" "$milliseconds" "${verdict:-exit code $code}"
  fi
  grep "^FIGURE" "$log" | sed "s/^/                   /"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
