#!/bin/bash
# Tracker, checker and shadow bank unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/tracker/unit
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
threads=${THREADS:-2}
rtl_dir=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

macros="$root/model/macros/fakeram_256x128.sv $root/model/macros/fakeram7_256x32.sv $root/model/macros/fakeregfile_128x64.sv"

# List the sources of one test
sources() {
  case $1 in
    hex_shadow_bank_tb)
      echo "$rtl_dir/hex_shadow_bank.sv $rtl_dir/hex_sram_256x128.sv $rtl_dir/hex_sram_256x32.sv $rtl_dir/hex_clock_gate.sv"
      ;;
    hex_tracker_tb)
      echo "$rtl_dir/hex_tracker.sv $rtl_dir/hex_regfile_128x64.sv $rtl_dir/hex_clock_gate.sv"
      ;;
    hex_checker_tb)
      echo "$rtl_dir/hex_unpack.sv $rtl_dir/hex_checker.sv $rtl_dir/hex_tracker.sv $rtl_dir/hex_shadow_bank.sv $rtl_dir/hex_regfile_128x64.sv $rtl_dir/hex_sram_256x128.sv $rtl_dir/hex_sram_256x32.sv $rtl_dir/hex_clock_gate.sv"
      ;;
    *)
      echo "unknown test $1" >&2
      exit 2
      ;;
  esac
}

tests=${*:-hex_shadow_bank_tb hex_tracker_tb hex_checker_tb}
failed=0
passed=0
for test in $tests; do
  files="$(sources "$test") $macros $kit_cells $root/tb/unit/tracker/$test.sv"

  # Build and run with Verilator
  echo "== $test: verilator"
  rm -rf "$build/obj_$test"
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module "$test" -Mdir "$build/obj_$test" $files > "$build/$test.verilator_build.log" 2>&1 \
    || { echo "$test: verilator build failed, see $build/$test.verilator_build.log"; failed=$((failed + 1)); continue; }
  "$build/obj_$test/V$test" > "$build/$test.verilator.log" 2>&1 || true
  grep -E "passed|failed|Error" "$build/$test.verilator.log" | head -n 3
  if grep -q "^1 passed, 0 failed" "$build/$test.verilator.log" && ! grep -q "%Error\|^ERROR" "$build/$test.verilator.log"; then
    passed=$((passed + 1))
  else
    echo "$test: verilator run failed, see $build/$test.verilator.log"
    failed=$((failed + 1))
  fi

  # Build and run with Icarus
  echo "== $test: icarus"
  iverilog -g2012 -o "$build/$test.vvp" -s "$test" $files > "$build/$test.icarus_build.log" 2>&1 \
    || { echo "$test: icarus build failed, see $build/$test.icarus_build.log"; failed=$((failed + 1)); continue; }
  vvp -n "$build/$test.vvp" > "$build/$test.icarus.log" 2>&1 || true
  grep -E "passed|failed|rror" "$build/$test.icarus.log" | head -n 3
  if grep -q "^1 passed, 0 failed" "$build/$test.icarus.log" && ! grep -q "^ERROR" "$build/$test.icarus.log"; then
    passed=$((passed + 1))
  else
    echo "$test: icarus run failed, see $build/$test.icarus.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
