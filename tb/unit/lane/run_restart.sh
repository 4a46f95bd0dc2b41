#!/usr/bin/env bash
# Lanes that restart soon after a flush
# Usage: run_restart.sh BUILD_FOLDER [RTL_FOLDER]

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$1
rtl=${2:-$root/rtl}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

# Depth 6 is left out. Its buffers overflow in steady traffic with the lanes
# 0 ns apart, so realign events come without any restart.
depths=${EB_DEPTHS:-7 8 9 10 11 12}
settings="+rx_period_ps=999.7 +rx_period_ps=1000.3 +mixed_ppm"
failures=0
started=$SECONDS
mkdir -p "$build"

for depth in $depths; do
  # Build the four-lane bench at this depth
  folder=$build/restart_$depth
  echo "build hex_lane_deskew_tb, EB_DEPTH $depth, Verilator, RTL from $rtl"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps \
      -GEB_DEPTH="$depth" --top-module hex_lane_deskew_tb -Mdir "$folder" \
      "$root/tb/unit/lane/hex_lane_deskew_tb.sv" "$rtl/hex_lane_rx.sv" "$rtl/hex_deskew.sv" "$rtl/hex_sync.sv" \
      "$rtl/hex_reset_sync.sv" "$rtl/hex_clock_gate.sv" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$folder.log" 2>&1; then
    tail -n 20 "$folder.log"
    echo "FAIL: Verilator build at EB_DEPTH $depth, see $folder.log"
    failures=$((failures + 1))
    continue
  fi

  # Run at both ends of the lane clock tolerance and with mixed lanes
  for setting in $settings; do
    log=$build/restart_${depth}_${setting#+}.log
    echo "run restart, EB_DEPTH $depth, $setting"
    timeout 120 "$folder/Vhex_lane_deskew_tb" +test=restart "$setting" > "$log" 2>&1
    status=$?
    grep -e '^FAIL' -e 'restarts judged' "$log" | sed 's/^ */    /'
    last=$(grep -v -e '^- ' -e '\$finish called' "$log" | tail -n 1)
    if [ "$status" -ne 0 ] || [ "$last" != "PASS" ] || grep -q -e '^FAIL' -e '%Error' "$log"; then
      echo "FAIL: restart at EB_DEPTH $depth, $setting (exit $status, see $log)"
      failures=$((failures + 1))
    fi
  done
done

echo "restart runs took $((SECONDS - started)) s"
if [ "$failures" -ne 0 ]; then
  echo "RESTART FAIL ($failures)"
  exit 1
fi
echo "RESTART PASS"
