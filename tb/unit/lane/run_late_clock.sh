#!/usr/bin/env bash
# Late lane clock case
# Usage: run_late_clock.sh BUILD_FOLDER [RTL_FOLDER]

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$1
rtl=${2:-$root/rtl}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

# Build the single lane bench alone
mkdir -p "$build"
echo "build hex_lane_single_tb, EB_DEPTH 10, Verilator, RTL from $rtl"
started=$SECONDS
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps \
    -GEB_DEPTH=10 --top-module hex_lane_single_tb -Mdir "$build/obj" \
    "$root/tb/unit/lane/hex_lane_single_tb.sv" "$rtl/hex_lane_rx.sv" "$rtl/hex_deskew.sv" "$rtl/hex_sync.sv" \
    "$rtl/hex_reset_sync.sv" "$rtl/hex_clock_gate.sv" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "FAIL: Verilator build, see $build/build.log"
  exit 1
fi
echo "  built in $((SECONDS - started)) s"

# Run at both ends of the lane clock tolerance
failures=0
for period in 999.7 1000.3; do
  log=$build/late_clock_$period.log
  echo "run late_clock, rx_clk period $period ps"
  timeout 120 "$build/obj/Vhex_lane_single_tb" +late_clock "+rx_period_ps=$period" > "$log" 2>&1
  status=$?
  sed 's/^/    /' "$log" | grep -v '^    - '
  last=$(grep -v -e '^- ' -e '\$finish called' "$log" | tail -n 1)
  if [ "$status" -ne 0 ] || [ "$last" != "PASS" ] || grep -q -e '^FAIL' -e '%Error' "$log"; then
    echo "FAIL: late_clock at $period ps (exit $status, see $log)"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "LATE CLOCK FAIL ($failures)"
  exit 1
fi
echo "LATE CLOCK PASS"
